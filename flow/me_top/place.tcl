source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir
read_db $build_dir/floorplan/$design.odb
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set stream [open $stage_dir/routing_layers.txt w]
puts $stream "signal $signal_layers\nclock $clock_layers"
close $stream

# The spine is the only horizontal way between the columns, so its cells are kept thin.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set first_column [$die xMax]
foreach inst [block_instances] {
  set box [$inst getBBox]
  set first_column [expr {min($first_column, [$box xMin])}]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine [create_blockage -region [list [expr {$first_column / double($dbu)}] \
  [expr {$spine_bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$spine_top / double($dbu)}]] \
  -max_density $spine_density]

# first placement, for the chain order only
global_placement -density $placement_density -skip_routability

# chain n of each partition follows the top's own share of chain n, in partition order
set parts {}
foreach inst [block_instances] {
  regexp {u_part(\d+)$} [$inst getName] -> index
  lappend parts [list $index $inst]
}
set parts [lmap entry [lsort -integer -index 0 $parts] {lindex $entry 1}]
scan_stitch_chains $scan_chains scan_in scan_out $parts $lockup_master
global_connect

global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design

# the taps under the spine would fail the legality check, so the blockage goes once spread
odb::dbBlockage_destroy $spine
detailed_placement
check_placement -verbose

# timing at the slow corner, the partitions by their placed model
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_constrained_endpoints $stage_dir/unconstrained.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/endpoints.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

# supplies
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage_dir $design
write_verilog $stage_dir/$design.v
