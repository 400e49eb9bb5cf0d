#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

# the import would otherwise leave a bytecode folder in scripts/
sys.dont_write_bytecode = True
import banned_cells  # noqa: E402

LAYERS = ("M1", "M2", "M3", "M4")
SCALE = 1.10


class UpdateError(Exception):
    pass


def routing_layers(tech_lef):
    """Routing layers of the technology LEF, bottom first; OpenRCX numbers them from 1 in this order."""
    names = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", Path(tech_lef).read_text(), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            names.append(name)
    if not names:
        raise UpdateError(f"{tech_lef}: no routing layers")
    return names


def layer_rc(set_rc, layers):
    """{layer: (resistance, capacitance)} of the set_layer_rc lines for the given layers."""
    found = {}
    for number, line in enumerate(Path(set_rc).read_text().splitlines(), 1):
        words = shlex.split(line, comments=True)
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        layer = options.get("-layer")
        if layer not in layers:
            continue
        try:
            found[layer] = (float(options["-resistance"]), float(options["-capacitance"]))
        except (KeyError, ValueError):
            raise UpdateError(f"{set_rc}:{number}: unread set_layer_rc line: {line.strip()}") from None
    missing = [layer for layer in layers if layer not in found]
    if missing:
        raise UpdateError(f"{set_rc}: no set_layer_rc for {', '.join(missing)}")
    return found


def write_layer_rc(values, scale, path):
    lines = [f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance * scale:.5E}"
             for layer, (resistance, capacitance) in values.items()]
    path.write_text("\n".join(lines) + "\n")
    return lines


def scale_rules(rules, numbers, scale, path):
    """Scales the coupling and fringe columns of every capacitance table of the given metal numbers.
    Rows are: distance, coupling, fringe, resistance. RESOVER tables hold resistance alone and stay."""
    out = []
    scaled = {number: 0 for number in numbers}
    metal = kind = None
    rows_left = 0
    for number, line in enumerate(Path(rules).read_text().splitlines(), 1):
        words = line.split()
        if rows_left:
            if len(words) != 4:
                raise UpdateError(f"{rules}:{number}: a table row needs four numbers: {line}")
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise UpdateError(f"{rules}:{number}: unread table row: {line}") from None
            rows_left -= 1
            if metal in numbers and kind != "RESOVER":
                values[1] *= scale
                values[2] *= scale
                line = " ".join([words[0], f"{values[1]:g}", f"{values[2]:g}", words[3]])
        elif words[:1] == ["Metal"]:
            if len(words) < 3 or not words[1].isdigit():
                raise UpdateError(f"{rules}:{number}: unread table header: {line}")
            metal, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            if metal is None or len(words) < 3 or not words[2].isdigit():
                raise UpdateError(f"{rules}:{number}: a table outside a metal: {line}")
            rows_left = int(words[2])
            if metal in numbers and kind != "RESOVER" and rows_left:
                scaled[metal] += 1
        elif words[:2] == ["END", "DIST"] and rows_left:
            raise UpdateError(f"{rules}:{number}: table ends {rows_left} rows short")
        out.append(line)
    if rows_left:
        raise UpdateError(f"{rules}: the last table is cut short")
    missing = [number for number, count in scaled.items() if count == 0]
    if missing:
        raise UpdateError(f"{rules}: no capacitance table for metal {', '.join(map(str, missing))}")
    path.write_text("\n".join(out) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser(description="what the kit update changes in the platform")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--set-rc", default=None, help="default: the platform's setRC.tcl")
    parser.add_argument("--rules", default=None, help="default: the platform's rcx_patterns.rules")
    args = parser.parse_args()

    platform = Path(args.platform_dir)
    out_dir = Path(args.out_dir)
    set_rc = Path(args.set_rc or platform / "setRC.tcl")
    rules = Path(args.rules or platform / "rcx_patterns.rules")
    out_dir.mkdir(parents=True, exist_ok=True)
    changes = []
    try:
        files = banned_cells.kit_liberty_files(platform / "lib" / "NLDM", "SS")
        banned = banned_cells.select(files)
        problems = banned_cells.verify_kit_selection(banned, files)
        if problems:
            raise UpdateError("; ".join(problems))
        banned_cells.write_lists(banned, out_dir)
        changes += [f"removed {cell}" for cell in sorted(banned)]

        values = layer_rc(set_rc, LAYERS)
        for line in write_layer_rc(values, SCALE, out_dir / "layer_rc.tcl"):
            changes.append(f"changed {line}")

        layers = routing_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
        numbers = [layers.index(layer) + 1 for layer in LAYERS if layer in layers]
        if len(numbers) != len(LAYERS):
            raise UpdateError(f"the technology LEF lacks one of {', '.join(LAYERS)}")
        scaled = scale_rules(rules, numbers, SCALE, out_dir / "rcx_patterns.rules")
        changes += [f"changed {count} capacitance tables of metal {number} ({layers[number - 1]}) by {SCALE}"
                    for number, count in scaled.items()]
    except (OSError, UpdateError, banned_cells.LibertyError) as error:
        print(f"  {error}")
        print("FAIL kit_update: the updated platform was not written")
        return 1

    (out_dir / "changes.txt").write_text("\n".join(changes) + "\n")
    for line in changes:
        print(f"  {line}")
    print(f"PASS kit_update: {len(banned)} cells removed, {len(LAYERS)} layers of RC and extraction rules "
          f"at {SCALE} times their capacitance, in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
