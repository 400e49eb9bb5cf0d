include = ["signoff/me_part.limits.toml", "build/eco/me_part/final/frozen_except.toml"]
design = "designs/me_part.json"

[files]
synth = "build/me_part/synth/me_part.v"
def = "build/eco/me_part/final/me_part.def"
gds = "build/eco/me_part/final/me_part.gds"

# the kit update's extraction rules, with M1 to M4 capacitance 10% higher
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/me_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_part.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

# The ECO's start is the first release's routed partition. Its except list is written by
# the ECO itself, and names only swapped cells: those that legalization moved, and the
# swapped clock gates, whose cell the clock tree records.
[frozen]
start = "build/eco/me_part/start/me_part.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update bans x1 flops, latches and clock gates and SLVT inverted and-or cells, so each was swapped for its x2 or LVT twin, and a swapped cell one site wider was legalized to a free place"

# the ECO adds repair buffers only and removes no cell
[[goal]]
figure = "cells_removed"
max = 0
