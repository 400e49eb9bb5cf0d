set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
# repair keeps the ports' guard bands, see setup.tcl
set ::port_hold_guard $input_hold_guard
set ::register_output_hold_guard $register_output_hold_guard
set ::port_setup_guard $input_setup_guard
set ::rate_control_setup_guard $rate_control_setup_guard
set ::port_output_hold_guard $output_hold_guard
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes no congestion report when nothing overflows.
proc route_overflow {report summary} {
  if {[file exists $report]} {
    report_overflow $report $summary
  } else {
    set stream [open $summary w]
    puts $stream "overflow 0 tracks in 0 gcells"
    close $stream
    puts "overflow 0 tracks in 0 gcells"
  }
}

# global route
# M2 keeps the usual reserve for the cells' pin access. The spine's two buses run on M4
# and M6, where no pin lies, and the slices' local wiring filled the last tracks there
# under a 25% reserve, so the upper layers keep less.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
global_route -guide_file $stage_dir/$design.guide -congestion_report_file $stage_dir/congestion.rpt \
  -allow_congestion -verbose
route_overflow $stage_dir/congestion.rpt $stage_dir/overflow.txt

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corner_slack $corners
# Slew and load are not repaired again here: on the routes the tool buffers some 3,800
# nets into and over the partitions for crosstalk, which no limit asks for, and the
# spine overflowed with them.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_padding_args
# Hold is repaired once more after the second setup repair, which in release 1.2 took
# the hold of a result slice's scan path at FF from +9.3 to -2.9 ps (run guard-1). This
# pass keeps setup where it stands, and aims higher, since detailed routing then took
# another 10 ps from that path against the global-route estimate.
if {$setup_after_hold} {
  repair_timing -setup
  repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_padding_args
}
detailed_placement
global_route -end_incremental -guide_file $stage_dir/$design.guide \
  -congestion_report_file $stage_dir/congestion_repaired.rpt -allow_congestion
route_overflow $stage_dir/congestion_repaired.rpt $stage_dir/overflow_repaired.txt
check_placement -verbose

# the scan inputs' buffers are free again once repair is over
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_in* [$port getName]]} {
    foreach inst [port_buffers $port] {
      $inst setDoNotTouch 0
    }
  }
}

estimate_parasitics -global_routing
report_corner_slack $corners
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt

# antennas
repair_antennas -iterations 5
check_antennas -report_file $stage_dir/antenna.rpt

save_stage $stage_dir $design
