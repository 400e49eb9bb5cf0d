# times in ps, loads in fF

# scan shift clock
# clk_reg is not defined, because scan_en holds the divider's gate open and the register domain
# shifts on every clk pulse
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en also drives the clock gates' test enable, which keeps every gated branch clocked
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {!([info exists ::views_without_driver] && $::views_without_driver)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port but the resets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.3 * $period)}]
set inputs [all_inputs -no_clocks]
foreach name {rst_n axil_aresetn scan_en} {
    set inputs [delete_from_list $inputs [get_ports $name]]
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# the reset inputs stay asynchronous in shift mode and reach only synchronizer first stages, so
# their delay is bounded to one core period and hold is not checked
set resets [get_ports {rst_n axil_aresetn}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
