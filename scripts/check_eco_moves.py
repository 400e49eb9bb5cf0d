#!/usr/bin/env python3
import argparse
import re
import sys

# cells that carry no logic and are placed anew after every edit
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
STANDARD = re.compile(r"_ASAP7_75t_\w+$")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not die or not components:
        raise ValueError(f"{path}: no DIEAREA or COMPONENTS section")
    cells = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unread component {statement.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        cells[words[1]] = (words[2], place.group(2, 3, 4) if place else None)
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if words and words[0] == "-":
            pins[words[1]] = " ".join(re.findall(r"\+\s+(?:LAYER|PLACED|FIXED)\s+[^+]*", statement))
    rows = sorted(re.findall(r"^ROW\s+\S+\s+(.*?);", text, re.M))
    return " ".join(die.group(1).split()), rows, cells, pins


def main():
    parser = argparse.ArgumentParser(description="the ECO's location rule, from the start and final DEF")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--min-kept", type=float, required=True, help="percent of unreplaced cells that keep their place")
    args = parser.parse_args()
    try:
        start_die, start_rows, start_cells, start_pins = read_def(args.start)
        final_die, final_rows, final_cells, final_pins = read_def(args.final)
    except (OSError, ValueError) as error:
        print(f"  {error}")
        print("FAIL eco_moves: a DEF could not be read")
        return 1

    failures = []
    if start_die != final_die:
        failures.append(f"die was {start_die}, is {final_die}")
    if start_rows != final_rows:
        failures.append("the rows differ")
    moved_pins = sorted(name for name in start_pins if start_pins[name] != final_pins.get(name))
    if moved_pins:
        failures.append(f"{len(moved_pins)} pins moved or removed, first {moved_pins[0]}")

    macros = [name for name, (master, _) in start_cells.items() if not STANDARD.search(master)]
    moved_macros = sorted(name for name in macros if final_cells.get(name) != start_cells[name])
    if moved_macros:
        failures.append(f"{len(moved_macros)} macros moved, swapped or removed, first {moved_macros[0]}")

    # a cell is unreplaced where its name and master are the same in both
    unreplaced = [name for name, (master, _) in start_cells.items()
                  if STANDARD.search(master) and not PHYSICAL.match(master)
                  and name in final_cells and final_cells[name][0] == master]
    removed = [name for name, (master, _) in start_cells.items()
               if STANDARD.search(master) and not PHYSICAL.match(master) and name not in final_cells]
    counted = len(unreplaced) + len(removed)
    if counted == 0:
        print("  the start holds no standard cell")
        print("FAIL eco_moves: nothing to compare")
        return 1
    kept = sum(1 for name in unreplaced if final_cells[name][1] == start_cells[name][1] and start_cells[name][1])
    replaced = sum(1 for name, (master, _) in start_cells.items()
                   if STANDARD.search(master) and not PHYSICAL.match(master)
                   and name in final_cells and final_cells[name][0] != master)
    share = 100.0 * kept / counted
    print(f"  unreplaced cells {counted}, kept in place {kept} ({share:.2f}%), moved {len(unreplaced) - kept}, "
          f"removed {len(removed)}")
    print(f"  replaced cells {replaced}, macros {len(macros)}, pins {len(start_pins)}")
    if share < args.min_kept:
        failures.append(f"{share:.2f}% of unreplaced cells kept their place, under {args.min_kept:g}%")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL eco_moves: {'; '.join(failures)}")
        return 1
    print(f"PASS eco_moves: {share:.2f}% of unreplaced cells kept their place (at least {args.min_kept:g}%), "
          f"macros, die, rows and pins unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
