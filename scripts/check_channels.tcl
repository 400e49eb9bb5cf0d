source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set widest [setting CHANNEL_MAX]
set narrowest [setting CHANNEL_MIN 0]
# a gap at least this wide between two blocks holds rows of cells, and is no channel
set logic_column [setting LOGIC_COLUMN_MIN 0]

proc pin_edge_position {inst} {
  set box [$inst getBBox]
  switch [pin_side $inst] {
    west {return [list west [$box xMin]]}
    east {return [list east [$box xMax]]}
    south {return [list south [$box yMin]]}
    north {return [list north [$box yMax]]}
  }
}

# Blocks that abut with their pin edges in line form one column, such as a narrow
# SRAM under a wide one, and channels are measured between column outlines. A stack may
# leave a spacing gap of up to STACK_GAP_MAX between its blocks.
set stack_gap [expr {round([setting STACK_GAP_MAX 0] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [blocks $block]] {
  set box [$inst getBBox]
  set edge [pin_edge_position $inst]
  set joined 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] column_edge x0 y0 x1 y1 names
    if {$column_edge eq $edge && [$box yMin] >= $y1 && [$box yMin] - $y1 <= $stack_gap
        && min([$box xMax], $x1) > max([$box xMin], $x0)} {
      lset columns $index [list $edge [expr {min($x0, [$box xMin])}] $y0 \
        [expr {max($x1, [$box xMax])}] [$box yMax] [concat $names [list [$inst getName]]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend columns [list $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [$inst getName]]]
  }
}

# nearest column east and north of each column, where their spans overlap
set failures {}
set gaps {}
set logic_columns {}
foreach column $columns {
  lassign $column edge x0 y0 x1 y1 names
  set east {}
  set north {}
  foreach other $columns {
    if {$other eq $column} {
      continue
    }
    lassign $other other_edge ox0 oy0 ox1 oy1 other_names
    set x_overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]
    set y_overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      if {[lindex $names 0] < [lindex $other_names 0]} {
        lappend failures "[lindex $names 0] overlaps [lindex $other_names 0]"
      }
      continue
    }
    if {$y_overlap > 0 && $ox0 >= $x1} {
      lappend east [list [expr {$ox0 - $x1}] [lindex $other_names 0]]
    }
    if {$x_overlap > 0 && $oy0 >= $y1} {
      lappend north [list [expr {$oy0 - $y1}] [lindex $other_names 0]]
    }
  }
  foreach neighbours [list $east $north] direction {east north} {
    if {[llength $neighbours] == 0} {
      continue
    }
    lassign [lindex [lsort -integer -index 0 $neighbours] 0] gap name
    set gap [microns $gap]
    if {$logic_column > 0 && $gap >= $logic_column} {
      lappend logic_columns [format "%.3f" $gap]
      continue
    }
    lappend gaps $gap
    if {$gap > $widest || ($gap > 0 && $gap < $narrowest)} {
      lappend failures [format "%.3f um from %s to %s (%s)" $gap [lindex $names 0] $name $direction]
    }
  }
}

if {[llength $gaps] == 0} {
  lappend failures "no channel between blocks"
  set gaps 0
}
set summary [format "%d columns, %d channels, widest %.3f um, allowed 0 or %s to %s um" \
  [llength $columns] [llength $gaps] [tcl::mathfunc::max {*}$gaps] $narrowest $widest]
if {[llength $logic_columns] > 0} {
  append summary ", logic columns of [join $logic_columns {, }] um"
}
verdict channels $failures $summary
