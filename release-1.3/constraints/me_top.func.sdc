# times in ps, loads in fF

# core clock
create_clock -name clk -period 833 [get_ports clk]

# register clock
# clk_reg is every other clk pulse, cut out by the divider's clock gate; it is defined on the
# gate's output pin because a generated clock on a divider register stops the tree builder
set divider_gate u_clock_divider.u_clock_gate.u_cell
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins $divider_gate/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# scan held off
# the flow sets scan_enable_free, so that shift paths are timed at this clock and get hold repair
set scan_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_free} {
    # functional mode holds the scan enable and chain inputs low; shift mode times the chains
    set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
}

# drivers and loads
# timing views are written with views_without_driver set, since the driver's delay would
# otherwise be counted into every arc of the view
if {!([info exists ::views_without_driver] && $::views_without_driver)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# guard bands at the ports
# The layout flow sets port_hold_guard, port_output_hold_guard and
# register_output_hold_guard (ps) while it repairs hold, and port_setup_guard and
# rate_control_setup_guard, which it adds to the stream and rate-control inputs' maximum
# delays while it repairs setup. Flat timing of the whole hierarchy counts the budgets from
# the mean arrival over all registers, and sign-off's mean of the top counts its lockup
# latches, so the inputs keep the few ps measured between them on the balanced layout (run
# top-4). Sign-off, the final timing and the views read this file without any of them.
set input_min 0
if {[info exists ::port_hold_guard]} {
    set input_min [expr {-$::port_hold_guard}]
}
set output_min 0
if {[info exists ::port_output_hold_guard]} {
    set output_min [expr {-$::port_output_hold_guard}]
}
set register_output_min 0
if {[info exists ::register_output_hold_guard]} {
    set register_output_min [expr {-$::register_output_hold_guard}]
}
set input_extra 0
if {[info exists ::port_setup_guard]} {
    set input_extra $::port_setup_guard
}
set rate_control_extra 0
if {[info exists ::rate_control_setup_guard]} {
    set rate_control_extra $::rate_control_setup_guard
}

# reference and current-CTU streams
set inputs [get_ports {ref_valid ref_data[*] ref_part[*] cur_valid cur_data[*] cur_part[*]}]
set_input_delay {*}$outside -max [expr {320 + $input_extra}] $inputs
set_input_delay {*}$outside -min $input_min $inputs
set outputs [get_ports {ref_ready ref_request[*] cur_ready cur_request[*]}]
set_output_delay {*}$outside -max 320 $outputs
set_output_delay {*}$outside -min $output_min $outputs

# rate-control link
set inputs [get_ports {rc_valid rc_data[*]}]
set_input_delay {*}$outside -max [expr {450 + $rate_control_extra}] $inputs
set_input_delay {*}$outside -min $input_min $inputs
set outputs [get_ports {rc_ready rc_request[*]}]
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min $output_min $outputs

# results to mode decision
set_input_delay {*}$outside -max 410 [get_ports md_ready]
set_input_delay {*}$outside -min $input_min [get_ports md_ready]
set outputs [get_ports {md_valid md_data[*] md_last}]
set_output_delay {*}$outside -max 410 $outputs
set_output_delay {*}$outside -min $output_min $outputs

# register clock phase
set_output_delay {*}$outside -max 410 [get_ports reg_phase]
set_output_delay {*}$outside -min $output_min [get_ports reg_phase]

# register port on clk_reg
set register_side [at_mean_arrival clk_reg]
set inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
                       axil_arvalid axil_araddr[*] axil_rready}]
set_input_delay {*}$register_side -max 910 $inputs
set_input_delay {*}$register_side -min $input_min $inputs
set outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                        axil_rdata[*] axil_rresp[*]}]
set_output_delay {*}$register_side -max 910 $outputs
set_output_delay {*}$register_side -min $register_output_min $outputs

# resets
# both reset inputs are asynchronous and reach only synchronizer first stages, so their delay
# is bounded to one core period and hold is not checked against a clock they do not follow
set resets [get_ports {rst_n axil_aresetn}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan
# 30% of the period, the share that scan ports get in shift mode
set scan_budget [expr {round(0.3 * 833)}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$scan_free} {
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$outside -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -min $input_min $scan_inputs
} else {
    # scan_out carries the last flop of each chain and is read only in shift mode
    set_false_path -to $scan_outputs
}
