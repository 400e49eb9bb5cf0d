# tap groups of the top's clock tree on a built tree
# Each register belongs to the first tap found upstream of its clock pin: the strip's
# tap, a column tap of the register tree, a clock gate, or a column tap of the partition
# tree. The partitions are groups of their own, one a column, whose registers are clocked
# the view's insertion delay after their pins.
proc balance_tap_of {inst} {
  set name [$inst getName]
  if {$name eq "clock_tap_strip"} {
    return strip
  }
  if {[regexp {^clock_register_tap(\d)_0$} $name -> column]} {
    return column$column
  }
  if {[regexp {^clock_part_tap(\d)_0$} $name -> column]} {
    return lockup$column
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return $name
  }
  return {}
}

proc balance_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set tap {}
    for {set depth 0} {$depth < 40 && $tap eq ""} {incr depth} {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set tap [balance_tap_of [$driver getInst]]
      set pin [[$driver getInst] findITerm A]
      if {$pin eq "NULL"} {
        set pin [[$driver getInst] findITerm CLK]
      }
      if {$pin eq "NULL"} {
        break
      }
    }
    if {$tap eq ""} {
      error "no tap found upstream of [$inst getName]"
    }
    dict lappend groups $tap $inst
  }
  return $groups
}

# the pin ahead of which a group's delay cells go
proc balance_driver_pin {group} {
  set block [ord::get_db_block]
  switch -regexp -matchvar match -- $group {
    {^strip$} {
      return [[$block findInst clock_tap_strip] findITerm A]
    }
    {^column(\d)$} {
      return [[$block findInst clock_register_tap[lindex $match 1]_0] findITerm A]
    }
    {^part(\d)$} {
      return [[$block findInst clock_part_tap[lindex $match 1]_0] findITerm A]
    }
    default {
      return [[$block findInst $group] findITerm CLK]
    }
  }
}

# Mean arrival of each group at each corner, and the mean over every register of the
# hierarchy, which the port budgets count from in flat timing. Returns a dict of
# corner -> {reference value, group -> mean}.
proc balance_measure {groups corners part_means part_registers} {
  set block [ord::get_db_block]
  set result {}
  foreach corner $corners {
    set means [clock_group_latency $groups $corner]
    set insertion [dict get $part_means $corner]
    set sum 0.0
    set count 0
    dict for {group mean} $means {
      if {[string match lockup* $group]} {
        continue
      }
      set registers [llength [dict get $groups $group]]
      set sum [expr {$sum + $mean * $registers}]
      incr count $registers
    }
    for {set column 0} {$column < 4} {incr column} {
      set pins [list [[$block findInst u_part[expr {2 * $column}]] findITerm clk] \
        [[$block findInst u_part[expr {2 * $column + 1}]] findITerm clk]]
      set mean [expr {[clock_pin_latency $pins $corner] + $insertion}]
      dict set means part$column $mean
      set sum [expr {$sum + $mean * 2 * $part_registers}]
      incr count [expr {2 * $part_registers}]
    }
    dict set result $corner reference [expr {$sum / $count}]
    dict set result $corner means $means
  }
  return $result
}

proc balance_report {measured corners} {
  set first [lindex $corners 0]
  foreach group [lsort [dict keys [dict get $measured $first means]]] {
    set line [format "  %-40s" $group]
    foreach corner $corners {
      set mean [dict get $measured $corner means $group]
      append line [format "  %s %.1f (%+.1f)" $corner $mean [expr {$mean - [dict get $measured $corner reference]}]]
    }
    puts $line
  }
  puts [join [lmap corner $corners {format "  reference %s %.1f" $corner [dict get $measured $corner reference]}] ""]
}

# arrival at a pin at one corner, midway between early and late
proc balance_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "[$inst getName] has no output"
}

# the delay cells of the chain ahead of a pin, nearest first
proc balance_chain {pin} {
  set chain {}
  set upstream [[$pin getNet] getFirstOutput]
  while {$upstream ne "NULL" && [string match clock_* [[$upstream getInst] getName]]
      && [[[$upstream getInst] getMaster] getName] in $::balance_delay_masters} {
    lappend chain [$upstream getInst]
    set upstream [[[[$upstream getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

proc balance_remove_cell {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# The change at the group's driver output that one more cell of a kind ahead of its
# input, or another master of the driver itself, gives at each corner, tried and taken
# back. Delays scale alike between the corners for every cell, by 1.6 to 1.9 with their
# kind and Vt, so two kinds and the driver's Vt together move a group by different
# amounts at SS and FF.
proc balance_trials {group corners} {
  set block [ord::get_db_block]
  set pin [balance_driver_pin $group]
  set driver [$pin getInst]
  set output [balance_output $driver]
  set base {}
  foreach corner $corners {
    dict set base $corner [balance_arrival $output $corner]
  }
  set trials {}
  foreach master $::balance_delay_masters {
    clock_delay $pin $master 1 balance_trial
    foreach corner $corners {
      dict set trials add:$master $corner [expr {[balance_arrival $output $corner] - [dict get $base $corner]}]
    }
    balance_remove_cell [$block findInst balance_trial_0]
  }
  foreach {label buffer} [list swap $driver next [balance_next_buffer $driver]] {
    if {$buffer eq ""} {
      continue
    }
    set original [[$buffer getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $original -> kind vt]} {
      continue
    }
    set measured [balance_output [expr {$label eq "swap" ? $driver : $buffer}]]
    set start {}
    foreach corner $corners {
      dict set start $corner [balance_arrival $measured $corner]
    }
    foreach other {R L SL} {
      if {$other eq $vt} {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster ${kind}_ASAP7_75t_$other]
      foreach corner $corners {
        dict set trials $label:${kind}_ASAP7_75t_$other $corner \
          [expr {[balance_arrival $measured $corner] - [dict get $start $corner]}]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $original]
  }
  return $trials
}

# the first buffer of the tree behind a driver, where the driver has no other load
proc balance_next_buffer {driver} {
  set net [[$driver findITerm [lindex [split [balance_output $driver] /] end]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return {}
}

# Delay cells added ahead of each group's driver or taken out of its chain, and the
# driver's Vt, so that its mean lies nearest the reference at every corner. The trials
# see the new cells without their wires, so later rounds make one change a group at
# most, and only where it gains 2 ps. The lockup latches are not balanced, since they
# sit on the partitions' pins by design. Returns the number of changes.
proc balance_adjust {measured corners prefix {fine 0}} {
  set block [ord::get_db_block]
  set first [lindex $corners 0]
  set changed 0
  foreach group [dict keys [dict get $measured $first means]] {
    if {[string match lockup* $group]} {
      continue
    }
    set offsets {}
    foreach corner $corners {
      dict set offsets $corner [expr {[dict get $measured $corner means $group] - [dict get $measured $corner reference]}]
    }
    set pin [balance_driver_pin $group]
    set chain [balance_chain $pin]
    set trials [balance_trials $group $corners]
    set swaps [concat none [lsearch -all -inline -regexp [dict keys $trials] {^(swap|next):}]]
    set kinds [lsearch -all -inline -glob [dict keys $trials] add:*]
    lassign $kinds first_kind second_kind
    set removal {}
    foreach corner $corners {
      set total 0.0
      set steps [list 0.0]
      foreach cell $chain {
        set total [expr {$total + [balance_arrival [balance_output $cell] $corner] - [balance_arrival "[$cell getName]/A" $corner]}]
        lappend steps $total
      }
      dict set removal $corner $steps
    }
    set best {}
    foreach swap $swaps {
      for {set removed 0} {$removed <= [llength $chain]} {incr removed} {
        for {set first_count 0} {$first_count <= 3} {incr first_count} {
          for {set second_count 0} {$second_count <= 3} {incr second_count} {
            set error 0.0
            foreach corner $corners {
              set shift [expr {[dict get $offsets $corner] + $first_count * [dict get $trials $first_kind $corner]
                + $second_count * [dict get $trials $second_kind $corner]}]
              set shift [expr {$shift - [lindex [dict get $removal $corner] $removed]}]
              if {$swap ne "none"} {
                set shift [expr {$shift + [dict get $trials $swap $corner]}]
              }
              set error [expr {max($error, abs($shift))}]
            }
            set moves [expr {$removed + $first_count + $second_count + ($swap ne "none")}]
            if {$fine && $moves > 1} {
              continue
            }
            if {$best eq "" || $error < [lindex $best 0] - 0.5
                || ($error < [lindex $best 0] + 0.5 && $moves < [lindex $best 1])} {
              set best [list $error $moves $swap $removed $first_count $second_count]
            }
          }
        }
      }
    }
    lassign $best error moves swap removed first_count second_count
    set now [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $offsets $corner])}}]]
    if {$moves == 0 || ($fine && $error > $now - 2.0)} {
      continue
    }
    if {[regexp {^(swap|next):(\S+)$} $swap -> where master]} {
      set buffer [expr {$where eq "swap" ? [$pin getInst] : [balance_next_buffer [$pin getInst]]}]
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    foreach cell [lrange $chain 0 [expr {$removed - 1}]] {
      balance_remove_cell $cell
    }
    if {$first_count > 0} {
      clock_delay $pin [string range $first_kind 4 end] $first_count ${prefix}_a_[string map {. _} $group]
    }
    if {$second_count > 0} {
      clock_delay $pin [string range $second_kind 4 end] $second_count ${prefix}_b_[string map {. _} $group]
    }
    puts [format "balance %s: driver %s, %d cells out, %d %s and %d %s in, worst offset then %.1f ps" $group \
      $swap $removed $first_count [string range $first_kind 4 end] $second_count [string range $second_kind 4 end] $error]
    incr changed $moves
  }
  return $changed
}

# the partition's mean clock arrival at its registers behind its clock pin, at each corner,
# as its views stage wrote it
proc balance_part_means {views corners} {
  set means {}
  foreach corner $corners {
    set stream [open $views/me_part_$corner.clock_mean]
    lassign [string trim [read $stream]] name mean count
    close $stream
    if {$name ne $corner || ![string is double -strict $mean]} {
      error "$views/me_part_$corner.clock_mean gives no mean at $corner"
    }
    dict set means $corner $mean
  }
  return $means
}

# registers inside one partition, counted in its netlist view
proc balance_part_registers {netlist} {
  set stream [open $netlist]
  set count [regexp -all -line {^\s*(SDF|DFF)\w+\s} [read $stream]]
  close $stream
  if {$count == 0} {
    error "no registers counted in $netlist"
  }
  return $count
}

# ECO rounds on a routed database

proc balance_cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# what the router sees of each signal and clock net: its pins, with their cells and places
proc balance_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [balance_cell_state [$iterm getInst]]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that were placed before the round are locked while the new and resized ones are
# legalized, so that routed cells stay where they are.
proc balance_legalize {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
        && [dict get $start_cells $name] eq [balance_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# every net whose pins changed, moved or are new loses its wires; returns their count
proc balance_unroute {start_nets} {
  set count 0
  dict for {name pins} [balance_net_pins] {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc balance_extract {spef} {
  global platform_dir part_views
  open_extract $platform_dir [list $part_views/me_part.lef] $spef
}
