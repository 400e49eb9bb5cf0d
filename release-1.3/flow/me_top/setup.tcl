set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

set design me_top
set project_dir [file dirname $flow_dir]
set build_dir [flow_setting BUILD_DIR $project_dir/build/me_top]
set netlist [flow_setting NETLIST $build_dir/synth/me_top.v]
set sdc_file [flow_setting SDC $project_dir/constraints/me_top.func.sdc]
set platform_dir [flow_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set part_views [flow_setting PART_VIEWS $project_dir/build/me_part/views]

source $flow_dir/lib/clock.tcl

set_thread_count 4

# The partition comes as its abstract and one timing view a corner. The placed abstract
# has a slow view alone, which then stands in at the fast corner too.
read_platform_lefs $platform_dir {} [list $part_views/me_part.lef]
if {![info exists lef_only]} {
  if {![info exists corners]} {
    set corners SS
  }
  set part_libs {}
  foreach corner $corners {
    set view [lindex [glob -nocomplain $part_views/me_part_$corner.lib $part_views/me_part_[string tolower $corner].lib] 0]
    if {$view eq ""} {
      set view [lindex [glob $part_views/me_part_SS.lib $part_views/me_part_ss.lib] 0]
      puts "partition view at $corner: none in $part_views, the slow view stands in"
    }
    dict set part_libs $corner [list $view]
  }
  read_platform_libs $platform_dir $corners {} $part_libs

  # flops that sizing may not take: no scan twin, or a reset pin
  set_dont_use {DFFHQx4* DFFASRHQN*}

  # the platform's thin cells, which synthesis does not use either
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

  # the kit update's banned cells, barred in every repair as in synthesis
  set kit_dir [flow_setting KIT_UPDATE $project_dir/build/kit_update]
  set stream [open $kit_dir/dont_use.txt]
  set_dont_use [split [string trim [read $stream]] "\n"]
  close $stream
}

# column of partitions whose spine a request stage stands in, and the stage, or none
# Stage i of column k's request bits stands in column k - i, so that no wire between two
# request registers is longer than a column pitch.
proc request_stage {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_request_path\.g_column\[(\d)\]\.stage\[(\d)\]} $name -> column stage]} {
    return [list [expr {$column - $stage}] $stage]
  }
  return {}
}

# the spine slice that a cell belongs to, or none
proc spine_slice {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_fwd_slice0|u_result_slice3|g_fwd\[\d\]|g_result\[\d\])\.} $name -> slice]} {
    return $slice
  }
  return {}
}

# floorplan
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set strip_width 40.0
set column_channel 9.5
set spine_width 9.9

# spare cells, a share of the cell area after layout; the top's netlist gains about a
# fifth in buffers and the tree during layout
set spare_share 0.02
set spare_min_flops 32
set spare_growth 0.2

# scan
set scan_chains 8
set scan_exclude {*_sync.first_stage* *_sync.second_stage*}
set scan_delay_buffers 6

# placement
set placement_density 0.6
set port_density 0.3
# request stages: fence density, and the step (um) from one stage's fence to the next one's
set request_density 0.8
set request_step 8.0
set slew_margin 30
set repeater_master BUFx12f_ASAP7_75t_R
set repeater_pitch 150.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
# the two kinds of delay cell that the routed tap balance adds or takes out
set balance_delay_masters {BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set trunk_repeater_pitch 200.0
set balance_tolerance 5.0
set partition_clock_slew 30.0
set hold_margin 10
set final_hold_margin 20
# Guard bands at the ports while the tree, global-route and tap-balance stages repair, in
# ps, read by the constraints as port_hold_guard, port_setup_guard, rate_control_setup_guard,
# port_output_hold_guard and register_output_hold_guard. Release 1.2 needed tens of ps
# because flat timing counted the budgets from a mean arrival that the partitions' registers
# set apart from the top's own (run guard-1). Release 1.3 balances the top's taps and the
# partitions' registers to one mean on the routed layout, and the inputs keep only what
# was measured on that layout (run top-4): sign-off's mean counts the lockup latches, which
# the layout tool's leaves out, and read the inputs' hold 5.3 ps lower at FF; flat timing
# read them 2.0 ps short of setup at SS and 1.0 ps short of hold at FF.
set input_hold_guard [flow_setting INPUT_HOLD_GUARD 6]
set input_setup_guard [flow_setting INPUT_SETUP_GUARD 5]
set rate_control_setup_guard [flow_setting RATE_CONTROL_SETUP_GUARD 5]
set output_hold_guard [flow_setting OUTPUT_HOLD_GUARD 0]
set register_output_hold_guard [flow_setting REGISTER_OUTPUT_HOLD_GUARD 0]
# Setup repair runs again after the hold repair of the global-route stage, whose buffers
# can take the setup slack of a register that also ends a long input path (run hold-2).
set setup_after_hold [flow_setting SETUP_AFTER_HOLD 1]
# The ECO's repair adds this to the inputs' maximum delays: flat timing counts the budgets
# from a mean arrival about 70 ps later at SS than the top's own (runs hold-2 and eco-3),
# and the ECO's slower wires and hold buffers took the inputs' flat setup margin at SS.
set eco_input_setup_guard [flow_setting ECO_INPUT_SETUP_GUARD 75]
set hold_buffer_percent 50

# Hold repair pads only the ends that miss the margin, unless HOLD_PADDING is 1. Padding
# ends that already met the margin cost setup on the register paths of release 1.0.
set hold_padding [flow_setting HOLD_PADDING 0]
set hold_padding_args [expr {$hold_padding ? {} : [tool_args repair_timing_missed_only]}]

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.25 M3 0.15 M4-M7 0.10}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
