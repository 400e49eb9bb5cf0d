#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, as the bad input of a netlist check."""

import argparse
import fnmatch
import json
import re
import sys


INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+(\\\S+|\w+)[ \t]*\(", re.M)


def instance_span(text, pattern):
    """Start and end of the one instance statement whose unescaped name matches the pattern."""
    matches = [match for match in INSTANCE.finditer(text) if fnmatch.fnmatchcase(match.group(1).lstrip("\\"), pattern)]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} instances match {pattern}")
    match = matches[0]
    end = text.index(");", match.end()) + 2
    return match.start(), end, match.group(1).lstrip("\\")


def reconnect(text, pattern, pin, connection):
    start, end, name = instance_span(text, pattern)
    statement = text[start:end]
    pin_pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    match = pin_pattern.search(statement)
    if not match:
        raise ValueError(f"instance {name} has no pin {pin}")
    statement = statement[:match.start()] + f".{pin}({connection})" + statement[match.end():]
    return text[:start] + statement + text[end:], name, match.group(1).strip()


def glob_escape(name):
    return re.sub(r"([*?\[])", r"[\1]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-scan-input", nargs=3, metavar=("CHAINS_JSON", "CHAIN", "VALUE"),
                       help="tie SI of the middle own flop of a traced chain to a constant")
    fault.add_argument("--float-output", nargs=2, metavar=("INSTANCE", "PIN"),
                       help="leave the net on an output pin of the instance matching a pattern without a driver")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        if arguments.tie_scan_input:
            path, chain, value = arguments.tie_scan_input
            with open(path) as handle:
                flops = json.load(handle)[int(chain)]["flops"]
            position = len(flops) // 2
            text, name, net = reconnect(text, glob_escape(flops[position]), "SI", f"1'b{int(value)}")
            print(f"tied SI of {name} (own flop {position} of {len(flops)} on chain {chain}, net {net}) "
                  f"to {int(value)}")
        else:
            pattern, pin = arguments.float_output
            text, name, net = reconnect(text, pattern, pin, "")
            print(f"left net {net} of {name} pin {pin} without a driver")
    except (ValueError, IndexError, KeyError, OSError) as error:
        print(f"break_netlist: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
