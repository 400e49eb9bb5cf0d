# settings and steps of the layout tool's own, kept with the tools
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc tool_args {command} {
  if {[info exists ::tool_args($command)]} {
    return $::tool_args($command)
  }
  return {}
}

proc run_hook {name} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_platform_lefs {platform_dir macros {extra_lefs {}}} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc platform_lib_files {platform_dir corner} {
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# One corner is read plain. With several, each gets its own libraries, and the fakeram,
# which has a typical view only, is read into each. extra_libs maps a corner to the views
# of that corner's hardened blocks, or is a plain list read at one corner.
proc read_platform_libs {platform_dir corners macros {extra_libs {}}} {
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $extra_libs] % 2 != 0 || [lindex $extra_libs 0] ni $corners} {
    set extra_libs [dict create [lindex $corners 0] $extra_libs]
  }
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    foreach file [platform_lib_files $platform_dir $corner] {
      read_liberty $file
    }
    foreach macro $macros {
      read_liberty $lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty $lib
      }
    }
    return
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [platform_lib_files $platform_dir $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $extra_libs $corner]} {
      foreach lib [dict get $extra_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc save_stage {stage_dir design} {
  file mkdir $stage_dir
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
}

proc block_instances {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# An endpoint that only a set_max_delay bounds, such as a reset synchronizer's first
# stage behind an unclocked port, is listed by check_setup but counts as constrained.
proc check_constrained_endpoints {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] \n]
  close $stream
  set open {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 20] \n]
    error "[llength $open] unconstrained endpoints, see $report_file"
  }
}

# a constraint that matches nothing is an error here, not a warning
proc read_constraints {sdc_file log_file} {
  log_begin $log_file
  read_sdc $sdc_file
  log_end
  set stream [open $log_file]
  set misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} [read $stream]]
  close $stream
  if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "[llength $misses] constraints in $sdc_file match nothing"
  }
}

proc report_overflow {congestion_file summary_file} {
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  set tracks 0
  set edges 0
  foreach {match over} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $over
    incr edges
  }
  set summary "overflow $tracks tracks in $edges gcells"
  set stream [open $summary_file w]
  puts $stream $summary
  close $stream
  puts $summary
}

# worst setup and hold slack and total negative slack by corner
proc worst_corner_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_corner_slack {corners} {
  foreach corner $corners {
    puts [format "slack %s setup %.1f hold %.1f" $corner [worst_corner_slack $corner max] \
      [worst_corner_slack $corner min]]
  }
  report_tns -digits 1
}

# Parasitics of the current block, extracted by the open tool in a session of its own,
# with each cut's resistance set from the platform's via values, as sign-off extracts.
# The layout tool's own extraction read the top's clock arrivals at the partitions' pins
# 65 ps earlier at SS than sign-off did (run top-4), so its figures could not steer the
# top's tap balance or the partition's timing views.
proc via_values {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> other]} {
      set values [dict merge $values [via_values $other]]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      dict set values $layer $kilohms
    }
  }
  return $values
}

proc open_extract {platform_dir extra_lefs spef} {
  set base [file rootname $spef]
  write_def $base.def
  set values [via_values $platform_dir/setRC.tcl]
  if {[dict size $values] == 0} {
    error "no via resistance in $platform_dir/setRC.tcl"
  }
  set stream [open $base.tcl w]
  puts $stream "read_lef $platform_dir/lef/asap7_tech_1x_201209.lef"
  foreach vt {R L SL} {
    puts $stream "read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  }
  foreach lef $extra_lefs {
    puts $stream "read_lef $lef"
  }
  puts $stream "read_def $base.def"
  dict for {layer kilohms} $values {
    puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kilohms * 1000.0}]"
  }
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $stream "write_spef $spef"
  close $stream
  file delete $spef
  if {[catch {exec [flow_setting OPENROAD openroad] -no_splash -exit $base.tcl >& $base.log} message]
      || ![file exists $spef]} {
    error "extraction of $base.def failed, see $base.log"
  }
  file delete $base.def
  read_spef $spef
}
