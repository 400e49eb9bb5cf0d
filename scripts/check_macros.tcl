source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set orients [setting MACRO_ORIENTS]
set facing [setting FACING_MAX]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# legal place
set failures {}
set all [blocks $block]
foreach inst $all {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $orients} {
    lappend failures "$name is [$inst getOrient], allowed $orients"
  }
  foreach other $all {
    set other_box [$other getBBox]
    if {$name < [$other getName]
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Each block's pin edge must face the pin edge of its nearest neighbour on that side
# across a channel.
set opposite {west east east west south north north south}
set paired 0
foreach inst $all {
  set side [pin_side $inst]
  set box [$inst getBBox]
  set nearest {}
  foreach other $all {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    switch $side {
      west {set gap [expr {[$box xMin] - [$other_box xMax]}]}
      east {set gap [expr {[$other_box xMin] - [$box xMax]}]}
      south {set gap [expr {[$box yMin] - [$other_box yMax]}]}
      north {set gap [expr {[$other_box yMin] - [$box yMax]}]}
    }
    if {$side in {west east}} {
      set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    } else {
      set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    }
    if {$overlap > 0 && $gap >= 0} {
      lappend nearest [list $gap $other]
    }
  }
  set name [$inst getName]
  if {[llength $nearest] == 0} {
    lappend failures "$name: pins on the $side edge face no block"
    continue
  }
  lassign [lindex [lsort -integer -index 0 $nearest] 0] gap other
  set gap [microns $gap]
  if {[pin_side $other] ne [dict get $opposite $side]} {
    lappend failures "$name: pins on the $side edge face the back of [$other getName]"
  } elseif {$gap <= 0 || $gap > $facing} {
    lappend failures [format "%s: pin channel of %.3f um to %s" $name $gap [$other getName]]
  } else {
    incr paired
  }
}
verdict macros $failures "[llength $all] blocks, $paired facing a pin edge within $facing um, orientations $orients"
