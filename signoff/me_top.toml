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
# bumps on M9, each rail every 80 um and the rails staggered by 40 um, as the
# floorplan places the M9 straps under them
sources.VDD = [
  ["M9", 60.00, 48.91], ["M9", 60.00, 128.91], ["M9", 60.00, 208.91], ["M9", 140.00, 48.91],
  ["M9", 140.00, 128.91], ["M9", 140.00, 208.91], ["M9", 220.00, 48.91], ["M9", 220.00, 128.91],
  ["M9", 220.00, 208.91], ["M9", 300.00, 48.91], ["M9", 300.00, 128.91], ["M9", 300.00, 208.91],
  ["M9", 380.00, 48.91], ["M9", 380.00, 128.91], ["M9", 380.00, 208.91], ["M9", 460.00, 48.91],
  ["M9", 460.00, 128.91], ["M9", 460.00, 208.91], ["M9", 540.00, 48.91], ["M9", 540.00, 128.91],
  ["M9", 540.00, 208.91], ["M9", 620.00, 48.91], ["M9", 620.00, 128.91], ["M9", 620.00, 208.91],
  ["M9", 700.00, 48.91], ["M9", 700.00, 128.91], ["M9", 700.00, 208.91], ["M9", 780.00, 48.91],
  ["M9", 780.00, 128.91], ["M9", 780.00, 208.91], ["M9", 860.00, 48.91], ["M9", 860.00, 128.91],
  ["M9", 860.00, 208.91], ["M9", 940.00, 48.91], ["M9", 940.00, 128.91], ["M9", 940.00, 208.91]
]
sources.VSS = [
  ["M9", 20.00, 88.91], ["M9", 20.00, 168.91], ["M9", 20.00, 248.91], ["M9", 100.00, 88.91],
  ["M9", 100.00, 168.91], ["M9", 100.00, 248.91], ["M9", 180.00, 88.91], ["M9", 180.00, 168.91],
  ["M9", 180.00, 248.91], ["M9", 260.00, 88.91], ["M9", 260.00, 168.91], ["M9", 260.00, 248.91],
  ["M9", 340.00, 88.91], ["M9", 340.00, 168.91], ["M9", 340.00, 248.91], ["M9", 420.00, 88.91],
  ["M9", 420.00, 168.91], ["M9", 420.00, 248.91], ["M9", 500.00, 88.91], ["M9", 500.00, 168.91],
  ["M9", 500.00, 248.91], ["M9", 580.00, 88.91], ["M9", 580.00, 168.91], ["M9", 580.00, 248.91],
  ["M9", 660.00, 88.91], ["M9", 660.00, 168.91], ["M9", 660.00, 248.91], ["M9", 740.00, 88.91],
  ["M9", 740.00, 168.91], ["M9", 740.00, 248.91], ["M9", 820.00, 88.91], ["M9", 820.00, 168.91],
  ["M9", 820.00, 248.91], ["M9", 900.00, 88.91], ["M9", 900.00, 168.91], ["M9", 900.00, 248.91]
]

# The partition is hardened once and placed eight times. Its mutants are drawn
# and judged by its own bench at its own level; the top's draw is kept to the
# top's own logic.

[[mutants.keep]]
module = "me_part"
reason = "inside the hardened partition, whose own bench judges its mutants"
