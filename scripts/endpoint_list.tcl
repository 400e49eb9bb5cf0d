source [file join [file dirname [info script]] checks.tcl]

# every endpoint under a slack, with its worst path's start, for sorting by class
# LIST_LEVEL is me_part or me_top, or flat for the top with each partition's netlist in place
set level [setting LIST_LEVEL]
set corner [setting LIST_CORNER]
set sdc_files [setting LIST_SDC]
set platform_dir [setting PLATFORM_DIR]
set out [setting LIST_OUT]
set slack_max [expr {[info exists ::env(LIST_SLACK_MAX)] ? $::env(LIST_SLACK_MAX) : 0.0}]
set delay [expr {[info exists ::env(LIST_DELAY)] ? $::env(LIST_DELAY) : "max"}]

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

if {$level eq "flat"} {
  read_verilog [setting LIST_PART_NETLIST]
  read_verilog [setting LIST_NETLIST]
  link_design me_top
} else {
  if {$level eq "me_top"} {
    read_liberty [setting LIST_PART_LIB]
  }
  read_verilog [setting LIST_NETLIST]
  link_design $level
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [setting LIST_SPEF]
if {$level eq "flat"} {
  foreach part [get_cells -filter "ref_name == me_part" *] {
    read_spef -path [get_full_name $part] [setting LIST_PART_SPEF]
  }
}

set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max]
set stream [open $out w]
puts $stream "slack_ps\tstart\tend\tstart_clock\tend_clock\tarrival_ps\trequired_ps\tcells"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set cells [llength [get_property $path points]]
  puts $stream [format "%.1f\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d" [get_property $path slack] $start $end \
    $start_clock $end_clock [get_property $path arrival] [get_property $path required] $cells]
}
close $stream
puts "listed [llength $paths] endpoints at or under $slack_max ps ($delay) in $out"

# full paths of a few endpoints, for reading
if {[info exists ::env(LIST_REPORT)]} {
  foreach end $::env(LIST_REPORT) {
    report_checks -path_delay $delay -to [get_pins $end] -format full_clock_expanded -fields {fanout cap slew input_pins} \
      -digits 1 >> $out.paths
  }
}
