source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer [setting MAX_LAYER]] getRoutingLevel]
set supply_top [[$tech findLayer [setting SUPPLY_MAX_LAYER]] getRoutingLevel]

proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

set failures {}
set counts [dict create]

# pins
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set top [expr {[$port getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {[level $layer] > $top} {
        lappend failures "pin [$port getName] on $layer"
      }
    }
  }
}

# wires in the DEF, supply and signal sections apart
set section ""
set stream [open [setting CHECK_DEF]]
while {[gets $stream line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) \d+ ;} $line -> name]} {
    set section $name
    continue
  }
  if {[string match "END *" $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  set top [expr {$section eq "SPECIALNETS" ? $supply_top : $signal_top}]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
    dict incr counts "$section $layer"
    if {[level $layer] > $top} {
      lappend failures "$section wire on $layer"
    }
  }
}
close $stream

# global routing guides
if {[info exists ::env(CHECK_GUIDE)]} {
  set guides 0
  set stream [open $::env(CHECK_GUIDE)]
  while {[gets $stream line] >= 0} {
    set fields [split $line]
    if {[llength $fields] == 5} {
      dict incr counts "guide [lindex $fields 4]"
      incr guides
    }
  }
  close $stream
  dict for {key count} $counts {
    if {[lindex $key 0] eq "guide" && [level [lindex $key 1]] > $signal_top} {
      lappend failures "$count guides on [lindex $key 1]"
    }
  }
  if {$guides == 0} {
    lappend failures "no guides in $::env(CHECK_GUIDE)"
  }
}

# the flow's layer settings, as the placement wrote them
if {[info exists ::env(CHECK_LAYER_SETTINGS)]} {
  set stream [open $::env(CHECK_LAYER_SETTINGS)]
  set settings 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^(signal|clock) (\w+)-(\w+)$} $line -> kind low high]} {
      incr settings
      if {[level $high] > $signal_top || [level $low] == 0} {
        lappend failures "$kind routing set to $low-$high"
      }
    }
  }
  close $stream
  if {$settings == 0} {
    lappend failures "no layer settings in $::env(CHECK_LAYER_SETTINGS)"
  }
}

set summary "signals to [setting MAX_LAYER], supplies to [setting SUPPLY_MAX_LAYER]; [dict size $counts] section and layer pairs seen"
verdict layers [lsort -unique $failures] $summary
