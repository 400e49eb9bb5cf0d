# Each corner's timing view is written in a session of its own, since with several
# corners loaded every view takes the slow corner's clock-to-output.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/views
file mkdir $stage_dir
read_db $build_dir/final/$design.odb

# Everything below M7 is closed over the partition, so the top crosses it on M7 only.
# The layout tool can keep the real shapes along the edge, so that the top reaches the
# pins, which a fully closed layer would cover.
if {$corners eq "SS"} {
  # The abstract writer would close the pins under the routing keep-outs, so they are
  # removed first. Nothing here is saved.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set abstract_args [tool_args write_abstract_lef]
  if {$abstract_args eq ""} {
    set abstract_args -bloat_occupied_layers
  }
  write_abstract_lef {*}$abstract_args $stage_dir/$design.lef
}

# views carry no driving cell, since its delay would count in every arc
set ::views_without_driver 1
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints_$corners.log
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corners -cell_name $design $stage_dir/${design}_$corners.lib

# mean clock arrival at the registers behind the clock pin, for the top's tap balance
# The view's insertion delay spans the earliest to the latest register, and its middle lay
# 6 ps from the registers' mean at SS (run top-4). The pin takes the 25 ps slew that the
# top's tree gives it, as in flat timing of the hierarchy.
set_input_transition 25 [get_ports clk]
with_output_to_variable text [list report_arrival [get_ports clk]]
regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
set port [expr {($early + $late) / 2}]
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    set sum [expr {$sum + ($early + $late) / 2 - $port}]
    incr count
  }
}
set stream [open $stage_dir/${design}_$corners.clock_mean w]
puts $stream [format "%s %.3f %d" $corners [expr {$sum / $count}] $count]
close $stream
