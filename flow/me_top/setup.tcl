set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

set design me_top
set project_dir [file dirname $flow_dir]
set build_dir [flow_setting BUILD_DIR $project_dir/build/me_top]
set netlist [flow_setting NETLIST $build_dir/synth/me_top.v]
set sdc_file [flow_setting SDC $project_dir/constraints/me_top.func.sdc]
set platform_dir [flow_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set part_views [flow_setting PART_VIEWS $project_dir/build/me_part/abstract]

set_thread_count 4

# views at the slow corner, the partition by its abstract and timing model
read_platform_lefs $platform_dir {} [list $part_views/me_part.lef]
if {![info exists lef_only]} {
  read_platform_libs $platform_dir SS {} [list $part_views/me_part_ss.lib]

  # cells that repair may not add
  set_dont_use {DFFHQx4* DFFLQ* SDFL* DFF*x1_* SDF*x1_* DHLx1* DLLx1* ICGx1* DFFASRHQN*}
  set_dont_use {*AOI*_ASAP7_75t_SL *OAI*_ASAP7_75t_SL A2O1A1*_SL O2A1O1*_SL MAJI*_SL}

  # the platform's thin cells, which synthesis does not use either
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

# floorplan
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set strip_width 40.0
set column_channel 9.5
set spine_width 9.9

# scan
set scan_chains 8
set scan_exclude {*_sync.first_stage* *_sync.second_stage*}
set lockup_master DLLx2_ASAP7_75t_R

# placement
set placement_density 0.6
set port_density 0.3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
