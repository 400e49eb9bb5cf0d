set corners {SS FF}
set level $::env(ECO_LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]

set start_db [flow_setting ECO_START $project_dir/build/$design/final/$design.odb]
set kit_dir [flow_setting KIT_UPDATE $project_dir/build/kit_update]
set stage_dir $build_dir/final
file mkdir $stage_dir

proc read_lines {path} {
  set stream [open $path]
  set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
  if {[llength $lines] == 0} {
    error "$path is empty"
  }
  return $lines
}

# x1 flops, latches and clock gates take their x2 of the same Vt, one site wider. SLVT
# inverted and-or cells take the same cell in LVT, which has the same footprint.
proc allowed_twin {master_name} {
  if {[regexp {^((?:DFF|SDF|DHL|DLL|ICG)\w*)x1_ASAP7_75t_(R|L|SL)$} $master_name -> family vt]} {
    return ${family}x2_ASAP7_75t_$vt
  }
  if {[regexp {^(\w+)_ASAP7_75t_SL$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  error "$master_name has no allowed twin"
}

proc banned_class {master_name} {
  foreach {pattern class} {^SDF scan_flop ^DFF flop ^DHL latch ^DLL latch ^ICG clock_gate} {
    if {[regexp $pattern $master_name]} {
      return $class
    }
  }
  return slvt_inverted_and_or
}

proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# what the router sees of a net: every pin with its cell and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_state $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Every cell that the ECO has not changed is locked, so that legalization moves only
# the changed ones.
proc legalize_changed {block unchanged} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unchanged [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc standard_cell_area {block} {
  set area 0.0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

proc free_core_area {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    set area [expr {$area - double([$box getDX]) * [$box getDY] / $units / $units}]
  }
  return $area
}

proc worst_slacks {corners} {
  set figures {}
  foreach corner $corners {
    lappend figures $corner [worst_corner_slack $corner max] [worst_corner_slack $corner min]
  }
  return $figures
}

# updated kit
set banned_masters [dict create]
foreach name [read_lines $kit_dir/banned.txt] {
  dict set banned_masters $name 1
}
set_dont_use [read_lines $kit_dir/dont_use.txt]

# The top's database holds the abstract of the partition that it was routed against. Its
# ECO must route against the partition's post-ECO abstract, which setup.tcl has read, so
# the top is read from its DEF instead, into a database that holds that abstract.
# A DEF holds no global connection rules: the floorplan's are set again.
if {$level eq "me_top"} {
  read_def [file rootname $start_db].def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
  read_db $start_db
}
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $kit_dir/layer_rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# the frozen database under the updated extraction rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/start.spef
read_spef $stage_dir/start.spef
set slack_before [worst_slacks $corners]
report_corner_slack $corners

remove_fillers
set area_before [standard_cell_area $block]
set free_area [free_core_area $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set start_cells [$inst getName] [cell_state $inst]
  }
}
set start_nets [dict create]
foreach net [signal_nets $block] {
  dict set start_nets [$net getName] [net_pins $net]
}

# Wires of the top on the partitions' layers at or inside their edges were routed against
# the first release's abstract, and the post-ECO abstract closes other places in its edge
# band, so every net with such a wire is routed again.
proc partition_edge_nets {block margin} {
  set units [$block getDbUnitsPerMicron]
  set pad [expr {round($margin * $units)}]
  set boxes {}
  set top_level 0
  foreach inst [block_instances] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
      [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
      }
    }
  }
  if {[llength $boxes] == 0 || $top_level == 0} {
    error "no partition with obstructions found in the top"
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set nets [dict create]
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    set near 0
    while {!$near && [$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}
set edge_nets [dict create]
if {$level eq "me_top"} {
  set edge_nets [partition_edge_nets $block 0.5]
  puts "nets at the partitions' edges [dict size $edge_nets]"
}

# swap every banned cell
global_route -start_incremental
set swapped [dict create]
set swap_counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned_masters $master_name]} {
    continue
  }
  set twin_name [allowed_twin $master_name]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [dict exists $banned_masters $twin_name]} {
    error "[$inst getName]: $master_name has no allowed twin ($twin_name)"
  }
  if {![$inst swapMaster $twin]} {
    error "[$inst getName]: $master_name could not be swapped for $twin_name"
  }
  dict set swapped [$inst getName] $master_name
  dict incr swap_counts [banned_class $master_name]
}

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

file delete $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
set unchanged [dict create]
dict for {name state} $start_cells {
  if {![dict exists $swapped $name]} {
    dict set unchanged $name 1
  }
}
legalize_changed $block $unchanged
global_route -end_incremental -guide_file $stage_dir/$design.guide \
  -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
route_overflow $stage_dir/congestion.rpt $stage_dir/overflow.txt

# Repair under the higher capacitance may add buffers and size the swapped cells. Every
# other cell is kept as it is, so that the frozen cells keep their masters and places.
estimate_parasitics -global_routing
set slack_swapped [worst_slacks $corners]
report_corner_slack $corners
dict for {name flag} $unchanged {
  [$block findInst $name] setDoNotTouch 1
}
global_route -start_incremental
# the top's inputs keep the flow's hold guard band while repair runs (see its setup.tcl)
if {[info exists input_hold_guard]} {
  set ::port_hold_guard $input_hold_guard
  if {[info exists eco_input_setup_guard]} {
    set ::port_setup_guard $eco_input_setup_guard
  }
  read_constraints $sdc_file $stage_dir/constraints_guard.log
  set_propagated_clock [all_clocks]
}
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# as in the top's global-route stage, setup repair runs again after hold (see its setup.tcl)
if {[info exists setup_after_hold] && $setup_after_hold} {
  repair_timing -setup
}
if {[info exists input_hold_guard]} {
  unset ::port_hold_guard
  unset -nocomplain ::port_setup_guard
  read_constraints $sdc_file $stage_dir/constraints_unguarded.log
  set_propagated_clock [all_clocks]
}
dict for {name flag} $unchanged {
  [$block findInst $name] setDoNotTouch 0
}

# Setup repair can shift a frozen neighbour to make room for a cell that it sized up.
# Such a cell goes back to its frozen place, and the sized cell is legalized instead.
set restored 0
dict for {name flag} $unchanged {
  set inst [$block findInst $name]
  lassign [dict get $start_cells $name] master_name x y orient
  if {[cell_state $inst] ne [dict get $start_cells $name]} {
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster [$db findMaster $master_name]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}
puts "frozen cells restored $restored"
legalize_changed $block $unchanged
global_route -end_incremental -guide_file $stage_dir/$design.guide \
  -congestion_report_file $stage_dir/congestion_repaired.rpt -allow_congestion
route_overflow $stage_dir/congestion_repaired.rpt $stage_dir/overflow_repaired.txt
estimate_parasitics -global_routing
report_corner_slack $corners

# reroute every net whose pins changed, moved or are new
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]
      && ![dict exists $edge_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets rerouted $rerouted"

# An ECO's detailed route can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The named nets lose their wires too and the route runs again,
# and with no name to go by every signal wire is destroyed and routed along its guides.
if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]} message]} {
  puts "detailed route stopped: $message"
  set named {}
  foreach {match pin} [regexp -all -inline {(\S+)/\S+} $message] {
    set inst [$block findInst $pin]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend named [$iterm getNet]
        }
      }
    }
  }
  if {[llength $named] == 0} {
    set named [signal_nets $block]
  }
  foreach net [lsort -unique $named] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]
}
check_antennas -report_file $stage_dir/antenna.rpt

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
save_stage $stage_dir $design

# extracted timing under the updated rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
set slack_after [worst_slacks $corners]
report_corner_slack $corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
write_verilog $stage_dir/$design.v

# the ECO's record: swaps, moves, reroutes, utilization and slack
set moved {}
set new_cells 0
set frozen_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr new_cells
  } else {
    if {[lrange [cell_state $inst] 1 end] ne [lrange [dict get $start_cells $name] 1 end]} {
      lappend moved $name
    }
    if {[dict exists $unchanged $name] && [cell_state $inst] ne [dict get $start_cells $name]} {
      incr frozen_changed
    }
  }
}
set area_after [standard_cell_area $block]
set record [open $stage_dir/eco.txt w]
foreach class {flop scan_flop latch clock_gate slvt_inverted_and_or} {
  puts $record "swapped $class [expr {[dict exists $swap_counts $class] ? [dict get $swap_counts $class] : 0}]"
}
puts $record "swapped total [dict size $swapped]"
puts $record "cells moved [llength $moved]"
puts $record "cells added $new_cells"
puts $record "unswapped cells changed $frozen_changed"
puts $record "nets rerouted $rerouted"
puts $record "nets rerouted at the partitions' edges [dict size $edge_nets]"
puts $record [format "utilization before %.2f after %.2f" [expr {100.0 * $area_before / $free_area}] \
  [expr {100.0 * $area_after / $free_area}]]
foreach {label figures} [list frozen $slack_before swapped $slack_swapped final $slack_after] {
  foreach {corner setup hold} $figures {
    puts $record [format "slack %s %s setup %.1f hold %.1f" $label $corner $setup $hold]
  }
}
close $record

# The frozen comparison may excuse only what the swaps changed: swapped cells that
# legalization moved, and swapped clock gates, whose cell the clock tree lists.
set except {}
foreach name $moved {
  if {[dict exists $swapped $name]} {
    lappend except $name
  }
}
dict for {name master_name} $swapped {
  if {[banned_class $master_name] eq "clock_gate" && $name ni $except} {
    lappend except $name
  }
}
set stream [open $stage_dir/frozen_except.toml w]
puts $stream {[frozen]}
puts $stream "except = \["
foreach name [lsort $except] {
  set plain [string map {\\ {} / .} $name]
  puts $stream "  \"[string map {\" \\\"} $plain]\","
}
puts $stream "\]"
close $stream
