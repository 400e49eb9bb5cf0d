source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set limit [setting UTIL_MAX]
# rows are cut around the macros, so the core is taken as the die, which the
# partition's floorplan makes equal
set core [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps count as standard cells, fill does not
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set scale [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
set summary [format "%.2f%% of %.0f um2 outside macros (cells %.0f um2, taps %.0f um2), limit %s%%" \
  $utilization [expr {$free_area / $scale}] [expr {$cell_area / $scale}] [expr {$tap_area / $scale}] $limit]
set failures {}
if {$utilization > $limit} {
  lappend failures "standard-cell area over the limit"
}
verdict utilization $failures $summary
