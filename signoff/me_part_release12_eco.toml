include = "signoff/me_part.limits.toml"
design = "designs/me_part_release12_eco.json"

# The metal ECO's layout is the base's with the last-in-band flag on spare cells, and its
# reference is the synthesized netlist of the patched RTL.
[vars]
release = "release12"

[files]
synth = "build/release12-eco/me_part/synth/me_part.v"
def = "build/release12/metal_eco/me_part/final/me_part.def"
gds = "build/release12/metal_eco/me_part/final/me_part.gds"

# the updated kit's extraction rules, with M1 to M4 capacitance 10% higher
[[corner]]
name = "SS"
rcx = "build/$release/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/$release/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/$release/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["build/release12-eco-source/constraints/me_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release12-eco-source/constraints/me_part.shift.sdc"]

# the partition's own port budgets, derived from the spine timing in the specification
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

# The start is the base's routed partition. Only metal and via layers may differ from it,
# and no cell moves.
[frozen]
start = "build/release12/metal_eco/me_part/start/me_part.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the last CTU of a band is flagged in the result header by spare flops and gates of the base, wired in metal and via layers only"

# the ECO adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
