set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $build_dir/cts/$design.odb
pad_write_drivers
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# keep-out along the pin edge
# M6 is kept 0.2 um clear of the pin edge, because the top enters the 84 nm deep M5
# pins by vias from M6 tracks about 57 nm inside it. The keep-out stays in the
# database, and the view script leaves it out of the abstract.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] \
  [$die xMax] [expr {[$die yMin] + round(0.2 * $dbu)}]

# global route
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -guide_file $stage_dir/$design.guide -congestion_report_file $stage_dir/congestion.rpt \
  -allow_congestion -verbose
report_overflow $stage_dir/congestion.rpt $stage_dir/overflow.txt

# repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $stage_dir/$design.guide \
  -congestion_report_file $stage_dir/congestion_repaired.rpt -allow_congestion
report_overflow $stage_dir/congestion_repaired.rpt $stage_dir/overflow_repaired.txt

estimate_parasitics -global_routing
report_corner_slack $corners

# antennas and detailed route
repair_antennas -iterations 5
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]
run_hook post_route
check_antennas -report_file $stage_dir/antenna.rpt

# fill
filler_placement $filler_cells
check_placement -verbose

save_stage $stage_dir $design
