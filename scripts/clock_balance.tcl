source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. flow lib clock.tcl]

set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set part_netlist [setting FLAT_PART_NETLIST]
set part_spef [setting FLAT_PART_SPEF]
set sdc_files [setting FLAT_SDC]
set platform_dir [setting PLATFORM_DIR]
set report_dir [setting FLAT_REPORT_DIR]
set tolerance [setting CLOCK_BALANCE_PS 10]
set part_view [setting FLAT_PART_VIEW none]
file mkdir $report_dir

# inputs
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend libs $lib_dir/$macro.lib
}
set inputs [concat $libs [list $part_netlist $top_netlist $top_spef $part_spef] $sdc_files]
if {$part_view ne "none"} {
  lappend inputs $part_view
}
set missing {}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing "missing $file"
  }
}
if {[llength $missing] > 0} {
  verdict clock_balance $missing "[llength $missing] inputs missing"
}

# the top's netlist with each partition's routed netlist in place of its view
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design me_top
} message]} {
  verdict clock_balance [list $message] "netlists or libraries unreadable"
}

set parts [get_cells -quiet -filter "ref_name == me_part" *]
if {[llength $parts] != 8} {
  verdict clock_balance [list "[llength $parts] partitions linked"] "expected 8 partitions in the top"
}

if {[catch {
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  foreach part $parts {
    read_spef -path [get_full_name $part] $part_spef
  }
} message]} {
  verdict clock_balance [list $message] "constraints or parasitics unreadable"
}

# clock tracing
# A register's clock is followed back, across the partition's boundary, to the first tap
# that the tree stage named: clock_tap_strip, clock_register_tap<k>_<i> for column k,
# clock_part_tap<k>_<i> for the partitions of column k, or a clock gate of the top.
# Clock gates inside a partition are passed, since a partition's registers form one group.
proc clock_drivers {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend drivers $other
    }
  }
  $iterator finish
  return $drivers
}

proc upstream {pin} {
  set drivers [clock_drivers $pin]
  if {[llength $drivers] != 1} {
    return [list untraced "[llength $drivers] drivers on the clock net of [get_full_name $pin]"]
  }
  set driver [lindex $drivers 0]
  lappend ::clock_driver_pins [get_full_name $driver]
  if {[$driver is_top_level_port]} {
    return [list untraced "[get_full_name $pin] is fed from port [get_full_name $driver] by no tap"]
  }
  return [tap_of [$driver instance]]
}

proc tap_of {inst} {
  set name [get_full_name $inst]
  if {[info exists ::tap_of($name)]} {
    return $::tap_of($name)
  }
  if {$name eq "clock_tap_strip"} {
    set tap [list strip $name]
  } elseif {[regexp {^clock_register_tap(\d+)_\d+$} $name -> column]} {
    set tap [list column$column $name]
  } elseif {[regexp {^clock_part_tap(\d+)_\d+$} $name -> column]} {
    set tap [list part_tap$column $name]
  } elseif {[string first / $name] < 0 && [get_property $inst is_clock_gate]} {
    set tap [list $name $name]
  } else {
    set clock_inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend clock_inputs $pin
      }
    }
    if {[llength $clock_inputs] == 1} {
      set tap [upstream [lindex $clock_inputs 0]]
    } else {
      set tap [list untraced "$name ([get_property $inst ref_name]) has [llength $clock_inputs] clock inputs"]
    }
  }
  set ::tap_of($name) $tap
  return $tap
}

# arrival of each clock's rising edge at a pin, midway between early and late, from the
# clock's own edge; {clock ps ...}
proc rising_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict set found $clock [expr {($early + $late) / 2.0 - $edge}]
  }
  return $found
}

# registers by tap
# The SRAMs are left out, as the port budgets' mean leaves them out.
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}
set ::clock_driver_pins {}
set failures {}
set groups {}
set left_out 0
set stream [open $report_dir/registers.rpt w]
puts $stream "# clock pin, group, tap, clock, arrival (ps)"
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {![get_property $inst is_sequential] || [get_property $inst is_clock_gate]} {
    incr left_out
    continue
  }
  set name [get_full_name $pin]
  lassign [upstream $pin] group tap
  if {$group eq "untraced"} {
    lappend failures "untraced $name: $tap"
    continue
  }
  if {[regexp {^(u_part\d+)/} $name -> part]} {
    if {![string match part_tap* $group]} {
      lappend failures "$name is clocked from $tap, not from a partition tap"
      continue
    }
    set group $part
  }
  set arrivals [rising_arrivals $pin]
  if {[dict size $arrivals] != 1} {
    lappend failures "$name has a rising arrival of [dict size $arrivals] clocks ([dict keys $arrivals])"
    continue
  }
  lassign $arrivals clock arrival
  dict lappend groups $group [list $name $arrival $clock $tap [dict exists $latches $name]]
  puts $stream [format "%s %s %s %s %.2f" $name $group $tap $clock $arrival]
}
close $stream

# every net of the traced tree must carry parasitics
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set stream [open $report_dir/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
if {![regexp {Found (\d+) unannotated} [lindex $lines 0]]} {
  lappend failures "no count in $report_dir/annotation.rpt"
}
set unannotated {}
foreach line [lrange $lines 1 end] {
  dict set unannotated [string trim $line] 1
}
foreach driver [lsort -unique $::clock_driver_pins] {
  if {[dict exists $unannotated $driver]} {
    lappend failures "clock net of $driver has no parasitics"
  }
}

# reference
# The port budgets count from the mean arrival of clk at its edge-triggered registers,
# the partitions' included in flat timing, so every group is compared with that mean.
set reference_sum 0.0
set reference_count 0
set own_sum 0.0
set own_count 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member name arrival clock tap latch
    if {$clock eq "clk" && !$latch} {
      set reference_sum [expr {$reference_sum + $arrival}]
      incr reference_count
      if {![string match u_part* $group]} {
        set own_sum [expr {$own_sum + $arrival}]
        incr own_count
      }
    }
  }
}
if {$reference_count == 0} {
  verdict clock_balance [concat $failures [list "no edge-triggered register of clk"]] "no reference arrival"
}
set reference [expr {$reference_sum / $reference_count}]

# expected groups
# The strip's tap, one register tap for each column of two partitions, every clock gate
# of the top and every partition must clock at least one register.
set expected [list strip]
for {set column 0} {$column < [llength $parts] / 2} {incr column} {
  lappend expected column$column
}
foreach gate [get_cells -quiet -filter "is_clock_gate" *] {
  lappend expected [get_full_name $gate]
}
foreach part [lsort -dictionary [lmap part $parts {get_full_name $part}]] {
  lappend expected $part
}
set extra {}
foreach group [lsort -dictionary [dict keys $groups]] {
  if {$group ni $expected} {
    lappend extra $group
  }
}
foreach group $expected {
  if {![dict exists $groups $group]} {
    lappend failures "no register on $group"
  }
}

# groups against the reference
# In func the register port's flops behind the divider's gate see only clk_reg, whose
# rising edges are clk's taken through the gate. Their arrival is compared with the clk
# mean like any other group's, but kept out of that mean, as the port budgets keep it out.
# The lockup latches on a partition tap are not compared. They hang on the partition's
# pin by design, about the partition's insertion delay ahead of its registers.
set rows {}
set compared 0
set worst_group {}
set worst_offset 0.0
foreach group [concat $expected $extra] {
  if {![dict exists $groups $group]} {
    continue
  }
  set members [dict get $groups $group]
  set times [lmap member $members {lindex $member 1}]
  set clocks [lsort -unique [lmap member $members {lindex $member 2}]]
  set taps [lsort -unique [lmap member $members {lindex $member 3}]]
  set latch_count [tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 4}]]
  set count [llength $members]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set offset [expr {$mean - $reference}]
  set judged [expr {!([string match part_tap* $group] && $latch_count == $count)}]
  if {$judged} {
    incr compared
    if {abs($offset) > abs($worst_offset) || $worst_group eq ""} {
      set worst_group $group
      set worst_offset $offset
    }
    if {abs($offset) > $tolerance} {
      lappend failures [format "%s: mean %.1f ps is %+.1f ps from the reference %.1f ps" $group $mean $offset $reference]
    }
  }
  set tap_label [lindex $taps 0]
  if {[llength $taps] > 1} {
    set tap_label "[llength $taps] taps"
  } elseif {$tap_label eq $group} {
    set tap_label gate
  }
  lappend rows [format "%-38s %-22s %-9s %6d %7.1f %7.1f %7.1f %6.1f %+7.1f%s" $group $tap_label [join $clocks ,] \
    $count $mean $low $high [expr {$high - $low}] $offset [expr {$judged ? "" : "  latches, not compared"}]]
}

set stream [open $report_dir/groups.rpt w]
puts "  clock arrival by tap at $corner, ps from each clock's edge, midway between early and late"
set header [format "%-38s %-22s %-9s %6s %7s %7s %7s %6s %7s" group tap clock count mean min max spread offset]
puts "  $header"
puts $stream $header
foreach row $rows {
  puts "  $row"
  puts $stream $row
}
close $stream
puts [format "  reference: clk at %d edge-triggered registers, mean %.1f ps" $reference_count $reference]
if {$own_count > 0} {
  set own_mean [expr {$own_sum / $own_count}]
  puts [format "  the top's own %d of them: mean %.1f ps (%+.1f ps)" $own_count $own_mean [expr {$own_mean - $reference}]]
}
puts "  left out: $left_out clock pins of macros and clock gates"

# partitions in the top's own timing
# There a partition is its timing view, whose registers follow its clock pin by the view's
# insertion delay at the pin's slew, midway between its early and late tables.
if {$part_view ne "none"} {
  foreach part [lsort -dictionary [lmap part $parts {get_full_name $part}]] {
    set pin [get_pins $part/clk]
    set pin_arrivals [rising_arrivals $pin]
    if {![dict exists $pin_arrivals clk] || ![dict exists $groups $part]} {
      lappend failures "no arrival of clk at $part or its registers"
      continue
    }
    set pin_arrival [dict get $pin_arrivals clk]
    if {[catch {liberty_insertion_delay $part_view clk [get_property $pin slew_max_rise]} insertion]} {
      lappend failures "view $part_view: $insertion"
      continue
    }
    set flat [expr {[tcl::mathop::+ {*}[lmap member [dict get $groups $part] {lindex $member 1}]] / \
      [llength [dict get $groups $part]]}]
    puts [format "  top's own view: %s pin %.1f ps + view insertion %.1f ps = %.1f ps (%+.1f ps against flat, %+.1f ps from the reference)" \
      $part $pin_arrival $insertion [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $insertion - $flat}] \
      [expr {$pin_arrival + $insertion - $reference}]]
  }
}

verdict clock_balance $failures [format "%d groups at %s, worst %s at %+.1f ps from the mean clk arrival %.1f ps (limit %s ps)" \
  $compared $corner $worst_group $worst_offset $reference $tolerance]
