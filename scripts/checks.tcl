proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc load_layout {} {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def [setting CHECK_DEF]
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc verdict {check failures summary} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  ... [expr {[llength $failures] - 20}] more"
  }
  if {[llength $failures] > 0} {
    puts "FAIL $check: $summary"
    exit 1
  }
  puts "PASS $check: $summary"
}

proc blocks {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the edge of a block's outline on which its signal pins lie, after its orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set distances [list \
      west [$box xMin] east [expr {$width - [$box xMax]}] \
      south [$box yMin] north [expr {$height - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr counts $nearest
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set orient [$inst getOrient]
  if {$orient in {MY R180} && $side in {west east}} {
    set side [dict get {west east east west} $side]
  }
  if {$orient in {MX R180} && $side in {south north}} {
    set side [dict get {south north north south} $side]
  }
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient"
  }
  return $side
}
