#!/usr/bin/env python3
"""Writes the stimulus and expected results of the partition testbench.

Each run gets a folder under tests/cases/part with hex files for $readmemh.
The candidate column count is read from rtl/me_pkg.sv, so a change of the
count needs only a new run of this script.
"""

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import me_model as model  # noqa: E402

PACKAGE = ROOT / "rtl" / "me_pkg.sv"
CASES = ROOT / "tests" / "cases" / "part"
STRIPE_OFFSET = 5
RESULTS_BEFORE_STALL = 20


@dataclass
class Ctu:
    column: int
    band: int
    first_in_band: bool
    motion: tuple = (0, 0)
    qp: int = 30
    lambda16: int = None
    early_termination: bool = True
    refresh: tuple = (0, 1, 16, 256)
    copies: tuple = ()
    flat_rows: int = 0
    lower_motion: tuple = None
    lower_rows: int = 48
    scatter: int = 0
    quadrant_offsets: tuple = ()
    block_offsets: tuple = ()
    periodic: bool = False
    random_unclean: float = 0.0
    unclean: tuple = ()
    clean: tuple = ()
    early_delay: int = 0
    current_ahead: bool = False
    after_reset: bool = False
    reset_after_reference: int = 0
    stall_results: bool = False
    aborted: bool = False


@dataclass
class Run:
    name: str
    width: int
    height: int
    seed: int
    ctus: list
    forward_gap_percent: int = 0
    result_stall_percent: int = 0
    random_order: bool = False
    result_pause: int = 0
    texture_spacing: int = 8


def candidate_columns(package):
    text = package.read_text()
    match = re.search(r"parameter\s+int\s+CANDIDATE_COLUMNS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"no CANDIDATE_COLUMNS in {package}")
    return int(match.group(1))


def texture(rng, height, width, spacing=8):
    grid = rng.integers(24, 232, (height // spacing + 2, width // spacing + 2)).astype(np.float64)
    rows = np.arange(height) / spacing
    columns = np.arange(width) / spacing
    row0 = rows.astype(int)
    column0 = columns.astype(int)
    row_weight = (rows - row0)[:, None]
    column_weight = (columns - column0)[None, :]
    top = grid[row0][:, column0] * (1 - column_weight) + grid[row0][:, column0 + 1] * column_weight
    bottom = (grid[row0 + 1][:, column0] * (1 - column_weight)
              + grid[row0 + 1][:, column0 + 1] * column_weight)
    smooth = top * (1 - row_weight) + bottom * row_weight
    detail = rng.integers(-6, 7, (height, width))
    return np.clip(np.rint(smooth) + detail, 0, 255).astype(np.int64)


def padded(picture, x, y, height, width):
    rows = np.clip(np.arange(height) + y, 0, picture.shape[0] - 1)
    columns = np.clip(np.arange(width) + x, 0, picture.shape[1] - 1)
    return picture[np.ix_(rows, columns)]


def build_pictures(run):
    rng = np.random.default_rng(run.seed)
    reference = texture(rng, run.height, run.width, run.texture_spacing)

    # a window that repeats every 8 pixels makes many candidates cost exactly
    # the same, so the tie rules decide the results
    for ctu in run.ctus:
        if ctu.periodic:
            tile = np.random.default_rng(run.seed).integers(24, 232, (8, 8))
            rows = np.arange(max(64 * ctu.band - 40, 0), min(64 * ctu.band + 104, run.height))
            columns = np.arange(max(64 * ctu.column - 104, 0),
                                min(64 * ctu.column + 168, run.width))
            reference[np.ix_(rows, columns)] = tile[np.ix_(rows % 8, columns % 8)]

    # flat rows at the top of the match make early termination wait for the
    # first textured band
    for ctu in run.ctus:
        if ctu.flat_rows:
            top = 64 * ctu.band + ctu.motion[1]
            bottom = top + ctu.flat_rows
            left = max(64 * ctu.column - 112, 0)
            right = min(64 * ctu.column + 176, run.width)
            level = int(rng.integers(60, 200))
            reference[top:bottom, left:right] = np.clip(
                level + rng.integers(-1, 2, (bottom - top, right - left)), 0, 255)

    # copies of the matching block give predictors far apart
    for ctu in run.ctus:
        if not ctu.copies:
            continue
        x = 64 * ctu.column
        y = 64 * ctu.band
        source = padded(reference, x + ctu.motion[0], y + ctu.motion[1], 64, 64)
        for dx, dy in ctu.copies:
            left = x + dx
            top = y + dy
            if left < 0 or top < 0 or left + 64 > run.width or top + 64 > run.height:
                raise SystemExit(f"{run.name}: copy at ({dx}, {dy}) leaves the picture")
            reference[top:top + 64, left:left + 64] = np.clip(
                source + rng.integers(-2, 3, source.shape), 0, 255)

    current = np.zeros_like(reference)
    for ctu in run.ctus:
        x = 64 * ctu.column
        y = 64 * ctu.band
        if x + 64 > run.width or y + 64 > run.height:
            raise SystemExit(f"{run.name}: CTU ({ctu.column}, {ctu.band}) leaves the picture")
        block = padded(reference, x + ctu.motion[0], y + ctu.motion[1], 64, 64)
        if ctu.lower_motion:
            # the lower rows match another vector, which only a group that is
            # not stopped early can find
            lower = padded(reference, x + ctu.lower_motion[0], y + ctu.lower_motion[1], 64, 64)
            block[ctu.lower_rows:] = lower[ctu.lower_rows:]
        # each 32x32 quadrant moves on its own
        for quadrant, offset in enumerate(ctu.quadrant_offsets):
            top = 32 * (quadrant // 2)
            left = 32 * (quadrant % 2)
            block[top:top + 32, left:left + 32] = padded(
                reference, x + left + ctu.motion[0] + offset[0],
                y + top + ctu.motion[1] + offset[1], 32, 32)
        # single 8x8 blocks (x, y in the CTU) that move apart by (dx, dy)
        for left, top, dx, dy in ctu.block_offsets:
            block[top:top + 8, left:left + 8] = padded(
                reference, x + left + ctu.motion[0] + dx, y + top + ctu.motion[1] + dy, 8, 8)
        if ctu.scatter:
            # each 8x8 block moves on its own, so winners fall in many groups and columns
            for top in range(0, 64, 8):
                for left in range(0, 64, 8):
                    offset = rng.integers(-ctu.scatter, ctu.scatter + 1, 2)
                    block[top:top + 8, left:left + 8] = padded(
                        reference, x + left + ctu.motion[0] + offset[0],
                        y + top + ctu.motion[1] + offset[1], 8, 8)
        noise = rng.integers(-2, 3, block.shape)
        if ctu.flat_rows:
            noise[:ctu.flat_rows] = 0
        current[y:y + 64, x:x + 64] = np.clip(block + noise, 0, 255)
    return reference, current


def band_bitmap(clean, band):
    """Bitmap words of a band; stripes outside the picture repeat the nearest inside."""
    columns, stripes = clean.shape
    words = []
    for column in range(columns):
        word = 0
        for stripe in range(model.STRIPES):
            picture_stripe = min(max(8 * band - STRIPE_OFFSET + stripe, 0), stripes - 1)
            word |= int(clean[column, picture_stripe]) << stripe
        words.append(word)
    return words


def command_of(ctu, picture_columns):
    refresh_column, refresh_width, distance, cost = ctu.refresh
    return model.CtuCommand(
        column=ctu.column,
        first_in_band=ctu.first_in_band,
        qp=ctu.qp,
        lambda16=ctu.lambda16,
        refresh_column=refresh_column,
        refresh_width=refresh_width,
        penalty_distance=distance,
        penalty_cost=cost,
        early_termination=ctu.early_termination,
        picture_columns=picture_columns,
    )


def reference_words(window, first_in_band):
    strips = range(4) if first_in_band else [3]
    words = []
    for strip in strips:
        for row in range(model.WINDOW_HEIGHT):
            for column in range(4 * strip, 4 * strip + 4):
                words.append(model.pixels_word(window[row, 16 * column:16 * column + 16]))
    return words


def current_words(block):
    return [model.pixels_word(block[row, 16 * segment:16 * segment + 16])
            for row in range(64) for segment in range(4)]


def control_word(ctu, command_count, reference_count, search_cycles):
    return (
        command_count
        | reference_count << 16
        | ctu.early_delay << 32
        | int(ctu.after_reset) << 48
        | int(ctu.stall_results) << 49
        | int(ctu.aborted) << 50
        | int(ctu.current_ahead) << 51
        | ctu.reset_after_reference << 52
        | search_cycles << 64
    )


def generate(run, columns):
    reference, current = build_pictures(run)
    picture_columns = run.width // 16
    clean = np.ones((picture_columns, run.height // 8), dtype=bool)
    partition = model.Partition(columns)

    control = [len(run.ctus) | columns << 16 | run.forward_gap_percent << 24
               | run.result_stall_percent << 32 | int(run.random_order) << 40
               | run.result_pause << 48]
    commands, currents, references, expected = [], [], [], []
    summary = []
    previous = None
    for index, ctu in enumerate(run.ctus):
        if not ctu.first_in_band:
            if (previous is None or previous.band != ctu.band
                    or previous.column + 1 != ctu.column):
                raise SystemExit(f"{run.name}: CTU ({ctu.column}, {ctu.band}) cannot refill")
        for value, rectangles in ((True, ctu.clean), (False, ctu.unclean)):
            for x_first, x_last, stripe_first, stripe_last in rectangles:
                clean[x_first:x_last + 1, stripe_first:stripe_last + 1] = value
        if ctu.random_unclean:
            spots = np.random.default_rng(run.seed * 100 + index)
            for x in range(max(4 * ctu.column - 7, 0), min(4 * ctu.column + 11, picture_columns)):
                for stripe in range(max(8 * ctu.band - STRIPE_OFFSET, 0),
                                    min(8 * ctu.band - STRIPE_OFFSET + 18, clean.shape[1])):
                    if spots.random() < ctu.random_unclean:
                        clean[x, stripe] = False

        if ctu.after_reset:
            partition.reset()
        wanted = band_bitmap(clean, ctu.band)
        writes = []
        for address, word in enumerate(wanted):
            if ctu.first_in_band or ctu.after_reset or partition.bitmap[address] != word:
                writes.append((address, word))
                partition.write_bitmap(address, word)
        command = command_of(ctu, picture_columns)
        stream = [(model.KIND_BITMAP, model.bitmap_word(a, w)) for a, w in writes]
        stream.append((model.KIND_COMMAND, command.word()))
        commands.extend(stream)

        window = model.reference_window(reference, ctu.column, ctu.band)
        block = model.current_block(current, ctu.column, ctu.band)
        words = reference_words(window, ctu.first_in_band)
        references.extend(words)
        currents.extend(current_words(block))
        result = partition.search(window, block, command)
        control.append(control_word(ctu, len(stream), len(words), result.search_cycles))
        expected.extend(result.beats())
        summary.append(describe(ctu, result, len(writes)))
        previous = ctu
    return control, commands, currents, references, expected, summary


def describe(ctu, result, writes):
    bands = Counter(group.bands for group in result.groups)
    block = result.blocks[0]
    best = f"({block.dx}, {block.dy}) cost {block.cost}" if block.valid else "none"
    valid = sum(b.valid for b in result.blocks)
    predictors = ", ".join(f"({p.dx}, {p.dy})" for p in result.fine_order) or "none"
    stopped = ", ".join(f"{count} x {band}" for band, count in sorted(bands.items()))
    return (f"  CTU ({ctu.column}, {ctu.band}) mvp {result.mvp}: predictors {predictors}; "
            f"64x64 {best}; {valid} valid blocks; {int(result.coarse_rejected.sum())} "
            f"coarse rejected; groups by bands {stopped or 'none'}; {writes} bitmap writes; "
            f"{result.search_cycles} search cycles")


def write_hex(path, words, digits, columns):
    lines = [f"// generated by tests/gen_part_cases.py for {columns} candidate columns"]
    lines.extend(f"{word:0{digits}x}" for word in words)
    path.write_text("\n".join(lines) + "\n")


def write_run(run, columns, folder):
    control, commands, currents, references, expected, summary = generate(run, columns)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "control.hex", control, 24, columns)
    write_hex(folder / "command.hex", [kind << 128 | word for kind, word in commands], 33, columns)
    write_hex(folder / "current.hex", currents, 32, columns)
    write_hex(folder / "reference.hex", references, 32, columns)
    write_hex(folder / "expected.hex", expected, 32, columns)
    return summary


def runs():
    # last picture column of the edge run
    edge_column = 19
    return [
        Run("workload", 512, 192, 11, [
            Ctu(2, 1, True, motion=(-40, -12), copies=((12, 14), (60, -20)),
                early_termination=False, qp=32, refresh=(40, 2, 16, 256)),
            Ctu(3, 1, False, motion=(9, -3), early_termination=False, qp=32,
                quadrant_offsets=((6, -6), (6, 2), (-3, -6), (5, -4))),
            Ctu(4, 1, False, motion=(10, -2), early_termination=False, qp=32,
                quadrant_offsets=((-7, -7), (7, 5), (4, 1), (7, -4))),
        ]),
        Run("group_shapes", 384, 512, 12, [
            Ctu(2, 1, True, motion=(-88, -24), copies=((88, 24), (1, -2)),
                early_termination=False, qp=22),
            Ctu(2, 3, True, motion=(-88, 24), copies=((88, -24), (-3, 5)), qp=37),
            Ctu(3, 3, False, motion=(88, 24), scatter=8, early_termination=False, qp=22),
            Ctu(4, 3, False, motion=(-88, -24), scatter=8, early_termination=False, qp=22),
            # the same corner again, with one more command word (a bitmap write far outside the
            # window), so that the two corner searches start an odd number of cycles apart
            Ctu(5, 3, False, motion=(-88, -24), scatter=8, early_termination=False, qp=22,
                unclean=((0, 0, 30, 30),)),
            Ctu(2, 6, True, motion=(4, 0), periodic=True, qp=24),
            Ctu(3, 6, False, motion=(0, 0), periodic=True, qp=24),
        ]),
        Run("edges", 64 * 5, 64 * 4, 13, [
            Ctu(0, 0, True, motion=(-40, -10), unclean=((0, 0, 7, 7),), qp=28),
            Ctu(4, 3, True, motion=(40, -20), unclean=((edge_column, edge_column, 20, 20),), qp=28),
            Ctu(2, 2, True, motion=(-94, -30), unclean=((2, 2, 11, 11), (1, 1, 16, 16)), qp=28),
            Ctu(2, 1, True, motion=(94, 30), unclean=((18, 18, 13, 13), (15, 15, 20, 20)), qp=28),
            # the bottom-right 8x8 block matches best at (34, 12), a lower-offset column of
            # predictor (40, 4), and only copy column 13 of its margin is unclean
            Ctu(1, 1, True, motion=(40, 4), block_offsets=((56, 56, -6, 8),),
                unclean=((10, 10, 17, 17),), early_termination=False, qp=22),
        ], texture_spacing=16),
        Run("all_rejected", 384, 192, 14, [
            Ctu(2, 1, True, motion=(8, 4), unclean=((0, 23, 0, 23),), qp=30),
            Ctu(3, 1, False, motion=(-86, -5), clean=((5, 10, 7, 15),), qp=30),
            Ctu(4, 1, False, motion=(10, -3), clean=((0, 23, 0, 23),), random_unclean=0.02, qp=30),
        ]),
        Run("early_termination", 384, 448, 15, [
            Ctu(2, 1, True, motion=(6, -5), qp=26),
            Ctu(2, 3, True, motion=(-7, 3), flat_rows=24, qp=26),
            Ctu(2, 5, True, motion=(0, 0), lower_motion=(-6, 7), lower_rows=40, qp=26),
            Ctu(3, 5, False, motion=(0, 0), lower_motion=(5, 6), lower_rows=48, qp=26),
        ]),
        Run("refresh_penalty", 448, 192, 16, [
            Ctu(2, 1, True, motion=(42, 2), refresh=(15, 3, 8, 900),
                unclean=((17, 27, 0, 23),), qp=30),
            Ctu(3, 1, False, motion=(-20, 4), refresh=(11, 1, 40, 4000), qp=30),
            Ctu(4, 1, False, motion=(12, -6), refresh=(17, 3, 0, 65535),
                clean=((17, 27, 0, 23),), unclean=((23, 27, 0, 23),), qp=30),
            Ctu(5, 1, False, motion=(-3, 7), refresh=(22, 0, 0, 5000), clean=((23, 27, 0, 23),),
                qp=30),
        ]),
        Run("backpressure", 384, 192, 17, [
            Ctu(2, 1, True, motion=(-17, 6), qp=30),
            Ctu(3, 1, False, motion=(-15, 5), qp=30,
                quadrant_offsets=((-2, -5), (-1, 3), (-7, -6), (6, 1))),
        ], forward_gap_percent=40, result_stall_percent=50, random_order=True, result_pause=5000),
        Run("reset", 384, 192, 18, [
            Ctu(2, 1, True, motion=(5, 5), qp=30, stall_results=True),
            Ctu(3, 1, False, motion=(4, 4), qp=30, reset_after_reference=300, aborted=True),
            Ctu(4, 1, True, motion=(-9, 2), qp=30, after_reset=True),
        ]),
        Run("writes_during_search", 384, 192, 19, [
            Ctu(2, 1, True, motion=(14, -9), qp=30),
            Ctu(3, 1, False, motion=(14, -9), unclean=((12, 12, 0, 23),), qp=30,
                early_delay=2500, current_ahead=True),
        ]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", nargs="*", help="runs to write (default: every run)")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    columns = candidate_columns(PACKAGE)
    for run in runs():
        if arguments.only and run.name not in arguments.only:
            continue
        summary = write_run(run, columns, CASES / run.name)
        if not arguments.quiet:
            print(run.name)
            print("\n".join(summary))


if __name__ == "__main__":
    main()
