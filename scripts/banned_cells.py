#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

VTS = ("RVT", "LVT", "SLVT")
SEQUENTIAL = re.compile(r"^(DFF\w*|SDF\w*|DHL|DLL|ICG)x1_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_CLASSES = (("scan_flop", "SDF"), ("flop", "DFF"), ("latch", "DHL"), ("latch", "DLL"), ("clock_gate", "ICG"))
SLVT_CLASS = "slvt_inverted_and_or"
CLASSES = ("flop", "scan_flop", "latch", "clock_gate", SLVT_CLASS)

# what the selection by function must give, as families of SLVT cells
EXPECTED_SLVT_FAMILIES = re.compile(r"^(AOI\d+|OAI\d+|A2O1A1I|A2O1A1O1I|O2A1O1I|MAJI)$")
REQUIRED_SLVT_FAMILIES = ("A2O1A1I", "A2O1A1O1I", "O2A1O1I", "MAJI")


class LibertyError(Exception):
    pass


def family_of(master):
    match = re.match(r"^(.+?)xp?\d+\w*_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def banned_class(master):
    if SEQUENTIAL.match(master):
        for name, prefix in SEQUENTIAL_CLASSES:
            if master.startswith(prefix):
                return name
    return SLVT_CLASS


# boolean functions of Liberty
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        match = re.match(r"[A-Za-z_][A-Za-z0-9_\[\].]*", text[position:])
        if match:
            tokens.append(("name", match.group(0)))
            position += len(match.group(0))
        elif char in "01":
            tokens.append(("const", char))
            position += 1
        elif char in "!'*&+|^()":
            tokens.append((char, char))
            position += 1
        else:
            raise LibertyError(f"unexpected character {char!r} in function {text!r}")
    return tokens


def parse_function(text):
    """An expression tree of nested tuples: ("var", name), ("const", value), ("not", a), ("and"|"or"|"xor", a, b)."""
    tokens = tokenize(text)
    if not tokens:
        raise LibertyError("empty function")
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(kind):
        nonlocal position
        if peek() != kind:
            raise LibertyError(f"expected {kind!r} at token {position} of function {text!r}")
        position += 1

    def primary():
        nonlocal position
        kind = peek()
        if kind == "!":
            position += 1
            node = ("not", primary())
        elif kind == "(":
            position += 1
            node = expression()
            take(")")
        elif kind == "name":
            node = ("var", tokens[position][1])
            position += 1
        elif kind == "const":
            node = ("const", int(tokens[position][1]))
            position += 1
        else:
            raise LibertyError(f"expected an operand at token {position} of function {text!r}")
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    # a product is written with * or &, or by juxtaposition
    def product():
        nonlocal position
        node = primary()
        while True:
            if peek() in ("*", "&"):
                position += 1
                node = ("and", node, primary())
            elif peek() in ("name", "const", "!", "("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        nonlocal position
        node = product()
        while peek() == "^":
            position += 1
            node = ("xor", node, product())
        return node

    def expression():
        nonlocal position
        node = exclusive()
        while peek() in ("+", "|"):
            position += 1
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise LibertyError(f"trailing tokens from {position} in function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def truth_table(tree, inputs):
    return {bits: evaluate(tree, dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs))}


def is_inverted_and_or(tree):
    """True where the function is the complement of a sum of products (or product of sums) of three or more
    inputs, and is not a plain NAND or NOR: negative unate in every input, depending on every input."""
    inputs = sorted(variables(tree))
    if len(inputs) < 3:
        return False
    table = truth_table(tree, inputs)
    complement = {bits: 1 - value for bits, value in table.items()}
    for index in range(len(inputs)):
        depends = False
        for bits, value in complement.items():
            if bits[index]:
                continue
            raised = bits[:index] + (1,) + bits[index + 1:]
            if value > complement[raised]:
                return False
            depends |= value != complement[raised]
        if not depends:
            return False
    ones = [bits for bits, value in complement.items() if value]
    plain_and = ones == [tuple([1] * len(inputs))]
    plain_or = len(ones) == len(complement) - 1 and not complement[tuple([0] * len(inputs))]
    return not (plain_and or plain_or)


# Liberty files
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def liberty_cells(path, cache={}):
    """{cell: {output pin: function text}} of one Liberty file; an output without a function maps to None."""
    if path in cache:
        return cache[path]
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = cache[path] = {}
    stack = []
    position = 0
    for match in re.finditer(r"[{};]", text):
        piece = text[position:match.start()].strip()
        position = match.end()
        # an attribute may lack its semicolon, so only the last line opens the group
        lines = piece.split("\n")
        if match.group(0) == "{" and len(lines) > 1:
            piece = lines[-1].strip()
            for line in lines[:-1]:
                attribute = re.fullmatch(r"(\w+)\s*:\s*(.*)", line.strip())
                if attribute and stack:
                    stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
        if match.group(0) == "{":
            header = re.fullmatch(r"(\w+)\s*\((.*)\)", piece, re.S)
            if not header:
                raise LibertyError(f"{path}: unread group header {piece[:60]!r}")
            kind, name = header.group(1), header.group(2).strip().strip('"')
            if kind == "cell":
                cells[name] = {}
            stack.append([kind, name, {}])
        elif match.group(0) == "}":
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            if kind == "pin" and stack and stack[-1][0] == "cell" and attributes.get("direction") == "output":
                cells[stack[-1][1]][name] = attributes.get("function")
        elif stack and piece:
            attribute = re.fullmatch(r"(\w+)\s*:\s*(.*)", piece, re.S)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip().strip('"')
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return cells


def kit_liberty_files(liberty_dir, corner):
    files = []
    for vt in VTS:
        found = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if not found:
            raise LibertyError(f"no {vt} Liberty at {corner} in {liberty_dir}")
        files += found
    return files


def select(files):
    """{master: why it is banned} of the given Liberty files."""
    banned = {}
    seen = 0
    for path in files:
        for cell, outputs in liberty_cells(path).items():
            seen += 1
            if SEQUENTIAL.match(cell):
                banned[cell] = "x1 sequential"
                continue
            if not cell.endswith("_ASAP7_75t_SL"):
                continue
            trees = []
            for pin, function in outputs.items():
                if function is None:
                    break
                try:
                    trees.append(parse_function(function))
                except LibertyError as error:
                    raise LibertyError(f"{path}: cell {cell} pin {pin}: {error}") from None
            # every output must qualify, so that a full adder's inverted carry alone bans nothing
            if trees and len(trees) == len(outputs) and all(is_inverted_and_or(tree) for tree in trees):
                banned[cell] = "SLVT inverted and-or: " + "; ".join(f"{pin} = {function}" for pin, function in outputs.items())
    if seen == 0:
        raise LibertyError("no cells read")
    return banned


def verify_kit_selection(banned, files):
    problems = []
    slvt = {family_of(cell) for cell in banned if banned_class(cell) == SLVT_CLASS}
    problems += [f"selected family {name} is no inverted and-or family" for name in sorted(slvt)
                 if not EXPECTED_SLVT_FAMILIES.match(name)]
    problems += [f"family {name} was not selected" for name in REQUIRED_SLVT_FAMILIES if name not in slvt]
    if not any(name.startswith("AOI") for name in slvt) or not any(name.startswith("OAI") for name in slvt):
        problems.append("no AOI or no OAI family was selected")
    every_cell = set()
    for path in files:
        every_cell |= set(liberty_cells(path))
    escaped = sorted(cell for cell in every_cell if cell.endswith("_ASAP7_75t_SL") and cell not in banned
                     and EXPECTED_SLVT_FAMILIES.match(family_of(cell)))
    problems += [f"{cell} escaped the selection by function" for cell in escaped]
    return problems


# netlists and DEF
def instances(path):
    """(instance, master) pairs of a Verilog netlist or a DEF."""
    text = read_text(path)
    if str(path).endswith((".def", ".def.gz")):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = []
    for body in re.findall(r"^\s*module\b.*?^\s*endmodule", text, re.S | re.M):
        for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                found.append((name, master))
    if not found and "module" not in text:
        raise ValueError(f"{path}: no module")
    return found


def read_banned(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        raise ValueError(f"{path}: empty banned list")
    return set(names)


def write_lists(banned, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "banned.txt").write_text("".join(f"{cell}\n" for cell in sorted(banned)))
    # the x1 sequential cells by pattern, the SLVT cells by name
    patterns = ["DFF*x1_ASAP7*", "SDF*x1_ASAP7*", "DHLx1_ASAP7*", "DLLx1_ASAP7*", "ICGx1_ASAP7*"]
    patterns += sorted(cell for cell in banned if banned_class(cell) == SLVT_CLASS)
    (out_dir / "dont_use.txt").write_text("".join(f"{pattern}\n" for pattern in patterns))


def list_mode(args):
    try:
        files = args.liberty or kit_liberty_files(args.liberty_dir, args.corner)
        banned = select(files)
        problems = [] if args.liberty else verify_kit_selection(banned, files)
    except (OSError, LibertyError) as error:
        print(f"  {error}")
        print("FAIL banned_cells: the Liberty could not be read")
        return 1
    by_family = Counter((banned_class(cell), family_of(cell), cell.rsplit("_", 1)[1]) for cell in banned)
    for (name, family, vt), count in sorted(by_family.items()):
        print(f"  {name:22s} {family:12s} {vt:3s} {count}")
    for problem in problems:
        print(f"  {problem}")
    if args.out_dir:
        write_lists(banned, Path(args.out_dir))
    if problems:
        print("FAIL banned_cells: the selection is not the kit update's")
        return 1
    print(f"PASS banned_cells: {len(banned)} masters banned from {len(files)} Liberty files")
    return 0


def count_mode(args):
    try:
        banned = read_banned(args.banned)
        found = instances(args.design)
    except (OSError, ValueError) as error:
        print(f"  {error}")
        print("FAIL banned_cells: the design or the banned list could not be read")
        return 1
    if not found:
        print(f"  {args.design}: no instances")
        print("FAIL banned_cells: nothing to count")
        return 1
    counts = Counter(banned_class(master) for _, master in found if master in banned)
    print(f"  {'class':22s} count")
    for name in CLASSES:
        print(f"  {name:22s} {counts.get(name, 0)}")
    remaining = sum(counts.values())
    if args.check and remaining:
        examples = [f"{name} ({master})" for name, master in found if master in banned][:5]
        print("  first: " + ", ".join(examples))
        print(f"FAIL banned_cells: {remaining} banned cells remain in {args.design}")
        return 1
    verdict = "PASS" if args.check else "INFO"
    print(f"{verdict} banned_cells: {remaining} banned cells of {len(found)} instances in {args.design}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="cells that the kit update bans")
    modes = parser.add_subparsers(dest="mode", required=True)
    listing = modes.add_parser("list", help="select the banned masters from the kit's Liberty")
    listing.add_argument("--liberty-dir", default=None)
    listing.add_argument("--corner", default="SS")
    listing.add_argument("--liberty", nargs="*", default=None, help="read these files in place of the kit's")
    listing.add_argument("--out-dir", default=None)
    counting = modes.add_parser("count", help="banned cells of a netlist or DEF by class")
    counting.add_argument("design")
    counting.add_argument("--banned", required=True)
    counting.add_argument("--check", action="store_true", help="fail when any banned cell remains")
    args = parser.parse_args()
    if args.mode == "list" and not args.liberty and not args.liberty_dir:
        parser.error("list needs --liberty-dir or --liberty")
    return list_mode(args) if args.mode == "list" else count_mode(args)


if __name__ == "__main__":
    sys.exit(main())
