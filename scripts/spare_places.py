"""Places of a layout's spare cells, written as a table or compared with one.

    spare_places.py write LAYOUT.def TABLE.txt [SOURCE]  the table of the layout's spare cells
    spare_places.py compare LAYOUT.def TABLE.txt         PASS or FAIL spare_places, exit 1 on FAIL

A spare cell is a component whose name starts with spare_. The table gives each one's
name, cell, place and orientation, sorted.
"""
import re
import sys


def read_spares(path):
    spares = []
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (spare_\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    spares.append(" ".join(found.groups()))
    if not spares:
        raise ValueError(f"{path} has no spare cells")
    return sorted(spares)


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("write", "compare"):
        print(__doc__)
        return 2
    action, layout, table = sys.argv[1:4]
    try:
        spares = read_spares(layout)
    except (OSError, ValueError) as error:
        print(f"FAIL spare_places: {error}")
        return 1
    if action == "write":
        with open(table, "w") as stream:
            stream.write(f"# written by scripts/spare_places.py from {sys.argv[4] if len(sys.argv) > 4 else layout}\n")
            stream.write("\n".join(spares) + "\n")
        return 0
    try:
        with open(table) as stream:
            reference = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL spare_places: {error}")
        return 1
    missing = sorted(set(reference) - set(spares))
    extra = sorted(set(spares) - set(reference))
    for line in missing[:10]:
        print(f"  only in {table}: {line}")
    for line in extra[:10]:
        print(f"  only in {layout}: {line}")
    if missing or extra:
        print(f"FAIL spare_places: {len(missing)} spare cells of {table} not in place, {len(extra)} others in {layout}")
        return 1
    print(f"PASS spare_places: all {len(spares)} spare cells of {table} in place in {layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
