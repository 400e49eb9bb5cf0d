source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set layers [setting PIN_LAYERS]
set rules {}
foreach rule [split [setting PIN_RULES] ";"] {
  if {[string trim $rule] ne ""} {
    lappend rules [string trim $rule]
  }
}
set die [$block getDieArea]

proc pin_edge {die box} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# rules are "pattern side" or "pattern side from to", the span along the edge in um
set failures {}
set count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq {}} {
    lappend failures "$name: no rule"
    continue
  }
  lassign $rule pattern side from to
  set shapes 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set edge [pin_edge $die $box]
      if {$layer ni $layers} {
        lappend failures "$name on $layer"
      }
      if {$edge ne $side} {
        lappend failures "$name on the $edge edge, not $side"
      }
      if {$from ne ""} {
        if {$side in {south north}} {
          set position [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
        } else {
          set position [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
        }
        if {$position < $from || $position > $to} {
          lappend failures [format "%s at %.2f um along the %s edge, outside %s to %s" $name $position $side $from $to]
        }
      }
    }
  }
  if {$shapes == 0} {
    lappend failures "$name is not placed"
  }
}
verdict pins $failures "$count signal pins, [llength $rules] rules, layers $layers"
