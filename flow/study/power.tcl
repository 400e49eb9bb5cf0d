set corners TT
source [file join [file dirname [info script]] .. me_part setup.tcl]

set database [flow_setting STUDY_DB $build_dir/cts/$design.odb]
set activity_file [flow_setting STUDY_ACTIVITY ""]
set activity_scope [flow_setting STUDY_SCOPE me_part_tb/dut]
set spef_file [flow_setting STUDY_SPEF ""]
set out_dir [flow_setting STUDY_OUT $build_dir/study]
file mkdir $out_dir

# design and constraints
read_db $database
set ::clock_tree_built 1
read_constraints $sdc_file $out_dir/constraints.log
set_propagated_clock [all_clocks]

# parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# activity
# The netlist is flat, so read_saif finds only the ports and the cells that the simulator
# writes as scopes of their own. Every other pin is given the toggles of its net, read here.
if {$activity_file eq ""} {
  error "no activity file, set STUDY_ACTIVITY"
}
read_saif -scope $activity_scope $activity_file

set net_scope [concat SAIFILE [split $activity_scope /] NET]
set path {}
set net_activity [dict create]
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path $name
  } elseif {[regexp {^\((\w+)$} $line -> keyword]} {
    lappend path $keyword
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
    set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
    set duration $value
  } elseif {$path eq $net_scope && [regexp {^\((\S+) .*\(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
    dict set net_activity [string map {\\ {}} $name] \
      [list [expr {$toggles / ($duration * $timescale)}] [expr {double($high) / $duration}]]
  }
}
close $stream

# densities are per ns, and the cell libraries count time in ps
set_cmd_units -time ns
set nets_read 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $net_activity $name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    lassign [dict get $net_activity $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr nets_read
  }
}
puts "activity of $nets_read nets of [dict size $net_activity] in the file"

report_power -digits 4 > $out_dir/power.rpt

# power and group of every cell, grouped as report_power groups them
# The SRAM models hold little of an array's own power, so each macro also carries the budget
# (mW) that the IR-drop analysis takes for it. Sign-off adds the same to its macro power.
set sram_budget {fakeram_256x128 6.0 fakeram_256x64 4.0 fakeram7_256x32 2.0}
set budget_total 0.0
set scene [sta::cmd_scene]
set annotated 0
set unannotated {}
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set group clock
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![sta::is_clock $pin]} {
      set group [expr {[get_property $cell is_sequential] ? "sequential" : "combinational"}]
    }
    if {[$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] in {saif user clock}} {
      incr annotated
    } else {
      lappend unannotated [get_full_name $pin]
    }
  }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set group macro
  }
  set group_of($name) $group
  set cell_of($name) [get_property $inst ref_name]
  set power_of($name) [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
  if {[dict exists $sram_budget $cell_of($name)]} {
    set budget [dict get $sram_budget $cell_of($name)]
    set power_of($name) [expr {$power_of($name) + $budget}]
    set budget_total [expr {$budget_total + $budget}]
  }
}

set stream [open $out_dir/unannotated.txt w]
puts $stream [join $unannotated \n]
close $stream
puts "activity read for $annotated output pins, [llength $unannotated] propagated"
if {$annotated < 0.95 * ($annotated + [llength $unannotated])} {
  error "activity read for fewer than 95% of the output pins, see $out_dir/unannotated.txt"
}

# unit of every cell
# Synthesis names flops, clock gates and macros by hierarchy but logic cells by number alone
# (_123_), so a numbered cell takes the unit of the nearest named cell that it feeds, or else of
# the nearest that feeds it. Traces pass through layout buffers, which stay under other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set named {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists group_of($name)]} {
    continue
  }
  set inst_of($name) $inst
  set master [$inst getMaster]
  set area_of($name) [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$group_of($name) eq "macro"} {
    set area_of($name) 0.0
  }
  set parts [split $name .]
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {$unit eq "u_search_core"} {
      set unit [join [lrange $parts 0 1] .]
    }
    regsub {\[\d+\]$} $unit {} unit_of($name)
    lappend named $inst
  } elseif {$group_of($name) eq "clock"} {
    set unit_of($name) "clock tree"
  } elseif {$group_of($name) eq "combinational"} {
    set trace($name) ""
  } else {
    set unit_of($name) other
  }
}

proc trace_units {frontier direction} {
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set unit $::trace_unit([string map {\\ {}} [$inst getName]])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set neighbours {}
        if {$direction eq "back" && [$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            lappend neighbours [$driver getInst]
          }
        } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend neighbours [$load getInst]
            }
          }
        }
        foreach other $neighbours {
          set other_name [string map {\\ {}} [$other getName]]
          if {[info exists ::trace($other_name)] && $::trace($other_name) eq ""} {
            set ::trace($other_name) $unit
            set ::trace_unit($other_name) $unit
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
}

foreach inst $named {
  set name [string map {\\ {}} [$inst getName]]
  set trace_unit($name) $unit_of($name)
}
trace_units $named back
set fed 0
foreach name [array names trace] {
  if {[regexp {^_\d+_$} $name] && $trace($name) ne ""} {
    incr fed
  }
}
set reached {}
foreach name [array names trace_unit] {
  lappend reached $inst_of($name)
}
trace_units $reached forward

set traced 0
foreach name [array names trace] {
  if {[regexp {^_\d+_$} $name] && $trace($name) ne ""} {
    set unit_of($name) $trace($name)
    incr traced
  } else {
    set unit_of($name) other
  }
}
puts "$traced numbered cells given a unit by connection, [expr {$traced - $fed}] of them by their inputs"

# table by unit, power in mW
set columns {sequential combinational clock macro}
foreach name [array names group_of] {
  set unit $unit_of($name)
  if {![info exists cells($unit)]} {
    foreach key {cells flops gates area} {
      set ${key}($unit) 0
    }
    foreach group $columns {
      set power($unit,$group) 0.0
    }
  }
  incr cells($unit)
  if {[string match SDF* $cell_of($name)] || [string match DFF* $cell_of($name)]} {
    incr flops($unit)
  }
  if {[string match ICG* $cell_of($name)]} {
    incr gates($unit)
  }
  set area($unit) [expr {$area($unit) + $area_of($name)}]
  set power($unit,$group_of($name)) [expr {$power($unit,$group_of($name)) + $power_of($name)}]
}

set stream [open $out_dir/instances.tsv w]
puts $stream [join {instance cell unit group area_um2 power_mw} \t]
foreach name [lsort [array names group_of]] {
  puts $stream [join [list $name $cell_of($name) $unit_of($name) $group_of($name) $area_of($name) \
    [format %.4e $power_of($name)]] \t]
}
close $stream

set units [lsort [array names cells]]
foreach row {"clock tree" other} {
  if {[set index [lsearch -exact $units $row]] >= 0} {
    set units [lreplace $units $index $index]
    lappend units $row
  }
}

proc table_row {label values} {
  set row [list $label {*}[lrange $values 0 2]]
  foreach value [lrange $values 3 end] {
    lappend row [format %.3f $value]
  }
  return [join $row \t]
}

set stream [open $out_dir/power.tsv w]
puts $stream [join {unit cells flops clock_gates area_um2 sequential_mw combinational_mw clock_mw macro_mw \
  total_mw logic_mw} \t]
set sums [lrepeat 10 0]
foreach unit $units {
  set values [list $cells($unit) $flops($unit) $gates($unit) $area($unit)]
  foreach group $columns {
    lappend values $power($unit,$group)
  }
  set total [tcl::mathop::+ {*}[lrange $values 4 7]]
  lappend values $total [expr {$total - $power($unit,macro)}]
  puts $stream [table_row $unit $values]
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
puts $stream [table_row total $sums]
close $stream

# each group must add up to the design's own figure
# design_power lists total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total
set design_power [sta::design_power $scene]
set index 4
foreach group [concat $columns total] {
  set reported [expr {1e3 * [lindex $design_power [expr {$group eq "total" ? 3 : 4 * [lsearch $columns $group] + 7}]]}]
  if {$group in {macro total}} {
    set reported [expr {$reported + $budget_total}]
  }
  set summed [lindex $sums $index]
  puts [format "%s power %.3f mW, table %.3f mW" $group $reported $summed]
  if {abs($reported - $summed) > 1e-3 * max($reported, 1e-3)} {
    error "the table's $group power differs from the design's"
  }
  incr index
}
