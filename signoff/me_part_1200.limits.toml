kind = "block"
kit = "asap7"
cells = 52000

# the partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the IR analysis, scaled from 1.1 to 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 6.55, fakeram_256x64 = 4.37, fakeram7_256x32 = 2.19 }

[timing]
max_delay_ns = 0.833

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

# 35,000 cycles per CTU at eight candidate columns, in proportion at others
[[goal]]
figure = "ctu_cycles_at_8_columns"
value = "bench_ctu_cycles * bench_candidate_columns / 8"
max = 35000

# release 1.2's outline, 213.35 x 142.56 um, kept so that the speed grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 30420
