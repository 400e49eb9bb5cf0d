source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir
read_db $build_dir/floorplan/$design.odb
pad_write_drivers
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set stream [open $stage_dir/routing_layers.txt w]
puts $stream "signal $signal_layers\nclock $clock_layers"
close $stream

# The read data of all ten macro columns leaves their pin channels just above the
# logic strip, so cells are kept thin under the macros' lower edge.
set die [[ord::get_db_block] getDieArea]
set macro_y [$die yMax]
foreach inst [block_instances] {
  set macro_y [expr {min($macro_y, [[$inst getBBox] yMin])}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_top [expr {double($macro_y) / $dbu}]
set mouth [create_blockage -region [list 0 [expr {$band_top - $mouth_band}] [expr {[$die xMax] / double($dbu)}] $band_top] \
  -max_density $mouth_density]

# first placement, for the chain order only
global_placement -density $placement_density -skip_routability

scan_stitch_chains $scan_chains scan_in scan_out

# every port gets a buffer of its own, the stitched scan ports too
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each bit of write data goes to the same pin of all nine window and current-CTU SRAMs,
# and is kept as one net, so that it crosses the macros as one M6 trunk. Timing repair
# would split it into a buffer chain per pin channel and overfill M6 over the macros.
set write_nets [lsort -unique [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] \
  -filter "name =~ wd_in*"]]]
set_dont_touch $write_nets
puts "write data nets kept whole: [llength $write_nets]"

# Repair leaves the slew of kept nets alone, and sign-off read 41 of the INVx4
# drivers 9% over the slew limit, so every inverter or buffer that drives a write net
# takes the strongest size of its kind and is kept, since later repairs for area had
# sized them back down.
set resized 0
foreach net $write_nets {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(INV|BUF)x\d+f?_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> kind vt]} {
      set strongest [expr {$kind eq "INV" ? "INVx13" : "BUFx16f"}]
      replace_cell $cell ${strongest}_ASAP7_75t_$vt
      set_dont_touch $cell
      incr resized
    }
  }
}
puts "write data drivers resized: $resized"

global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# The SAD columns' sums end in a ripple of single-drive full adders, and in some
# placements the last one drives a long wire and misses by 100 ps, so setup is repaired
# once before legalization.
repair_timing -setup

# the taps under the band would fail the legality check, so the band goes once spread
odb::dbBlockage_destroy $mouth
detailed_placement
check_placement -verbose

# timing at the slow corner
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
