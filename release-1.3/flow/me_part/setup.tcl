set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

set design me_part
set project_dir [file dirname $flow_dir]
set build_dir [flow_setting BUILD_DIR $project_dir/build/me_part]
set netlist [flow_setting NETLIST $build_dir/synth/me_part.v]
set sdc_file [flow_setting SDC $project_dir/constraints/me_part.func.sdc]
set platform_dir [flow_setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

set_thread_count 4

# views at the slow corner
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
read_platform_lefs $platform_dir $sram_masters
if {![info exists lef_only]} {
  if {![info exists corners]} {
    set corners SS
  }
  read_platform_libs $platform_dir $corners $sram_masters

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

# floorplan
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set target_utilization 0.55
# release 1.2's outline, logic column and spare clusters, kept so that the speed grade
# drops into the same place: width and height (um), column width (um), and the clusters
# asked for, which the grid rounds up to release 1.2's 90
set kept_outline {213.354 142.560}
set kept_column_width 31.104
set kept_spare_clusters 87
# the tree, hold buffers and repairs add 6.8% to the cell area after scan (the study's
# combined layout), so the outline is sized for 7%
set placement_growth 0.07
set aspect_ratio 1.5
set pin_channel 3.0
set row_halo 1.08
set column_after_pair 3
set pin_start 2.0
set pin_pitch_tracks 8

# spare cells, a share of the cell area after layout
set spare_share 0.02
set spare_min_flops 64

# scan
# The constraints leave the scan enable and chain inputs free in the flow, so that shift
# paths from the ports get hold repair and the views carry their arcs.
set scan_chains 8
set scan_exclude {}
set ::scan_enable_free 1

# placement
# The write data nets are kept whole, so only their drivers can be sized, and sign-off's
# extraction read two of them 10% over the slew limit that the estimate met.
set placement_density 0.72
set port_buffer BUFx2_ASAP7_75t_R
set slew_margin 15
set mouth_band 5.0
set mouth_density 50

# The 128 write-data drivers are the strongest inverters, each switching a net across all
# nine window and current-CTU SRAMs. Left to the placer they stood in clusters of 30 in the
# strip and at the column's north end, where release 1.3's first layout read 1.49% of
# static drop against the 1.0% share. Legalization keeps each 12 sites from its neighbours,
# which with the column's added VDD strap leaves 0.90% (run ir-2); with 6 it left 1.16%.
set write_driver_padding 12
proc pad_write_drivers {} {
  global write_driver_padding
  set masters {}
  foreach vt {R L SL} {
    lappend masters INVx13_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt
  }
  set_placement_padding -masters $masters -left $write_driver_padding -right $write_driver_padding
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 10

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
