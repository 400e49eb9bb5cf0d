source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# spine between the two rows of partitions, cut at the west edge of the first column, at
# the middle of each column's signal pins, where its slices tap the buses, and in the
# channels between columns
set lower_top [$die yMin]
set upper_bottom [$die yMax]
set columns {}
foreach inst [blocks $block] {
  set box [$inst getBBox]
  if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
    continue
  }
  set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [$mterm getBBox]
      lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  set taps [expr {[$box xMin] + ([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set taps [expr {[$box xMin] + [$box xMax] - $taps}]
  }
  lappend columns [list [$box xMin] [$box xMax] $taps]
}
set columns [lsort -unique -integer -index 0 $columns]
set cuts {}
set places {}
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] x0 x1 taps
  if {$index == 0} {
    lappend cuts $x0
    lappend places "west edge"
  } else {
    set previous_end [lindex $columns [expr {$index - 1}] 1]
    lappend cuts [expr {($previous_end + $x0) / 2}]
    lappend places "channel [expr {$index - 1}]/$index"
  }
  lappend cuts $taps
  lappend places "column $index taps"
}

# horizontal tracks in the spine that no supply wire covers
set layers {M2 M4 M6}
set free [dict create]
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend covered [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set count 0
  foreach y [$grid getGridY] {
    if {$y <= $lower_top || $y >= $upper_bottom} {
      continue
    }
    set blocked 0
    foreach span $covered {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr count
    }
  }
  dict set free $name $count
}
set available [expr [join [dict values $free] +]]

# signal nets with pins on both sides of a cut
set demand [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  for {set index 0} {$index < [llength $cuts]} {incr index} {
    set cut [lindex $cuts $index]
    if {$low < $cut && $high > $cut} {
      lset demand $index [expr {[lindex $demand $index] + 1}]
    }
  }
}

set spine [microns [expr {$upper_bottom - $lower_top}]]
puts [format "spine %.2f um, free horizontal tracks %s" $spine [join [lmap {name count} $free {format "%s %d" $name $count}] ", "]]
puts [format "%-16s %10s %10s %10s %8s" "cut" "x um" "signals" "tracks" "share"]
set failures {}
foreach cut $cuts place $places count $demand {
  puts [format "%-16s %10.1f %10d %10d %7.0f%%" $place [microns $cut] $count $available [expr {100.0 * $count / $available}]]
  if {$count > $available} {
    lappend failures [format "%d signals cross the spine at x = %.1f um, %d tracks" $count [microns $cut] $available]
  }
}
verdict spine_demand $failures "[llength $cuts] cuts, worst [tcl::mathfunc::max {*}$demand] signals on $available tracks"
