include = ["signoff/me_top.limits.toml", "signoff/me_top.common.toml", "build/eco/me_top/final/frozen_except.toml"]
design = "designs/me_top.json"

[files]
synth = "build/me_top/synth/me_top.v"
def = "build/eco/me_top/final/me_top.def"
gds = "build/eco/me_top/final/me_top.gds"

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

[[macro]]
name = "me_part"
lef = "build/eco/me_part/views/me_part.lef"
gds = "build/eco/me_part/final/me_part.gds"
lib = { slow = "build/eco/me_part/views/me_part_SS.lib", typical = "build/eco/me_part/views/me_part_TT.lib", fast = "build/eco/me_part/views/me_part_FF.lib" }


[frozen]
start = "build/eco/me_top/start/me_top.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the kit update bans x1 flops, latches and clock gates and SLVT inverted and-or cells, so each was swapped for its x2 or LVT twin, and a swapped cell one site wider was legalized to a free place"

# the ECO adds repair buffers only and removes no cell
[[goal]]
figure = "cells_removed"
max = 0
