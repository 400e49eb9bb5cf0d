include = "signoff/me_top.limits.toml"
design = "designs/me_top.json"

[files]
synth = "build/me_top/synth/me_top.v"
def = "build/me_top/final/me_top.def"
gds = "build/me_top/final/me_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_top.shift.sdc"]

[[macro]]
name = "me_part"
lef = "build/me_part/views/me_part.lef"
gds = "build/me_part/final/me_part.gds"
lib = { slow = "build/me_part/views/me_part_SS.lib", typical = "build/me_part/views/me_part_TT.lib", fast = "build/me_part/views/me_part_FF.lib" }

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

# The partition is hardened once and placed eight times. Its mutants are drawn
# and judged by its own bench at its own level; the top's draw is kept to the
# top's own logic.

[[mutants.keep]]
module = "me_part"
reason = "inside the hardened partition, whose own bench judges its mutants"
