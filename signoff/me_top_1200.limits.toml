kind = "block"
kit = "asap7"
cells = 32000

# the top grid's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

# register clock, divided from clk inside the block
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

# core clock, 1.2 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fetch unit abuts
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# rate control
[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# results to mode decision
[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port, on clk_reg
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register clock phase, on clk
[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# eight partitions at 35,000 cycles of 833 ps, at eight candidate columns, in proportion at others
[[goal]]
figure = "ctus_per_second_at_8_columns"
value = "bench_ctus_per_second * 8 / bench_candidate_columns"
min = 274400

# release 1.2's die, 921.83 x 295.11 um, kept so that the speed grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 272050
