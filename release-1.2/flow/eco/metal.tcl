set corners {SS FF}
set level $::env(ECO_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
source $flow_dir/lib/metal_eco.tcl

set start_db [flow_setting ECO_START $project_dir/build/$design/final/$design.odb]
set stage_dir $build_dir/final
file mkdir $stage_dir

proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# what the router sees of a net: every pin with its cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# the change, on spare cells and in wires only
global_route -start_incremental
eco_registers
eco_spares
set eco_touched [dict create]
set eco_taken {}
source $flow_dir/$level/metal_eco.tcl

# Every net whose pins changed loses its wires and is routed again. Nothing else is
# touched, and every cell keeps its master and place.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -guide_file $stage_dir/$design.guide
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]

# Hold is read again on extracted parasitics. Where the level asks for it, the thinnest
# ends take spare buffers, and the nets that this touched are routed once more.
if {[info exists eco_hold_margin]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/routed.spef
  read_spef $stage_dir/routed.spef
  set routed_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set routed_nets [$net getName] [eco_net_pins $net]
    }
  }
  global_route -start_incremental
  set buffered [eco_hold_buffers $eco_hold_margin $eco_hold_setup_room]
  puts "hold buffers from spares: $buffered"
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [eco_net_pins $net])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  global_route -end_incremental -guide_file $stage_dir/$design.guide
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]
}
check_antennas -report_file $stage_dir/antenna.rpt
global_connect
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the ECO changed cells: [lrange $changed 0 9]"
}
save_stage $stage_dir $design
write_verilog $stage_dir/$design.v

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_corner_slack $corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
# the paths through the ECO's cells
file delete $stage_dir/eco_paths.rpt
foreach {option object} $eco_report_paths {
  if {$option eq "-through"} {
    set objects [get_nets $object]
  } else {
    set objects [get_pins $object]
  }
  report_checks -path_delay min_max $option $objects -format full_clock_expanded -digits 1 >> $stage_dir/eco_paths.rpt
}

# the ECO's record
set record [open $stage_dir/eco.txt w]
puts $record "spares taken [llength $eco_taken]"
foreach entry $eco_taken {
  lassign $entry name master distance
  puts $record [format "  %s %s %.1f um from its load" $name $master $distance]
}
puts $record "nets rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $record "  $name"
}
puts $record "cells changed 0"
close $record
