"""Outline and pins of a LEF abstract, written as a table or compared with one.

    abstract_pins.py write ABSTRACT.lef TABLE.txt [SOURCE]  the table of the abstract's macro
    abstract_pins.py compare ABSTRACT.lef TABLE.txt  PASS or FAIL abstract_pins, exit 1 on FAIL

A table holds the macro's size and, for each pin, its direction, use and every port
shape by layer, sorted. Obstructions are left out, since routing changes them.
"""
import re
import sys


def read_abstract(path):
    """Lines of the table for the one macro in the LEF at path."""
    with open(path) as stream:
        text = stream.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    lines = [f"macro {macros[0]} size {size.group(1)} {size.group(2)}"]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    if not pins:
        raise ValueError(f"{path} has no pins")
    for name, body in pins:
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        head = f"pin {name} {direction.group(1) if direction else '-'} {use.group(1) if use else '-'}"
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                if layer is None:
                    raise ValueError(f"{path}: a shape of pin {name} has no layer")
                shapes.append(f"{head} {layer} " + " ".join(f"{float(value):.3f}" for value in found.groups()))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        lines.extend(sorted(shapes))
    return lines


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("write", "compare"):
        print(__doc__)
        return 2
    action, abstract, table = sys.argv[1:4]
    try:
        lines = read_abstract(abstract)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract_pins: {error}")
        return 1
    if action == "write":
        with open(table, "w") as stream:
            stream.write(f"# written by scripts/abstract_pins.py from {sys.argv[4] if len(sys.argv) > 4 else abstract}\n")
            stream.write("\n".join(lines) + "\n")
        return 0
    try:
        with open(table) as stream:
            reference = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL abstract_pins: {error}")
        return 1
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    for line in missing[:20]:
        print(f"  only in {table}: {line}")
    for line in extra[:20]:
        print(f"  only in {abstract}: {line}")
    pins = len({line.split()[1] for line in lines if line.startswith("pin ")})
    if missing or extra:
        print(f"FAIL abstract_pins: {len(missing)} shapes or lines of {table} missing, {len(extra)} new, in {abstract}")
        return 1
    print(f"PASS abstract_pins: {abstract} has the outline and every shape of the {pins} pins of {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
