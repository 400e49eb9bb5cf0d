# the bumps and workload come from the floorplan of release 1.3
include = ["signoff/me_top_1200.limits.toml", "build/$release/me_top/floorplan/signoff_power.toml"]
design = "designs/me_top_release13.json"

# the top's build folder, which trials of other top settings set, and the release's; the first
# timing read sets release to a folder of release 1.2's layout
[vars]
top = "me_top"
release = "release13"

[files]
synth = "build/$release/me_top/synth/me_top.v"
def = "build/$release/$top/final/me_top.def"
gds = "build/$release/$top/final/me_top.gds"

[[macro]]
name = "me_part"
lef = "build/$release/me_part/views/me_part.lef"
gds = "build/$release/me_part/final/me_part.gds"
lib = { slow = "build/$release/me_part/views/me_part_SS.lib", typical = "build/$release/me_part/views/me_part_TT.lib", fast = "build/$release/me_part/views/me_part_FF.lib" }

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
sdc = ["build/release13-source/constraints/me_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release13-source/constraints/me_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched by location after the first global placement, between the lockup latches behind u_part7 and scan_out"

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
names = ["u_scan_lockup_*"]
reason = "lockup latches ahead of each partition's scan chains and behind the last partition hold shift data for half a cycle where a chain passes between clock branches"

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
