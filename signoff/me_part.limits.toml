kind = "block"
kit = "asap7"
cells = 52000

# the partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the IR analysis
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_256x32 = 2.0 }

[timing]
max_delay_ns = 0.909

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# outline frozen at RTL freeze, 218.65 x 146.34 um, sized for 56% utilization after the kit update
[[goal]]
figure = "die_area_um2"
max = 32000
