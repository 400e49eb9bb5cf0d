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
  ["M9", 60.00, 51.34], ["M9", 60.00, 131.34], ["M9", 60.00, 211.34], ["M9", 140.00, 51.34],
  ["M9", 140.00, 131.34], ["M9", 140.00, 211.34], ["M9", 220.00, 51.34], ["M9", 220.00, 131.34],
  ["M9", 220.00, 211.34], ["M9", 300.00, 51.34], ["M9", 300.00, 131.34], ["M9", 300.00, 211.34],
  ["M9", 380.00, 51.34], ["M9", 380.00, 131.34], ["M9", 380.00, 211.34], ["M9", 460.00, 51.34],
  ["M9", 460.00, 131.34], ["M9", 460.00, 211.34], ["M9", 540.00, 51.34], ["M9", 540.00, 131.34],
  ["M9", 540.00, 211.34], ["M9", 620.00, 51.34], ["M9", 620.00, 131.34], ["M9", 620.00, 211.34],
  ["M9", 700.00, 51.34], ["M9", 700.00, 131.34], ["M9", 700.00, 211.34], ["M9", 780.00, 51.34],
  ["M9", 780.00, 131.34], ["M9", 780.00, 211.34], ["M9", 860.00, 51.34], ["M9", 860.00, 131.34],
  ["M9", 860.00, 211.34], ["M9", 940.00, 51.34], ["M9", 940.00, 131.34], ["M9", 940.00, 211.34]
]
sources.VSS = [
  ["M9", 20.00, 91.34], ["M9", 20.00, 171.34], ["M9", 20.00, 251.34], ["M9", 100.00, 91.34],
  ["M9", 100.00, 171.34], ["M9", 100.00, 251.34], ["M9", 180.00, 91.34], ["M9", 180.00, 171.34],
  ["M9", 180.00, 251.34], ["M9", 260.00, 91.34], ["M9", 260.00, 171.34], ["M9", 260.00, 251.34],
  ["M9", 340.00, 91.34], ["M9", 340.00, 171.34], ["M9", 340.00, 251.34], ["M9", 420.00, 91.34],
  ["M9", 420.00, 171.34], ["M9", 420.00, 251.34], ["M9", 500.00, 91.34], ["M9", 500.00, 171.34],
  ["M9", 500.00, 251.34], ["M9", 580.00, 91.34], ["M9", 580.00, 171.34], ["M9", 580.00, 251.34],
  ["M9", 660.00, 91.34], ["M9", 660.00, 171.34], ["M9", 660.00, 251.34], ["M9", 740.00, 91.34],
  ["M9", 740.00, 171.34], ["M9", 740.00, 251.34], ["M9", 820.00, 91.34], ["M9", 820.00, 171.34],
  ["M9", 820.00, 251.34], ["M9", 900.00, 91.34], ["M9", 900.00, 171.34], ["M9", 900.00, 251.34]
]

# The partition is hardened once and placed eight times. Its mutants are drawn
# and judged by its own bench at its own level; the top's draw is kept to the
# top's own logic.

[[mutants.keep]]
module = "me_part"
reason = "inside the hardened partition, whose own bench judges its mutants"

# resets, asserted asynchronously and released by each domain's synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.first_stage"]
reason = "the core reset input is asynchronous; its synchronizer releases the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axil_aresetn"]
to = ["u_reset_ctrl.u_register_hold_sync.first_stage", "u_reset_ctrl.u_register_sync.first_stage"]
reason = "the register reset input is asynchronous; its synchronizers release the register domain and the divider hold"

# lockup latches of the top's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ahead of each partition's scan chain, inserted with the chains, holds shift data for the half cycle between the top's and the partition's clock"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes, so both responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wstrb[1]"]
reason = "byte 1 of every writable register is reserved, so its data and strobe are not read"

[[allow]]
what = "unread_input"
names = ["rc_data[18]", "rc_data[19]", "rc_data[20]", "rc_data[21]", "rc_data[22]", "rc_data[23]", "rc_data[24]", "rc_data[25]"]
reason = "bits 25 to 18 of a rate-control word are unused in every message kind and are not read"
