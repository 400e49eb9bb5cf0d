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

# bump lattice
# Each rail has a bump every sixth of the column pitch (38.02 um) along x and y, and the
# two rails are staggered by half that. The lattice is set so that every partition's
# centre lies midway between a VDD and a VSS column, which also puts a column of each
# rail 4.75 um inside one edge of every partition.
set rail_pitch [expr {$column_pitch / 6}]
set bump_step [expr {$rail_pitch / 2}]
set vdd_column [expr {$first_x + $part_width / 2 - $bump_step / 2}]

# partition pin straps
# Sign-off draws a block's current at the centre and at both end pieces of each of its
# M6 pin straps, so the top's M7 straps are set right over those three places in every
# partition, and an M8 strap of each supply lies every 5.4 um along the pins. The two
# rows' pins are 1.77 um out of step, so the M8 straps lie midway between them.
set pin_centres {}
foreach mpin [[$part_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$part_master getWidth] / 2} {
      lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set pin_centres [lsort -integer $pin_centres]
set pin_pitch [expr {[lindex $pin_centres 1] - [lindex $pin_centres 0]}]
set upper_phase [expr {([dict get $row_y upper] + [lindex $pin_centres 0]) % $pin_pitch}]
set lower_phase [expr {([dict get $row_y lower] + $part_dbu - [lindex $pin_centres 0]) % $pin_pitch}]
if {abs($upper_phase - $lower_phase) > $pin_pitch / 2} {
  set lower_phase [expr {$lower_phase + ($lower_phase < $upper_phase ? $pin_pitch : -$pin_pitch)}]
}
set m8_offset [expr {(($upper_phase + $lower_phase) / 2 + $pin_pitch) % $pin_pitch / double($dbu)}]
set m8_pitch [expr {$pin_pitch / double($dbu)}]
puts [format "M6 pins every %.2f um, rows at phase %.3f and %.3f um, M8 at %.3f um" $m8_pitch \
  [expr {$upper_phase / double($dbu)}] [expr {$lower_phase / double($dbu)}] $m8_offset]

# M9 is 0.4 ohm a square in sign-off and may be at most 2 um wide, so each rail has a
# 1.6 um strap every 5.43 um, three of them under every bump of that rail. The pitch is
# two sevenths of the bump step, so that VDD straps are centred under the VDD columns
# and VSS straps under the VSS columns.
# The pitch is kept to an even number of 1 nm grid steps, since the grid generator rounds
# half of it less the width up to the grid and then finds the pitch too small.
set m9_pitch [expr {0.002 * floor($bump_step / 3.5 / 0.002)}]
set m9_offset [expr {fmod($vdd_column, $m9_pitch)}]
if {$m9_offset < 0.8} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7

# The strip's last VDD strap on M5 lies 10.3 um from its east edge, where hold buffers
# crowd at the fetch pins and the rails alone took 5.4 mV, so a pair of M5 straps runs
# along that edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.3 -pitch 1.0 -offset [expr {$first_x - 1.1}] \
  -number_of_straps 1 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps. A pair of M7 straps stands over the
# west end, the centre and the east end of each partition, besides the core's.
# The vias from M6 to M7 are 28-cut arrays at a 78 nm pitch, 0.29 ohm each.
# The core grid's M5 straps stop 0.5 um short of the partitions. Cut at the edge, they
# ended where the rows' grid put them, 29 nm from the partition's own shapes on the
# lower row of release 1.1, which broke the M5 spacing at every strap there.
define_pdn_grid -name partitions -macro -cells {me_part} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
foreach offset [list 0.4 [expr {$part_width / 2 - 0.45}] [expr {$part_width - 1.45}]] {
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.3 -pitch 2.0 -offset $offset \
    -number_of_straps 1 -snap_to_grid -starts_with POWER
}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
pdngen

# bump sites
# Pads are 16 um and are kept inside the die. Each bump feeds the grid at nine points,
# on the three straps of its rail under the pad at its centre and 6.4 um either side.
# The sites go to bumps.txt and the feed points, in the form of the sign-off
# configuration's power sources, to sources.toml.
set pad_half 8.0
set strap_half 0.8
set first_column [expr {int(ceil(-$vdd_column / $bump_step))}]
set last_column [expr {int(floor(($die_width - $vdd_column) / $bump_step))}]
set row_count [expr {int(floor(($die_height - 2 * $pad_half) / $bump_step)) + 1}]
set first_row [expr {($die_height - ($row_count - 1) * $bump_step) / 2}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  dict set m9_straps $net_name [lsort -real -unique $straps]
}

file mkdir $build_dir/floorplan
set sites [open $build_dir/floorplan/bumps.txt w]
set bump_count 0
dict set points VDD {}
dict set points VSS {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set x [expr {min(max($vdd_column + $column * $bump_step, $pad_half), $die_width - $pad_half)}]
  for {set row [expr {($column - $first_column) % 2}]} {$row < $row_count} {incr row 2} {
    set y [expr {$first_row + $row * $bump_step}]
    set straps_under 0
    foreach strap [dict get $m9_straps $net_name] {
      if {abs($strap - $x) <= $pad_half - $strap_half} {
        foreach shift {-6.4 0.0 6.4} {
          dict lappend points $net_name [format {["M9", %.3f, %.2f]} $strap [expr {$y + $shift}]]
        }
        incr straps_under
      }
    }
    if {$straps_under == 0} {
      error [format "no %s strap under the bump at %.2f %.2f" $net_name $x $y]
    }
    puts $sites [format "%s %.3f %.2f %d" $net_name $x $y $straps_under]
    incr bump_count
  }
}
close $sites

set stream [open $build_dir/floorplan/sources.toml w]
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  set entries [dict get $points $net_name]
  for {set index 0} {$index < [llength $entries]} {incr index 3} {
    set line [join [lrange $entries $index [expr {$index + 2}]] ", "]
    puts $stream "  $line[expr {$index + 3 < [llength $entries] ? "," : ""}]"
  }
  puts $stream "\]"
}
close $stream
puts [format "bumps: %d on M9, each rail every %.3f um, %d and %d feed points" $bump_count $rail_pitch \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

# pins
# Release 1.3 drops into release 1.2's place on the chip, so every signal pin takes the
# layer and shape that it has in release 1.2's abstract, from the table that
# scripts/abstract_pins.py wrote of it. Placed again by the pin placer, 679 of the 710
# pins moved, by up to 50 um.
set stream [open $project_dir/tests/cases/abstract/me_top_release12.txt]
set table [read $stream]
close $stream
set placed {}
foreach line [split $table \n] {
  if {[regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
    if {[$block findBTerm $name] eq "NULL" || [dict exists $placed $name]} {
      error "release 1.2's pin $name is no port of this netlist, or has two shapes"
    }
    dict set placed $name 1
    set port [$block findBTerm $name]
    foreach bpin [$port getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] \
      {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
  }
}
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[dict size $placed] != $signal_ports} {
  error "[dict size $placed] pins placed from release 1.2's table, $signal_ports signal ports"
}
puts "pins: [dict size $placed] at release 1.2's places"

# scan flops
set swapped [scan_swap_flops scan_en $scan_exclude]
puts "scan flops: $swapped"

# revision ties
# Each bit's high and low tie stand side by side in the middle of the strip, where the
# register file's read logic gathers, so that a metal edit can move the bit from one to
# the other.
spare_collect_placed
set tie_pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach tie {low high} {
    set inst [$block findInst "u_axil_regs.g_revision\\\[$bit\\\].u_bit.u_$tie"]
    if {$inst eq "NULL"} {
      error "revision bit $bit has no $tie tie"
    }
    $inst setDoNotTouch 1
    lappend pair $inst
  }
  set x [expr {round(($first_x / 2 + ($bit / 4 - 0.5) * 2.0) * $dbu)}]
  set y [expr {round(($die_height / 2 + ($bit % 4) * $row_height) * $dbu)}]
  place_cell_run $pair $x $y [expr {round(5.0 * $dbu)}]
  incr tie_pairs
}
puts "revision tie pairs: $tie_pairs"

# spare clusters over the strip and the spine, after the scan swap so that their flops
# stay out of the chains
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spare_clusters [spare_cluster_count [expr {$cell_area * (1 + $spare_growth)}] $spare_share $spare_min_flops]
set spine_bottom [expr {([dict get $row_y lower] + $part_dbu) / double($dbu)}]
set spine_top [expr {[dict get $row_y upper] / double($dbu)}]
set spare_regions [list [list 0 0 $first_x $die_height] [list $first_x $spine_bottom $die_width $spine_top]]
place_spare_clusters spare $spare_regions $spare_clusters [[$block findBTerm clk] getNet]
global_connect

save_stage $build_dir/floorplan $design
