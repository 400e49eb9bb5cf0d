#!/usr/bin/env python3
"""Copy a netlist with one output port of its top turned into an inner wire."""

import re
import sys


def drop_output(text, top, port):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    declaration = re.compile(rf"\boutput\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;")
    if not declaration.search(text):
        sys.exit(f"{port} is not declared as an output")
    return declaration.sub(lambda match: f"wire {match[1] or ''} {port};", text, count=1)


if __name__ == "__main__":
    netlist, top, port = sys.argv[1:4]
    with open(netlist) as source:
        sys.stdout.write(drop_output(source.read(), top, port))
