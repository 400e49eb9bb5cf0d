include = "signoff/me_part.limits.toml"
design = "designs/me_part.json"

[files]
synth = "build/me_part/synth/me_part.v"
def = "build/me_part/final/me_part.def"
gds = "build/me_part/final/me_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_part.shift.sdc"]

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
