"""Sorts listed timing endpoints into the path classes of the first read at 833 ps.

Reads the tab-separated lists that scripts/endpoint_list.tcl writes and prints, for each
class, the count of failing endpoints, the worst slack and the total, and the near ones.
"""
import csv
import re
import sys

# first match wins; a pattern is tried on "start -> end"
PART_CLASSES = [
    ("SRAM read", r"^\S*u_macro/\S* ->"),
    ("SRAM inputs", r"-> \S*u_macro/"),
    ("shifter fan-out", r"u_bank_shifter|u_shifter|\.shifted"),
    ("sequencer into the columns", r"u_sequencer\..* -> .*u_array\.g_column"),
    ("SAD column sums", r"-> .*u_array\.g_column\[\d\]\.u_column\."),
    ("cost unit", r"u_cost_unit\."),
    ("tracker compare and select loop", r"u_best_tracker\.decided_\S* -> u_best_tracker\.decided_"),
    ("tracker lookup", r"u_best_tracker|u_tracker"),
    ("window loader", r"u_window_loader|u_fwd_input"),
    ("partition ports", r"^(fwd_|res_|rst_n|scan_)|-> (fwd_|res_|scan_)"),
]
TOP_CLASSES = [
    ("register port", r"^axil_|-> axil_|clk_reg"),
    ("ports", r"^(ref_|cur_|rc_|md_)|-> (ref_|cur_|rc_|md_|reg_phase)"),
    ("request path", r"u_request_path"),
    ("spine slices", r"g_fwd|g_result|u_result_slice|u_fwd_slice|fwd_slice|result_slice"),
]


def strip_part(name):
    return re.sub(r"^u_part\d/", "", name)


def classify(start, end, level):
    text = f"{start} -> {end}"
    if level == "flat":
        inside_start = start.startswith("u_part")
        inside_end = end.startswith("u_part")
        if inside_start and inside_end:
            return "partition: " + classify(strip_part(start), strip_part(end), "me_part")
        if inside_start or inside_end:
            return "spine (partition and top)"
        return classify(start, end, "me_top")
    for name, pattern in PART_CLASSES if level == "me_part" else TOP_CLASSES:
        if re.search(pattern, text):
            return name
    return "other"


def main():
    level = sys.argv[1]
    near = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
    classes = {}
    with open(sys.argv[2]) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            slack = float(row["slack_ps"])
            name = classify(row["start"], row["end"], level)
            entry = classes.setdefault(name, {"count": 0, "worst": None, "total": 0.0, "near": 0, "example": ""})
            if slack < 0:
                entry["count"] += 1
                entry["total"] += slack
            elif slack < near:
                entry["near"] += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
                entry["example"] = f"{row['start']} -> {row['end']}"
    print(f"{'class':34} {'failing':>7} {'worst ps':>9} {'total ps':>9} {'under ' + str(near):>9}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:34} {entry['count']:7d} {entry['worst']:9.1f} {entry['total']:9.1f} {entry['near']:9d}  {entry['example']}")


if __name__ == "__main__":
    main()
