"""Bit-exact reference model of one me_part search partition.

The model gives every result that the partition reports for a CTU, in the
order and format of the result stream, and the cycles of its search schedule
(coarse search and fine groups). Pipeline latencies and load times are not
modelled. Release 1.3 has one metal revision (0), whose base reports the
last-in-band flag that release 1.2 added by its metal-only ECO.
"""

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from lambda_table import lambda16 as lambda_of_qp

CTU_SIZE = 64
WINDOW_WIDTH = 256
WINDOW_HEIGHT = 128
CTU_X = 96
CTU_Y = 32
COLUMN_PIXELS = 16
STRIPE_ROWS = 8
COPY_COLUMNS = 18
STRIPES = 18
MARGIN = 4

COARSE_RANGE_X = 22
COARSE_RANGE_Y = 6
COARSE_STEP = 4
FINE_RANGE = 8
SQUARE = 2 * FINE_RANGE + 1
FINE_CANDIDATES = SQUARE * SQUARE
BANDS = CTU_SIZE // 8
MAX_PREDICTORS = 3
BAND_CYCLES = 32
LOWER_OFFSET_CYCLES = 4
COARSE_CYCLES = 13 * 16 * 10

BLOCK_COUNT = 85
RESULT_BEATS = 44
COST_BITS = 21

KIND_REFERENCE = 0
KIND_CURRENT = 1
KIND_COMMAND = 2
KIND_BITMAP = 3

# REVISION register of the top
MAJOR_REVISION = 1
MINOR_REVISION = 3
METAL_REVISIONS = (0,)
LAST_IN_BAND_REVISION = 0


def block_geometry():
    """(size, x, y) of each quadtree block, in result order."""
    blocks = [(CTU_SIZE, 0, 0)]
    for size in (32, 16, 8):
        per_row = CTU_SIZE // size
        for row in range(per_row):
            for column in range(per_row):
                blocks.append((size, column * size, row * size))
    return blocks


BLOCKS = block_geometry()


def se_bits(value):
    """Length of the signed Exp-Golomb code of value."""
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def rate(dx, dy, mvp, lambda16):
    bits = se_bits(dx - mvp[0]) + se_bits(dy - mvp[1])
    return (lambda16 * bits) >> 4


def signed8(value):
    return value - 256 if value & 0x80 else value


def revision(metal_revision):
    """REVISION as it reads at the top."""
    if metal_revision not in METAL_REVISIONS:
        raise ValueError(f"metal revision {metal_revision} outside {METAL_REVISIONS}")
    return MAJOR_REVISION << 16 | MINOR_REVISION << 8 | metal_revision


@dataclass
class CtuCommand:
    column: int
    first_in_band: bool
    qp: int
    refresh_column: int = 0
    refresh_width: int = 0
    penalty_distance: int = 16
    penalty_cost: int = 256
    early_termination: bool = True
    picture_columns: int = 240
    lambda16: int = None
    last_in_band: bool = False

    def __post_init__(self):
        if self.lambda16 is None:
            self.lambda16 = lambda_of_qp(self.qp)
        limits = {
            "column": (self.column, 255),
            "qp": (self.qp, 63),
            "lambda16": (self.lambda16, (1 << 13) - 1),
            "refresh_column": (self.refresh_column, 255),
            "refresh_width": (self.refresh_width, 255),
            "penalty_distance": (self.penalty_distance, 255),
            "penalty_cost": (self.penalty_cost, 0xFFFF),
            "picture_columns": (self.picture_columns, 255),
        }
        for name, (value, largest) in limits.items():
            if not 0 <= value <= largest:
                raise ValueError(f"{name} {value} outside 0..{largest}")
        if self.picture_columns == 0:
            raise ValueError("picture width of zero columns")

    def word(self):
        return (
            self.column
            | int(self.first_in_band) << 8
            | int(self.last_in_band) << 9
            | self.qp << 16
            | self.lambda16 << 32
            | self.refresh_column << 48
            | self.refresh_width << 56
            | self.penalty_distance << 64
            | self.penalty_cost << 72
            | int(self.early_termination) << 88
            | self.picture_columns << 96
        )

    def penalty_zone(self):
        """Window x range [low, high) that draws the refresh penalty."""
        window_origin = CTU_SIZE * self.column - CTU_X
        low = COLUMN_PIXELS * self.refresh_column - self.penalty_distance - window_origin
        high = (
            COLUMN_PIXELS * (self.refresh_column + self.refresh_width)
            + self.penalty_distance
            - window_origin
        )
        return low, high


def bitmap_word(address, stripes):
    return (address & 0xFF) | (stripes & ((1 << STRIPES) - 1)) << 32


def pixels_word(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= int(pixel) << (8 * index)
    return word


@dataclass
class BlockResult:
    valid: bool = False
    cost: int = 0
    dx: int = 0
    dy: int = 0

    def word(self):
        if not self.valid:
            return 0
        return self.cost | (self.dx & 0xFF) << 32 | (self.dy & 0xFF) << 40 | 1 << 48


@dataclass
class Predictor:
    dx: int
    dy: int
    cost: int
    order: int


@dataclass
class GroupRecord:
    predictor: int
    group: int
    bands: int
    candidates: int
    two_offsets: bool = False

    @property
    def cycles(self):
        """Bank reads of the group: 32 per band, and one more row for a lower offset."""
        return BAND_CYCLES * self.bands + (LOWER_OFFSET_CYCLES if self.two_offsets else 0)


@dataclass
class CtuResult:
    command: CtuCommand
    mvp: tuple
    quarter_window: np.ndarray
    quarter_current: np.ndarray
    coarse_cost: np.ndarray
    coarse_rejected: np.ndarray
    predictors: list
    fine_order: list
    blocks: list
    groups: list = field(default_factory=list)
    metal_revision: int = LAST_IN_BAND_REVISION

    @property
    def search_cycles(self):
        """Coarse search and fine groups as the schedule gives them, without latencies."""
        return COARSE_CYCLES + sum(group.cycles for group in self.groups)

    @property
    def no_valid_vector(self):
        return not any(block.valid for block in self.blocks)

    @property
    def last_in_band(self):
        """The command's flag, reported from LAST_IN_BAND_REVISION on."""
        return self.command.last_in_band and self.metal_revision >= LAST_IN_BAND_REVISION

    def header(self):
        command = self.command
        return (
            command.column
            | command.qp << 8
            | int(command.first_in_band) << 16
            | int(self.no_valid_vector) << 17
            | int(self.last_in_band) << 18
        )

    def beats(self):
        words = [block.word() for block in self.blocks] + [0]
        beats = [self.header()]
        for pair in range(RESULT_BEATS - 1):
            beats.append(words[2 * pair] | words[2 * pair + 1] << 64)
        return beats


def reference_window(picture, column, band):
    """Window of CTU (column, band), padded by edge replication."""
    height, width = picture.shape
    rows = np.clip(np.arange(WINDOW_HEIGHT) + CTU_SIZE * band - CTU_Y, 0, height - 1)
    columns = np.clip(np.arange(WINDOW_WIDTH) + CTU_SIZE * column - CTU_X, 0, width - 1)
    return picture[np.ix_(rows, columns)]


def current_block(picture, column, band):
    height, width = picture.shape
    rows = np.clip(np.arange(CTU_SIZE) + CTU_SIZE * band, 0, height - 1)
    columns = np.clip(np.arange(CTU_SIZE) + CTU_SIZE * column, 0, width - 1)
    return picture[np.ix_(rows, columns)]


def quarter(pixels):
    height, width = pixels.shape
    groups = pixels.astype(np.int64).reshape(height // 4, 4, width // 4, 4)
    return (groups.sum(axis=(1, 3)) + 8) >> 4


class BitmapCopy:
    """Unclean flags of the 18 x 18 copy, with rectangle queries."""

    def __init__(self, words, column, picture_columns):
        self.unclean = np.zeros((COPY_COLUMNS, STRIPES), dtype=bool)
        for copy_column in range(COPY_COLUMNS):
            address = min(max(4 * column - 7 + copy_column, 0), picture_columns - 1)
            word = words[address]
            if word is None:
                raise ValueError(f"bitmap word {address} read before it was written")
            for stripe in range(STRIPES):
                self.unclean[copy_column, stripe] = not (word >> stripe) & 1
        counts = np.zeros((COPY_COLUMNS + 1, STRIPES + 1), dtype=np.int64)
        counts[1:, 1:] = self.unclean.cumsum(axis=0).cumsum(axis=1)
        self.counts = counts.tolist()

    def touches_unclean(self, x_first, x_last, row_first, row_last):
        """Whether window x x_first..x_last and rows row_first..row_last touch an unclean bit."""
        column_first = (x_first + COLUMN_PIXELS) // COLUMN_PIXELS
        column_last = (x_last + COLUMN_PIXELS) // COLUMN_PIXELS
        stripe_first = (row_first + STRIPE_ROWS) // STRIPE_ROWS
        stripe_last = (row_last + STRIPE_ROWS) // STRIPE_ROWS
        if not (0 <= column_first <= column_last < COPY_COLUMNS):
            raise ValueError(f"columns {column_first}..{column_last} outside the bitmap copy")
        if not (0 <= stripe_first <= stripe_last < STRIPES):
            raise ValueError(f"stripes {stripe_first}..{stripe_last} outside the bitmap copy")
        counts = self.counts
        total = (
            counts[column_last + 1][stripe_last + 1]
            - counts[column_first][stripe_last + 1]
            - counts[column_last + 1][stripe_first]
            + counts[column_first][stripe_first]
        )
        return total > 0

    def rejects(self, block, dx, dy):
        size, block_x, block_y = block
        x_first = CTU_X + block_x + dx - MARGIN
        row_first = CTU_Y + block_y + dy - MARGIN
        return self.touches_unclean(
            x_first, x_first + size + 2 * MARGIN - 1, row_first, row_first + size + 2 * MARGIN - 1
        )


def penalty(block, dx, zone, penalty_cost):
    # an empty zone (refresh width and penalty distance both 0) overlaps nothing
    size, block_x, _ = block
    low = CTU_X + block_x + dx
    high = low + size
    return penalty_cost if max(low, zone[0]) < min(high, zone[1]) else 0


def fine_groups(candidate_columns):
    return -(-FINE_CANDIDATES // candidate_columns)


class Partition:
    """State that one partition keeps from CTU to CTU."""

    def __init__(self, candidate_columns=8, metal_revision=LAST_IN_BAND_REVISION):
        if not 6 <= candidate_columns <= 12:
            raise ValueError(f"{candidate_columns} candidate columns outside 6..12")
        if metal_revision not in METAL_REVISIONS:
            raise ValueError(f"metal revision {metal_revision} outside {METAL_REVISIONS}")
        self.candidate_columns = candidate_columns
        self.metal_revision = metal_revision
        self.bitmap = [None] * 256
        self.previous_vector = None

    def reset(self):
        """Core reset: the bitmap SRAM keeps its contents, the vector predictor does not."""
        self.previous_vector = None

    def write_bitmap(self, address, stripes):
        if not 0 <= address <= 255:
            raise ValueError(f"bitmap address {address}")
        self.bitmap[address] = stripes & ((1 << STRIPES) - 1)

    def search_pictures(self, reference, current, command, band):
        return self.search(
            reference_window(reference, command.column, band),
            current_block(current, command.column, band),
            command,
        )

    def search(self, window, current, command):
        window = np.asarray(window, dtype=np.int64)
        current = np.asarray(current, dtype=np.int64)
        if window.shape != (WINDOW_HEIGHT, WINDOW_WIDTH) or current.shape != (CTU_SIZE, CTU_SIZE):
            raise ValueError("window must be 128 x 256 and the current CTU 64 x 64")

        if command.first_in_band or self.previous_vector is None:
            mvp = (0, 0)
        else:
            mvp = self.previous_vector
        bitmap = BitmapCopy(self.bitmap, command.column, command.picture_columns)
        zone = command.penalty_zone()

        def cost_terms(block, dx, dy):
            if bitmap.rejects(block, dx, dy):
                return None
            return rate(dx, dy, mvp, command.lambda16) + penalty(
                block, dx, zone, command.penalty_cost
            )

        quarter_window = quarter(window)
        quarter_current = quarter(current)
        coarse_cost, coarse_rejected, candidates = self._coarse(
            quarter_window, quarter_current, cost_terms
        )

        ranked = sorted(candidates, key=lambda candidate: (candidate.cost, candidate.order))
        predictors = ranked[:MAX_PREDICTORS]
        fine_order = sorted(predictors, key=lambda p: (p.dx, p.cost, p.order))

        blocks = [BlockResult() for _ in BLOCKS]
        groups = []
        for number, predictor in enumerate(fine_order):
            self._fine(window, current, predictor, number, command, cost_terms, blocks, groups)

        for block in blocks:
            if block.valid and block.cost >= 1 << COST_BITS:
                raise ValueError(f"cost {block.cost} does not fit in {COST_BITS} bits")

        self.previous_vector = (blocks[0].dx, blocks[0].dy) if blocks[0].valid else None
        return CtuResult(
            command=command,
            mvp=mvp,
            quarter_window=quarter_window,
            quarter_current=quarter_current,
            coarse_cost=coarse_cost,
            coarse_rejected=coarse_rejected,
            predictors=predictors,
            fine_order=fine_order,
            blocks=blocks,
            groups=groups,
            metal_revision=self.metal_revision,
        )

    def _coarse(self, quarter_window, quarter_current, cost_terms):
        # quarter rows 2..29 and columns 2..61 hold every coarse candidate
        region = quarter_window[2:30, 2:62]
        views = sliding_window_view(region, quarter_current.shape)
        quarter_sad = np.abs(views - quarter_current).sum(axis=(2, 3))

        rows = 2 * COARSE_RANGE_Y + 1
        columns = 2 * COARSE_RANGE_X + 1
        coarse_cost = np.zeros((rows, columns), dtype=np.int64)
        coarse_rejected = np.zeros((rows, columns), dtype=bool)
        candidates = []
        order = 0
        for row in range(rows):
            for column in range(columns):
                dx = COARSE_STEP * (column - COARSE_RANGE_X)
                dy = COARSE_STEP * (row - COARSE_RANGE_Y)
                terms = cost_terms(BLOCKS[0], dx, dy)
                cost = 16 * int(quarter_sad[row, column])
                if terms is None:
                    coarse_rejected[row, column] = True
                else:
                    cost += terms
                    candidates.append(Predictor(dx, dy, cost, order))
                coarse_cost[row, column] = cost
                order += 1
        return coarse_cost, coarse_rejected, candidates

    def _fine(self, window, current, predictor, number, command, cost_terms, blocks, groups):
        top = CTU_Y + predictor.dy - FINE_RANGE
        left = CTU_X + predictor.dx - FINE_RANGE
        span = CTU_SIZE + 2 * FINE_RANGE
        region = window[top:top + span, left:left + span]
        if region.shape != (span, span):
            raise ValueError(f"predictor ({predictor.dx}, {predictor.dy}) leaves the window")

        views = sliding_window_view(region, (CTU_SIZE, CTU_SIZE))
        differences = np.abs(views - current).reshape(SQUARE, SQUARE, 8, 8, 8, 8)
        sad8 = differences.sum(axis=(3, 5)).reshape(FINE_CANDIDATES, 8, 8)
        block_sad = []
        for size, block_x, block_y in BLOCKS:
            span8 = size // 8
            rows = slice(block_y // 8, block_y // 8 + span8)
            columns = slice(block_x // 8, block_x // 8 + span8)
            block_sad.append(sad8[:, rows, columns].sum(axis=(1, 2)).tolist())
        partial64 = sad8.sum(axis=2).cumsum(axis=1).tolist()
        last_band = [(block_y + size) // 8 - 1 for size, _, block_y in BLOCKS]

        columns = self.candidate_columns
        for group in range(fine_groups(columns)):
            members = [index for index in range(columns * group, columns * group + columns)
                       if index < FINE_CANDIDATES]

            # exact early termination against the best 64x64 of earlier groups
            bands = BANDS
            if command.early_termination and blocks[0].valid:
                best64 = blocks[0].cost
                for band in range(BANDS - 2):
                    if all(partial64[index][band] > best64 for index in members):
                        bands = band + 2
                        break
            two_offsets = members[0] // SQUARE != members[-1] // SQUARE
            groups.append(GroupRecord(number, group, bands, len(members), two_offsets))

            vectors = [
                (predictor.dx - FINE_RANGE + index % SQUARE,
                 predictor.dy - FINE_RANGE + index // SQUARE)
                for index in members
            ]
            for block_index, block in enumerate(BLOCKS):
                if last_band[block_index] >= bands:
                    continue
                best = blocks[block_index]
                for index, (dx, dy) in zip(members, vectors):
                    terms = cost_terms(block, dx, dy)
                    if terms is None:
                        continue
                    cost = block_sad[block_index][index] + terms
                    if not best.valid or cost < best.cost:
                        best.valid = True
                        best.cost = cost
                        best.dx = dx
                        best.dy = dy
