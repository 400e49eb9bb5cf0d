#!/usr/bin/env python3
import json
import sys

# the top carries eight copies of the partition
PARTITIONS = 8


def power(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    value = report.get("figures", {}).get("power_mw")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ValueError(f"{report_path} has no power_mw figure")
    return float(value)


def main(part_report, top_report):
    try:
        part = power(part_report)
        top = power(top_report)
    except (OSError, ValueError) as error:
        print(f"  {error}")
        print("FAIL top_power: a level's power could not be read")
        return 1

    # The top's run counts each partition at the power of the partition's own run. What is
    # left over is its own cells' power, which can't be negative.
    own = top - PARTITIONS * part
    line = f"top {top:.1f} mW, {PARTITIONS} x partition {part:.1f} mW, own cells {own:.1f} mW"
    if part <= 0 or own < 0:
        print(f"  the top's power figure does not hold {PARTITIONS} partitions at their run's power")
        print(f"FAIL top_power: {line}")
        return 1
    print(f"PASS top_power: {line}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: top_power.py PARTITION_REPORT TOP_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
