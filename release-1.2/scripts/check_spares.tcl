source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set flops_min [setting SPARE_FLOPS_MIN]
set share_min [setting SPARE_SHARE_MIN]
set scale [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]

# spares by cluster, and the free ones, whose inputs all sit on their cluster's tie
set failures {}
set spare_area 0.0
set cell_area 0.0
set clusters [dict create]
set flops 0
set free_flops 0
set free_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    continue
  }
  dict incr clusters $cluster
  set spare_area [expr {$spare_area + $area}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match DFF* [$master getName]] && $pin eq "CLK"} {
      if {$net eq "NULL" || [string match spare_* [$net getName]]} {
        lappend failures "$name has no clock"
      }
    } elseif {$net eq "NULL"} {
      lappend failures "$name/$pin is open"
    } elseif {[$net getName] ne "spare_${cluster}_tie"} {
      set free 0
    }
  }
  if {[string match DFF* [$master getName]]} {
    incr flops
    incr free_flops $free
  } elseif {![string match TIE* [$master getName]]} {
    incr free_cells $free
  }
  if {[string match SDF* [$master getName]]} {
    lappend failures "$name is a scan flop"
  }
}

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
if {$free_flops < $flops_min} {
  lappend failures "$free_flops free spare flops, fewer than $flops_min"
}
if {$share < $share_min} {
  lappend failures [format "spares are %.2f%% of the cell area, less than %s%%" $share $share_min]
}
verdict spares $failures [format "%d clusters, %d flops (%d free), %d free gates, %.1f um2, %.2f%% of %.0f um2 of cells" \
  [dict size $clusters] $flops $free_flops $free_cells [expr {$spare_area / $scale}] $share [expr {$cell_area / $scale}]]
