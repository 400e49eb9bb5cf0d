#!/usr/bin/env python3
"""Cells, flops, clock gates and standard-cell area of a partition netlist or DEF, by unit.

Registers belong to the unit that their name gives. A flat netlist names no unit for its
other cells, so each takes the unit of the nearest register, SRAM or port that it feeds in
the synthesized netlist. Cells that the layout added have no place there and are counted
as clock tree or as layout buffers."""

import argparse
import collections
import glob
import os
import re
import sys

SEARCH_CORE = "u_search_core"


def cell_areas(platform_dir):
    areas = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_*.lef")):
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not areas:
        sys.exit(f"FAIL unit_figures: no cell LEF under {platform_dir}/lef")
    return areas


def instances(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"FAIL unit_figures: {path} has no COMPONENTS section")
        return re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w[\w$.\[\]]*)\s*\(", text, re.M)
    return [(name, master) for master, name in found if master not in ("module", "input", "output", "wire")]


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)")


def connections(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w[\w$.\[\]]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        cells[name.strip()] = (master, pins)
    return cells


def logic_units(netlist):
    cells = connections(netlist)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    sys.setrecursionlimit(100000)
    nearest = {}

    def sink_unit(name):
        master = cells[name][0]
        if master.startswith("fakeram"):
            return "memory inputs"
        if REGISTER.match(master):
            return register_unit(name)
        return None

    def find(name):
        if name in nearest:
            return nearest[name]
        nearest[name] = (10**9, "other")
        best = (10**9, "ports")
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load in loads.get(net, []):
                    unit = sink_unit(load)
                    found = (1, unit) if unit else (find(load)[0] + 1, find(load)[1])
                    best = min(best, found)
        nearest[name] = best
        return best

    units = {}
    for name, (master, pins) in cells.items():
        if REGISTER.match(master) or master.startswith("fakeram"):
            continue
        units[name.lstrip("\\")] = find(name)[1]
    return units


def register_unit(name):
    parts = name.lstrip("\\").replace("\\", "").split(".")
    if len(parts) == 1:
        return "other"
    if parts[0] == SEARCH_CORE and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, which places the logic")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--out", help="TSV to write")
    args = parser.parse_args()

    areas = cell_areas(args.platform_dir)
    units = logic_units(args.netlist)
    rows = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    unknown = set()
    for name, master in instances(args.design):
        if master.startswith("fakeram") or master == "me_part" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        plain = name.lstrip("\\").replace("\\", "")
        if REGISTER.match(master):
            unit = register_unit(plain)
        elif plain in units:
            unit = units[plain]
        elif re.match(r"(clkbuf|clkload|cts)", plain):
            unit = "clock tree"
        else:
            unit = "layout buffers"
        row = rows[unit]
        row[0] += 1
        row[1] += bool(re.match(r"(SDF|DFF)", master))
        row[2] += master.startswith("ICG")
        row[3] += areas[master]
    if unknown:
        sys.exit(f"FAIL unit_figures: cells without a LEF size: {sorted(unknown)[:5]}")
    if not rows:
        sys.exit(f"FAIL unit_figures: no standard cells in {args.design}")

    lines = ["unit\tcells\tflops\tclock_gates\tarea_um2"]
    total = [0, 0, 0, 0.0]
    for unit in sorted(rows, key=lambda key: -rows[key][3]):
        row = rows[unit]
        total = [a + b for a, b in zip(total, row)]
        lines.append(f"{unit}\t{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.1f}")
    lines.append(f"total\t{total[0]}\t{total[1]}\t{total[2]}\t{total[3]:.1f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
