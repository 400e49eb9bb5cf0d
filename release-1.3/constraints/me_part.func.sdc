# times in ps, loads in fF

# core clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# the fakeram macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# forward bus, result chain and reset
# every pin has its own register, and 40% of the period is left to the spine outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.4 * $period)}]
set inputs [get_ports {rst_n fwd_valid fwd_kind[*] fwd_data[*] res_ready}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {fwd_ready fwd_ref_request fwd_cur_request fwd_cmd_request res_valid res_data[*] res_last}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$scan_free} {
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$outside -max $budget $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
}
