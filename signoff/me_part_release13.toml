include = "signoff/me_part_1200.limits.toml"
design = "$design"

# the build folder, sources and design of release 1.3, the 1.2 GHz speed grade; the first
# timing read sets release to a folder of release 1.2's layout
[vars]
release = "release13"
source = "release13-source"
design = "designs/me_part_release13.json"

[files]
synth = "build/$release/me_part/synth/me_part.v"
def = "build/$release/me_part/final/me_part.def"
gds = "build/$release/me_part/final/me_part.gds"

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
sdc = ["build/$source/constraints/me_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$source/constraints/me_part.shift.sdc"]

# the partition's own port budgets, derived from the spine timing in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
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
