source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set limit [setting SLVT_MAX]

# logic cells only: taps, fill and blocks are left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    continue
  }
  dict incr counts $vt
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set failures {}
if {$total == 0} {
  lappend failures "no standard cells"
  set total 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  lappend failures [format "SLVT is %.1f%% of cells" $share]
}
set summary [format "%d cells: RVT %d, LVT %d, SLVT %d (%.1f%%), limit %s%%" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
verdict vt $failures $summary
