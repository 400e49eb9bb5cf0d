set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/cts
file mkdir $stage_dir
read_db $build_dir/place/$design.odb
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_source [$clock_port getNet]
set sinks [$clock_source getITerms]

# spine and taps
# Column k's tap stands at the clock pins of its two partitions, which share an x because
# the lower row is mirrored about the x axis.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set strip_edge [[$block getDieArea] xMax]
set tap_x {}
foreach inst [block_instances] {
  regexp {u_part(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set strip_edge [expr {min($strip_edge, [$box xMin] / double($dbu))}]
  if {$index % 2 == 0} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    dict set tap_x [expr {$index / 2}] [clock_pin_x [$inst findITerm clk]]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set tap_x [lmap column [lsort -integer [dict keys $tap_x]] {dict get $tap_x $column}]
set strip_x [expr {[lindex $tap_x 0] / 5.0}]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2.0 / $dbu}]
puts [format "spine at y %.2f um, taps at x %s um" $spine_y [join [lmap x $tap_x {format %.2f $x}] " "]]

# repeater points from one x to another along the spine
proc spine_points {from to} {
  global spine_y trunk_repeater_pitch
  set steps [expr {max(1, int(ceil(abs($to - $from) / $trunk_repeater_pitch)))}]
  set points {}
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$from + ($to - $from) * $step / $steps}] $spine_y]
  }
  return $points
}

# trunk
# The feed runs from the clock port into the spine and east to the trunk root, midway
# between the outer taps. Two balanced trees of equal wires leave the root, one to the
# partitions' clock pins and one to the taps of the top's own registers, so that every
# column gets the clock at the same time at every corner. The register tree starts
# behind a chain of delay cells, sized below, which holds back all the top's registers
# by the partitions' insertion delay in one place that every column shares. Delay in
# each column's own tree would count in full against the derates on every path between
# columns. The strip's tap hangs on the west branch beside the first two columns.
set root_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2.0}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
set feed [clock_wire clock_feed $clock_source $trunk_buffer \
  [concat [list [list 1.0 $port_y] [list $strip_x $spine_y]] [spine_points $strip_x $root_x]]]

proc spine_tree {name source} {
  global root_x west_x east_x tap_x trunk_buffer
  set west [clock_wire ${name}_west $source $trunk_buffer [spine_points $root_x $west_x]]
  set east [clock_wire ${name}_east $source $trunk_buffer [spine_points $root_x $east_x]]
  set taps {}
  foreach x $tap_x column {0 1 2 3} {
    set branch [expr {$column < 2 ? $west : $east}]
    set from [expr {$column < 2 ? $west_x : $east_x}]
    lappend taps [clock_wire ${name}_tap$column $branch $trunk_buffer [spine_points $from $x]]
  }
  return [list $west $taps]
}

lassign [spine_tree clock_part $feed] part_west part_nets
set register_root [clock_wire clock_register $feed $trunk_buffer [list [list $root_x $spine_y]]]
lassign [spine_tree clock_register $register_root] register_west tap_nets
set strip_leg [clock_wire clock_strip $register_west $trunk_buffer [spine_points $west_x $strip_x]]
set strip_tap [clock_buffer clock_tap_strip $trunk_buffer [list $strip_x $spine_y]]
[$strip_tap findITerm A] connect $strip_leg
set strip_net [clock_net clock_tap_strip]
[$strip_tap findITerm Y] connect $strip_net

# sinks to taps
# The partitions' clock pins join their column's tap of the partition tree, and so do
# the lockup latches ahead of each partition's chains. On the register tree a latch opened
# the partitions' insertion delay after their pins, and the slower falling edge of the
# trunk took about 150 ps more, which left the half cycle into the partition 4 ps short
# at global route. On the partition's tap it opens half a cycle after the partition's
# pin, and the scan input or partition that feeds it changes later than it closes. The
# latches behind u_part7 feed the top's own flops and join the register tree with them.
# Every other clock pin west of the first column joins the strip's tap, and every other
# pin the column tap nearest along the spine. Clock gates take the strip's leg ahead of
# its tap, since their own trees would else come out later than every register.
# The request stages take the tap of the column whose fence they stand in, and each spine
# slice the column tap nearest its flops' mean x, those west of the strip's edge too, so
# that no slice spans two taps.
# The flops of one other module no wider than a tap pitch share the column tap nearest their
# mean x. On the nearest tap of each pin, a result slice hung on two taps 71 ps apart at
# FF, and its valid-to-data paths held 0.3 ps short in flat timing.
proc sink_module {inst} {
  set name [$inst getName]
  set end [string last . $name]
  if {$end < 0} {
    return $name
  }
  return [string range $name 0 [expr {$end - 1}]]
}

set module_xs {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set x [clock_pin_x $iterm]
  if {$x >= $strip_edge && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend module_xs [sink_module $inst] $x
  }
}
set slice_xs {}
foreach iterm $sinks {
  set slice [spine_slice [[$iterm getInst] getName]]
  if {$slice ne ""} {
    dict lappend slice_xs $slice [clock_pin_x $iterm]
  }
}
set slice_tap {}
dict for {slice xs} $slice_xs {
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set best_distance {}
  foreach column {0 1 2 3} {
    set distance [expr {abs($mean - [lindex $tap_x $column])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      dict set slice_tap $slice $column
    }
  }
  puts [format "slice %s: %d flops over %.1f um, mean %.1f um, column tap %d" $slice [llength $xs] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] $mean [dict get $slice_tap $slice]]
}

set module_tap {}
set tap_pitch [expr {[lindex $tap_x 1] - [lindex $tap_x 0]}]
dict for {module xs} $module_xs {
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $tap_pitch} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set best_distance {}
  foreach column {0 1 2 3} {
    set distance [expr {abs($mean - [lindex $tap_x $column])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      dict set module_tap $module $column
    }
  }
}

set groups {}
set gate_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set x [clock_pin_x $iterm]
  set tap strip
  set net $strip_net
  if {[[$inst getMaster] isBlock]} {
    regexp {u_part(\d+)$} [$inst getName] -> index
    set tap part
    set net [lindex $part_nets [expr {$index / 2}]]
  } elseif {[regexp {^u_scan_lockup_part(\d+)\.} [$inst getName] -> index]} {
    set tap part
    set net [lindex $part_nets [expr {$index / 2}]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set tap [$inst getName]
    set net $strip_leg
    set gated [[$inst findITerm GCLK] getNet]
    lappend gate_nets $gated
    foreach gated_iterm [$gated getITerms] {
      if {[$gated_iterm isInputSignal]} {
        dict lappend groups $tap [$gated_iterm getInst]
      }
    }
  } elseif {[request_stage [$inst getName]] ne ""} {
    set tap [lindex [request_stage [$inst getName]] 0]
    set net [lindex $tap_nets $tap]
  } elseif {[spine_slice [$inst getName]] ne ""} {
    set tap [dict get $slice_tap [spine_slice [$inst getName]]]
    set net [lindex $tap_nets $tap]
  } elseif {$x >= $strip_edge && [dict exists $module_tap [sink_module $inst]]} {
    set tap [dict get $module_tap [sink_module $inst]]
    set net [lindex $tap_nets $tap]
  } elseif {$x >= $strip_edge} {
    set best_distance {}
    foreach column {0 1 2 3} {
      set distance [expr {abs($x - [lindex $tap_x $column])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set tap $column
        set net [lindex $tap_nets $column]
      }
    }
  }
  $iterm disconnect
  $iterm connect $net
  if {$tap ne "part" && ![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups $tap $inst
  }
}
dict for {tap insts} $groups {
  puts "tap $tap: [llength $insts] clock pins"
}
foreach net $part_nets column {0 1 2 3} {
  set xs [lmap iterm [$net getITerms] {clock_pin_x $iterm}]
  puts [format "partition tap %d: %d clock pins over %.1f um" $column [llength $xs] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
}

# trees under the taps
clock_tree_synthesis -clk_nets [lmap net [concat $strip_net $tap_nets $gate_nets] {$net getName}] \
  -buf_list $clock_buffers -root_buf $clock_root {*}[tool_args clock_tree_synthesis]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance of the taps
# The trees of the four columns come out alike, but the strip's tree has no partition to
# wait for and the gated trees start behind their gates, so each early branch gets delay
# cells ahead of its first cell until its registers meet the latest group's mean.
# A gated group that comes out later than the taps cannot be mended here and is left.
proc tap_driver_pin {group} {
  set block [ord::get_db_block]
  if {$group eq "strip"} {
    return [[$block findInst clock_tap_strip] findITerm A]
  }
  set gate [$block findInst $group]
  if {$gate ne "NULL"} {
    return [$gate findITerm CLK]
  }
  return [[$block findInst clock_register_tap${group}_0] findITerm A]
}

set delay_step 18.0
foreach phase {taps gates} {
  for {set round 0} {$round < 3} {incr round} {
    set means [clock_group_latency $groups SS]
    puts "balance $phase round $round: [join [lmap {group mean} $means {format %s=%.1f $group $mean}] { }]"
    set latest {}
    dict for {group mean} $means {
      if {[$block findInst $group] eq "NULL" && ($latest eq "" || $mean > $latest)} {
        set latest $mean
      }
    }
    set added 0
    dict for {group mean} $means {
      set is_gate [expr {[$block findInst $group] ne "NULL"}]
      set count [expr {int(($latest - $mean) / $delay_step)}]
      if {($phase eq "gates") == $is_gate && $latest - $mean > $balance_tolerance && $count > 0} {
        clock_delay [tap_driver_pin $group] $delay_buffer $count clock_delay_[string map {. _} $group]_${phase}_$round
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# partitions against the registers
# The partitions' registers are clocked their insertion delay after their clock pins, so
# the register tree as a whole is held back until its mean arrival is that much after the
# partitions' pins, or the partition tree is held back where the registers are later.
set part_pins [lmap inst [block_instances] {$inst findITerm clk}]
set insertion [liberty_insertion_delay [lindex [dict get $part_libs SS] 0] clk $partition_clock_slew]
for {set round 0} {$round < 3} {incr round} {
  set registers [tcl::mathop::+ {*}[dict values [clock_group_latency $groups SS]]]
  set registers [expr {$registers / [dict size $groups]}]
  set pins [clock_pin_latency $part_pins SS]
  set gap [expr {$registers - $pins - $insertion}]
  puts [format "partitions round %d: pins %.1f, insertion %.1f, registers %.1f" $round $pins $insertion $registers]
  set count [expr {int(abs($gap) / $delay_step)}]
  if {abs($gap) <= $balance_tolerance || $count == 0} {
    break
  }
  if {$gap < 0} {
    clock_delay [[$block findInst clock_register_0] findITerm A] $delay_buffer $count clock_delay_registers_$round
  } else {
    foreach side {west east} {
      clock_delay [[$block findInst clock_part_${side}_0] findITerm A] $delay_buffer $count clock_delay_part_${side}_$round
    }
  }
  estimate_parasitics -placement
}
set means [clock_group_latency $groups SS]
puts [format "balanced: %s, partition pins %.1f" [join [lmap {group mean} $means {format %s=%.1f $group $mean}] { }] \
  [clock_pin_latency $part_pins SS]]
detailed_placement

# The port budgets count from the mean arrival at the registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
set ::port_hold_guard $input_hold_guard
set ::register_output_hold_guard $register_output_hold_guard
set ::port_setup_guard $input_setup_guard
set ::rate_control_setup_guard $rate_control_setup_guard
set ::port_output_hold_guard $output_hold_guard
read_constraints $sdc_file $stage_dir/constraints_tree.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -digits 1 > $stage_dir/latency.rpt

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_padding_args
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_corner_slack $corners
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_clock_skew -digits 1 >> $stage_dir/skew.rpt
report_design_area

save_stage $stage_dir $design
