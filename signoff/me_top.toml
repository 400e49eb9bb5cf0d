include = ["signoff/me_top.limits.toml", "signoff/me_top.common.toml"]
design = "designs/me_top.json"

[files]
synth = "build/me_top/synth/me_top.v"
def = "build/me_top/final/me_top.def"
gds = "build/me_top/final/me_top.gds"

[[macro]]
name = "me_part"
lef = "build/me_part/views/me_part.lef"
gds = "build/me_part/final/me_part.gds"
lib = { slow = "build/me_part/views/me_part_SS.lib", typical = "build/me_part/views/me_part_TT.lib", fast = "build/me_part/views/me_part_FF.lib" }
