#!/usr/bin/env python3
import json
import re
import sys

# the specification's split of the 3% per rail
SHARES = {"me_part": 1.0, "me_top": 2.0}
TOTAL = 3.0


def drops(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{report_path}: unread drop item {item}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise ValueError(f"{report_path}: no drop items in the ir check")
    return found, check.get("notes", [])


def main(part_report, top_report):
    failures = []
    try:
        part, _ = drops(part_report)
        top, top_notes = drops(top_report)
    except (OSError, ValueError) as error:
        print(f"  {error}")
        print("FAIL ir_split: a level's drop could not be read")
        return 1

    # the top must be fed at its bumps, given as the configuration's sources, not over
    # every pin shape
    if not any("power.sources" in note for note in top_notes):
        failures.append("the top is not fed at its bumps: " + "; ".join(top_notes))

    lines = []
    for rail in sorted(set(part) | set(top)):
        if rail not in part or rail not in top:
            failures.append(f"{rail} is reported at one level only")
            continue
        total = part[rail] + top[rail]
        lines.append(f"{rail} {part[rail]:.2f} + {top[rail]:.2f} = {total:.2f} %")
        if part[rail] > SHARES["me_part"]:
            failures.append(f"{rail} partition {part[rail]:.2f} % over {SHARES['me_part']} %")
        if top[rail] > SHARES["me_top"]:
            failures.append(f"{rail} top {top[rail]:.2f} % over {SHARES['me_top']} %")
        if total > TOTAL:
            failures.append(f"{rail} total {total:.2f} % over {TOTAL} %")

    for failure in failures:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} ir_split: {', '.join(lines)}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: ir_split.py PARTITION_REPORT TOP_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
