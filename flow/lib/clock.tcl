proc clock_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# a buffer on the site grid at {x y} microns, in the orientation of its row
proc clock_buffer {name master point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $point x y
  set x [expr {[clock_dbu $x] / $site_width * $site_width}]
  set row [expr {[clock_dbu $y] / $row_height}]
  $inst setLocation $x [expr {$row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes its driver's name with a suffix, since a netlist reader refuses an
# instance and a net of the same name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# A chain of buffers from the net source through the given points; returns the last net.
proc clock_wire {name source master points} {
  set net $source
  set index 0
  foreach point $points {
    set buffer [clock_buffer ${name}_$index $master $point]
    [$buffer findITerm A] connect $net
    set net [clock_net ${name}_$index]
    [$buffer findITerm Y] connect $net
    incr index
  }
  return $net
}

proc clock_pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Mean latency of the rising edge at the edge-triggered registers of each group, at one
# corner, midway between early and late. groups maps a name to a list of instances.
proc clock_group_latency {groups corner} {
  set means {}
  dict for {name insts} $groups {
    set sum 0.0
    set count 0
    foreach inst $insts {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match SDF* [$master getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/CLK]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set means $name [expr {$sum / $count}]
    }
  }
  return $means
}

# mean latency of the rising edge at the given pins, at one corner
proc clock_pin_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no clock arrival at $name"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The insertion delay that a block's timing view gives behind one clock pin for a rising
# edge of the given slew, midway between its early and late tables, in the view's units.
proc liberty_insertion_delay {file pin slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set block [string range $text $start [string first "\n    pin" $text [expr {$start + 1}]]]
  set delays {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $block -> template values]} {
      error "$file gives no $side insertion delay at pin $pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend delays [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set delay [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Delay buffers ahead of a pin, placed beside it, so that they are the first cells of its branch.
proc clock_delay {pin master count prefix} {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set buffer [clock_buffer ${prefix}_$index $master $point]
    $pin disconnect
    [$buffer findITerm A] connect $net
    set net [clock_net ${prefix}_$index]
    [$buffer findITerm Y] connect $net
    $pin connect $net
  }
}


# the buffers in line behind an input port, each the only load of the net before it
proc port_buffers {port} {
  set buffers {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $buffers
}
