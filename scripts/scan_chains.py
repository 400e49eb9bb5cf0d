#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]",
                   re.S)
PORT_DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def bits_of_range(bit_range):
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_expression(tokens, position, module):
    """Bits of one connection expression, most significant first, up to ')' or ','."""
    bits = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            element, position = parse_expression(tokens, position, module)
            bits.extend(element)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    token = tokens[position]
    if token in (")", ","):
        return bits, position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            text = digits.rjust(int(width), "0")
        else:
            text = bin(int(digits, 16 if value[0] in "hH" else 10))[2:].rjust(int(width), "0")
        return ["1'b" + bit for bit in text[-int(width):]], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        bit_range, end = parse_range(tokens, position) if tokens[position + 2] == ":" else (None, None)
        if bit_range:
            return [f"{name}[{bit}]" for bit in bits_of_range(bit_range)], end
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    if name in module.ranges:
        return [f"{name}[{bit}]" for bit in bits_of_range(module.ranges[name])], position
    return [name], position


def parse_netlist(path):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in PORT_DIRECTIONS or token in ("wire", "supply0", "supply1"):
            bit_range, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if bit_range:
                        module.ranges[tokens[position]] = bit_range
                    if token in PORT_DIRECTIONS:
                        module.ports[tokens[position]] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            module.assigns.extend(zip(left, right))
            position += 1
        else:
            if module is None or tokens[position + 2] != "(":
                raise NetlistError(f"{path}: cannot read the statement at {token} {tokens[position + 1]}")
            cell = token
            name = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = parse_expression(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


def model_outputs(paths):
    """Output pins of every cell model, read from the models' port declarations."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, rest in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            header, _, body = rest.partition(";")
            pins = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b|\blogic\b", " ", declaration)
                pins.update(pin.strip() for pin in declaration.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def display(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, module, outputs, partitions=None):
        self.module = module
        self.partitions = partitions or {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.drivers = {}
        for cell, name, pins in module.instances:
            if cell in self.partitions:
                cell_outputs = self.partitions[cell]["outputs"]
            else:
                cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise NetlistError(f"no model of cell {cell} (instance {display(name)})")
            for pin, bits in pins.items():
                if pin in cell_outputs:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (cell, name, pins, pin, width - 1 - index)
        self.inputs = set()
        for port, direction in module.ports.items():
            if direction == "input":
                if port in module.ranges:
                    self.inputs.update(f"{port}[{bit}]" for bit in bits_of_range(module.ranges[port]))
                else:
                    self.inputs.add(port)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def trace(self, chain):
        """Elements of chain n from scan_in[n] to scan_out[n]."""
        elements = []
        net = f"scan_out[{chain}]"
        visited = set()
        while True:
            net = self.resolve(net)
            if net in visited:
                raise NetlistError(f"chain {chain} loops at net {display(net)}")
            visited.add(net)
            if net in self.inputs:
                if net != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} starts at input {net}, not at scan_in[{chain}]")
                break
            if net.startswith("1'b"):
                flops = sum(1 for element in elements if element[0] == "flop")
                raise NetlistError(f"chain {chain} is tied to {net[3:]} at a scan input {flops} flops before its scan_out")
            if net not in self.drivers:
                raise NetlistError(f"chain {chain} reaches net {display(net)}, which nothing drives")
            cell, name, pins, pin, bit = self.drivers[net]

            # a partition is left at the scan_in pin of the chain that it was entered on
            if cell in self.partitions:
                if pin != "scan_out":
                    raise NetlistError(f"chain {chain} enters {display(name)} at pin {pin}[{bit}]")
                segment = self.partitions[cell]["chains"][bit]
                elements.append(("partition", display(name), bit, segment["length"], segment["inversions"]))
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]

            # scan flops shift through QN, and lockup latches add no cycle
            elif cell.startswith("SDF") and pin == "QN":
                elements.append(("flop", display(name), cell))
                net = pins["SI"][0]
            elif re.match(r"D[HL]Lx", cell) and pin == "Q":
                elements.append(("latch", display(name), cell))
                net = pins["D"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                elements.append(("inverter", display(name), cell))
                net = pins["A"][0]
            else:
                raise NetlistError(f"chain {chain} passes through {display(name)} ({cell}, pin {pin})")
        elements.reverse()
        return elements


def summarize(chain, elements):
    flops = [element for element in elements if element[0] == "flop"]
    length = len(flops)
    inversions = len(flops) + sum(1 for element in elements if element[0] == "inverter")
    for element in elements:
        if element[0] == "partition":
            length += element[3]
            inversions += element[4]
    return {
        "chain": chain,
        "length": length,
        "inversions": inversions,
        "invert": inversions % 2,
        "own_flops": len(flops),
        "latches": [element[1] for element in elements if element[0] == "latch"],
        "partitions": [element[1] for element in elements if element[0] == "partition"],
        "flops": [element[1] for element in flops],
        "elements": elements,
    }


def check_lockups(summary):
    """Every partition segment must be entered and left through a lockup latch."""
    elements = [element for element in summary["elements"] if element[0] != "inverter"]
    for index, element in enumerate(elements):
        if element[0] != "partition":
            continue
        if index == 0 or elements[index - 1][0] != "latch":
            raise NetlistError(f"chain {summary['chain']} enters {element[1]} without a lockup latch")
        if index + 1 == len(elements) or elements[index + 1][0] != "latch":
            raise NetlistError(f"chain {summary['chain']} leaves {element[1]} without a lockup latch")
    return True


def trace_module(module, outputs, chain_count, partitions=None):
    tracer = Tracer(module, outputs, partitions)
    summaries = [summarize(chain, tracer.trace(chain)) for chain in range(chain_count)]
    on_chain = set()
    for summary in summaries:
        for flop in summary["flops"]:
            if flop in on_chain:
                raise NetlistError(f"flop {flop} is on two chains")
            on_chain.add(flop)
    scan_flops = {display(name) for cell, name, pins in module.instances if cell.startswith("SDF")}
    missing = sorted(scan_flops - on_chain)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")
    return summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="netlist of the partition module instantiated by the top")
    parser.add_argument("--partition-top", default="me_part")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="folder for chains.txt, chains.json and chains.f")
    arguments = parser.parse_args()

    try:
        outputs = model_outputs(arguments.models)
        partitions = {}
        if arguments.partition:
            part_modules = parse_netlist(arguments.partition)
            if arguments.partition_top not in part_modules:
                raise NetlistError(f"no module {arguments.partition_top} in {arguments.partition}")
            part = part_modules[arguments.partition_top]
            part_chains = trace_module(part, outputs, arguments.chains)
            partitions[arguments.partition_top] = {
                "outputs": {port for port, direction in part.ports.items() if direction == "output"},
                "chains": part_chains,
            }
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]
        summaries = trace_module(module, outputs, arguments.chains, partitions)
        for summary in summaries:
            check_lockups(summary)
    except (NetlistError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan_chains: {arguments.top}: {error}")
        return 1

    lines = [f"{'chain':>5} {'length':>7} {'own flops':>9} {'lockups':>7} {'inversions':>10} {'invert':>6}  partitions"]
    for summary in summaries:
        lines.append(f"{summary['chain']:>5} {summary['length']:>7} {summary['own_flops']:>9} "
                     f"{len(summary['latches']):>7} {summary['inversions']:>10} {summary['invert']:>6}  "
                     f"{' '.join(summary['partitions']) or '-'}")
    with open(f"{arguments.out}/chains.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{arguments.out}/chains.json", "w") as handle:
        json.dump([{key: value for key, value in summary.items() if key != "elements"} for summary in summaries],
                  handle, indent=1)
    with open(f"{arguments.out}/chains.f", "w") as handle:
        for summary in summaries:
            handle.write(f"+chain_length_{summary['chain']}={summary['length']} "
                         f"+chain_invert_{summary['chain']}={summary['invert']}\n")
    print("\n".join(lines))
    print(f"PASS scan_chains: {arguments.top}: {len(summaries)} chains, "
          f"{sum(summary['length'] for summary in summaries)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
