source [file join [file dirname [info script]] checks.tcl]

set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set part_netlist [setting FLAT_PART_NETLIST]
set part_spef [setting FLAT_PART_SPEF]
set sdc_files [setting FLAT_SDC]
set platform_dir [setting PLATFORM_DIR]
set report_dir [setting FLAT_REPORT_DIR]
file mkdir $report_dir

# every Vt at the corner, and the fakeram's typical view
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# the top's netlist with each partition's routed netlist in place of its view
read_verilog $part_netlist
read_verilog $top_netlist
link_design me_top

set parts [get_cells -filter "ref_name == me_part" *]
if {[llength $parts] != 8} {
  verdict flat_timing [list "[llength $parts] partitions linked"] "expected 8 partitions in the top"
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

read_spef $top_spef
foreach part $parts {
  read_spef -path [get_full_name $part] $part_spef
}

# every loaded net inside and between the levels must carry parasitics; an output
# left open, such as a half adder's unused carry, has no net to annotate
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set stream [open $report_dir/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
if {![regexp {Found (\d+) unannotated} [lindex $lines 0] -> listed]} {
  verdict flat_timing [list "no count in $report_dir/annotation.rpt"] "parasitic annotation unread"
}
set unannotated 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/hold.rpt

# setup by kind of path
# The lockup latches borrow time, so the worst setup slack of a mode with them reads 0.0 ps
# and hides the margin of every other path. The worst path of each other kind is printed
# beside it, and the verdict below still reads the worst slack of all paths.
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

proc on_latch {object latches} {
  set name [get_full_name $object]
  set slash [string last / $name]
  expr {$slash >= 0 && [dict exists $latches [string range $name 0 [expr {$slash - 1}]]]}
}

proc is_port {object} {
  expr {[string first / [get_full_name $object]] < 0}
}

# the first path of a list sorted by slack whose endpoint passes a test
proc first_path {paths test} {
  global latches
  foreach path $paths {
    set end [get_property $path endpoint]
    if $test {
      return $path
    }
  }
  return {}
}

set listed_paths 2000
set from_registers [find_timing_paths -from [all_registers -edge_triggered -clock_pins] -path_delay max \
  -sort_by_slack -group_path_count $listed_paths -endpoint_path_count 1]
set from_inputs [find_timing_paths -from [all_inputs] -path_delay max -sort_by_slack \
  -group_path_count $listed_paths -endpoint_path_count 1]
set latch_paths {}
if {[dict size $latches] > 0} {
  set latch_paths [concat \
    [find_timing_paths -to [all_registers -level_sensitive -data_pins] -path_delay max] \
    [find_timing_paths -from [all_registers -level_sensitive -cells] -path_delay max]]
}
set latch_path {}
foreach path $latch_paths {
  if {$latch_path eq "" || [$path slack] < [$latch_path slack]} {
    set latch_path $path
  }
}
set worst_by_kind [dict create \
  registers [first_path $from_registers {![is_port $end] && ![on_latch $end $latches]}] \
  inputs [first_path $from_inputs {![on_latch $end $latches]}] \
  outputs [first_path $from_registers {[is_port $end]}] \
  latches $latch_path]

set kind_text {}
foreach {kind label} {registers "register to register" inputs "from inputs" outputs "to outputs" \
    latches "lockup latch paths"} {
  set path [dict get $worst_by_kind $kind]
  if {$path eq ""} {
    lappend kind_text "$label none"
    continue
  }
  lappend kind_text [format "%s %.1f ps" $label [expr {[$path slack] * 1e12}]]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
    -format full_clock_expanded -digits 1 > $report_dir/setup_$kind.rpt
}
puts "  setup at $corner by kind: [join $kind_text {, }]"

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [expr {$setup * 1e12}]
set hold_ps [expr {$hold * 1e12}]

set failures {}
if {$setup < 0} {
  lappend failures [format "setup slack %.1f ps, see %s/setup.rpt" $setup_ps $report_dir]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps, see %s/hold.rpt" $hold_ps $report_dir]
}
if {$unannotated > 0} {
  lappend failures "$unannotated nets without parasitics, see $report_dir/annotation.rpt"
}
verdict flat_timing $failures [format "setup %.1f ps, hold %.1f ps at %s, %d nets without parasitics" \
  $setup_ps $hold_ps $corner $unannotated]
