#!/usr/bin/env python3
"""Write LVT and SLVT cell modules that instantiate the kit's RVT simulation models.

The kit ships functional models for RVT only, and every Vt flavour of a cell has the
same function, so each other flavour becomes a thin module around its RVT twin.
"""

import argparse
import re
import sys

SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="RVT model files of the kit")
    parser.add_argument("--vts", nargs="+", default=["L", "SL"])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = ["`timescale 1ns/10ps", ""]
    count = 0
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in re.findall(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule",
                                            text, re.S | re.M):
            if not name.endswith(SUFFIX):
                continue
            port_names = [port.strip() for port in ports.split(",") if port.strip()]
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
            base = name[:-len(SUFFIX)]
            for vt in arguments.vts:
                module = f"{base}_ASAP7_75t_{vt}"
                if port_names:
                    connections = ", ".join(f".{port}({port})" for port in port_names)
                    lines.append(f"module {module} ({', '.join(port_names)});")
                    lines.extend(f"  {declaration.strip()}" for declaration in declarations)
                    lines.append(f"  {name} u_cell ({connections});")
                else:
                    lines.append(f"module {module};")
                lines.append("endmodule")
                lines.append("")
                count += 1
    if count == 0:
        print("no RVT cell models found", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
