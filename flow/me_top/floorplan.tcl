source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# partitions by index
set parts {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne "me_part" || ![regexp {u_part(\d+)$} [$inst getName] -> index]} {
    error "unexpected block [$inst getName]"
  }
  lappend parts [list $index $inst]
}
set parts [lsort -integer -index 0 $parts]
if {[llength $parts] != 8} {
  error "expected 8 partitions, found [llength $parts]"
}

# outline
# Four columns of two partitions stand east of the interface strip, the upper row
# as drawn and the lower row mirrored, so that both pin edges face the spine.
# Column origins are on the M5 pitch, which puts the partitions' pins on the top's tracks.
# The strip is 40 um wide, not 20. In a 20 um strip the interface logic is only 24%
# dense, but the stream entry's output and the first forward slice gather in the spine
# at the strip's corner, where the fetch and result wires turn, and global routing
# overflowed there by 577 tracks against 136 at 40 um.
# The spine is a whole number of rows, the first at or above its setting.
set part_master [$db findMaster me_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set part_dbu [$part_master getHeight]
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set first_x [expr {$m5_pitch * ceil($strip_width / $m5_pitch)}]
set column_pitch [expr {$m5_pitch * floor(($part_width + $column_channel) / $m5_pitch)}]
set die_width [expr {$site_width * ceil(($first_x + 3 * $column_pitch + $part_width) / $site_width)}]
set die_height [expr {$row_height * ceil((2 * $part_height + $spine_width) / $row_height)}]
puts [format "die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, spine %.2f um" \
  $die_width $die_height $part_width $part_height [expr {$column_pitch - $part_width}] \
  [expr {$die_height - 2 * $part_height}]]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# row origins against the pins
# The router enters each M5 pin where an M4 or M6 track crosses it, and where that was
# within about 30 nm of the partition's edge, the M5 it left in the pin ended short and
# faced the partition's own shapes closer than the end-of-line rule allows. Each row is
# moved by up to one common pitch of M4 and M6, so that both tracks cross its pins as
# deep inside as the via's M5 still fits in the pin. The lower row is mirrored, so its
# tracks count from its upper edge.
set tech [ord::get_db_tech]
set pin_depth [[[$part_master findMTerm clk] getBBox] dy]
set common_pitch 1
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set common_pitch [expr {$common_pitch * $pitch / [gcd $common_pitch $pitch]}]
  dict set track_origin $layer_name [lindex [[$block findTrackGrid $layer] getGridY] 0]
  dict set track_pitch $layer_name $pitch
}
foreach {layer_name via_name} {M4 VIA45 M6 VIA56} {
  foreach box [[$tech findVia $via_name] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      dict set via_reach $layer_name [$box yMax]
    }
  }
}

# the deepest crossing of a layer's tracks with a pin whose edge lies at y, counted
# down from the edge for the upper row and up from it for the lower one
proc pin_crossing {layer_name edge_y upward} {
  global track_origin track_pitch via_reach pin_depth
  set origin [dict get $track_origin $layer_name]
  set pitch [dict get $track_pitch $layer_name]
  set deepest -1
  for {set depth 0} {$depth <= $pin_depth - [dict get $via_reach $layer_name]} {incr depth} {
    set y [expr {$upward ? $edge_y + $depth : $edge_y - $depth}]
    if {($y - $origin) % $pitch == 0} {
      set deepest $depth
    }
  }
  return $deepest
}

set top_origin [expr {round($die_height * $dbu) - $part_dbu}]
foreach row {upper lower} {
  set best_shift 0
  set best_score -1
  for {set shift 0} {$shift < $common_pitch} {incr shift} {
    if {$row eq "upper"} {
      set edge [expr {$top_origin - $shift}]
      set upward 1
    } else {
      set edge [expr {$shift + $part_dbu}]
      set upward 0
    }
    set m4 [pin_crossing M4 $edge $upward]
    set m6 [pin_crossing M6 $edge $upward]
    if {$m4 >= 0 && $m6 >= 0 && $m4 + $m6 > $best_score} {
      set best_score [expr {$m4 + $m6}]
      set best_shift $shift
    }
  }
  dict set row_y $row [expr {$row eq "upper" ? $top_origin - $best_shift : $best_shift}]
}
puts [format "rows at y %.3f and %.3f um, spine %.3f um" [expr {[dict get $row_y lower] / double($dbu)}] \
  [expr {[dict get $row_y upper] / double($dbu)}] \
  [expr {([dict get $row_y upper] - [dict get $row_y lower] - $part_dbu) / double($dbu)}]]

# partitions, u_part(2k) above the spine and u_part(2k+1) below it in column k
foreach entry $parts {
  lassign $entry index inst
  set x [expr {$first_x + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {[dict get $row_y upper] / double($dbu)}]] \
      -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {[dict get $row_y lower] / double($dbu)}]] \
      -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# taps
# The channels between columns are too narrow for tapped rows and are left without
# rows, so the top's cells stand in the strip and the spine.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0.5 -halo_width_y 0.54 -row_min_width 14

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The package feeds each supply at bumps on M9, each rail every 80 um along x and y and
# the two rails staggered by half that, so each M9 strap runs under a column of its own
# rail's bumps. M9 is thin, and with M8 straps 40 um apart each bump's current ran up
# to 20 um along a 1.6 um strap, which alone took about 100 mV, so the M9 straps are
# 6 um wide and an M8 strap of each supply lies every 10 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch [expr {$bump_pitch / 8}] -offset [expr {$bump_pitch / 32}]
add_pdn_stripe -grid core -layer M9 -width 6.0 -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps, reached from the M7 straps above.
define_pdn_grid -name partitions -macro -cells {me_part} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# bump sites
# Each M9 strap gets a bump every 80 um, the rows of the two rails staggered by 40 um
# and centred on the die. The sites are written for the sign-off configuration, whose
# IR analysis feeds the grid at them.
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set first_row [expr {($die_height - ($bump_rows - 1) * $bump_pitch - $bump_pitch / 2) / 2}]
file mkdir $build_dir/floorplan
set stream [open $build_dir/floorplan/bumps.txt w]
set bump_count 0
foreach net_name {VDD VSS} row_shift {0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $straps] {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$first_row + ($row + $row_shift) * $bump_pitch}]
      if {$y < $die_height} {
        puts $stream [format "%s %.2f %.2f" $net_name $x $y]
        incr bump_count
      }
    }
  }
}
close $stream
puts "bumps: $bump_count on M9"

# pins
# The fetch streams leave the strip's south end and the results its north end, on M5
# and M7, since about 410 stream pins share the strip's width.
set south_pins {}
set north_pins {}
set west_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match ref_* $name] || [string match cur_* $name]} {
    lappend south_pins $name
  } elseif {[string match md_* $name]} {
    lappend north_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:0-$first_x
set_io_pin_constraint -pin_names $north_pins -region top:0-$first_x
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# scan flops
set swapped [scan_swap_flops scan_en $scan_exclude]
puts "scan flops: $swapped"
global_connect

save_stage $build_dir/floorplan $design
