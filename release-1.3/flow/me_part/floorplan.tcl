source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macros by kind
set banks {}
set current {}
set quarter {}
set bitmap {}
foreach inst [block_instances] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {bank\D*(\d+)} $name -> index]} {
        lappend banks [list $index $inst]
      } else {
        lappend current $inst
      }
    }
    fakeram_256x64 {
      lappend quarter $inst
    }
    fakeram7_256x32 {
      lappend bitmap $inst
    }
    default {
      error "unexpected block $name"
    }
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [llength $current] != 1 || [llength $quarter] != 1 || [llength $bitmap] != 1} {
  error "expected 8 banks and one current, quarter and bitmap SRAM"
}
set bank_order {}
foreach entry $banks {
  lappend bank_order [lindex $entry 1]
}

# cell area once the flops carry scan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# Five face-to-face macro pairs stand along the north edge, and a logic column splits
# them after the third pair, so that the eight banks lie two pairs to either side of the
# shifter. The width comes from the aspect ratio and the height from the cell area at the
# target utilization, in whole rows. The column takes what the pairs leave of the width,
# on a grid common to the sites and the M5 tracks, so that a smaller cell area keeps the
# aspect ratio and does not stretch the die.
set macro_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macro_area 0.0
foreach inst [block_instances] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap [$db findMaster $tap_master]
set tap_cell_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# The spare clusters take their share of the cell area after layout, and count in
# utilization as the standard cells do.
set spare_clusters [spare_cluster_count [expr {$cell_area * (1 + $placement_growth)}] $spare_share $spare_min_flops]
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]

# Taps alternate between rows, so a row holds one every two tap distances and one at
# each end.
# 0.432 um is the least common multiple of the site width and the M4 and M5 pitches
set column_grid 0.432
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set free_area [expr {($cell_area * (1 + $placement_growth) + $spare_area + $tap_area) / $target_utilization}]
  set total_area [expr {$free_area + $macro_area}]
  set column_width [expr {$column_grid * round((sqrt($aspect_ratio * $total_area) - 5 * $pair_width) / $column_grid)}]
  set core_width [expr {$site_width * ceil((5 * $pair_width + $column_width) / $site_width)}]
  set core_height [expr {$row_height * ceil($total_area / $core_width / $row_height)}]
  set strip_rows [expr {floor(($core_height - $macro_height - $row_halo) / $row_height)}]
  set column_rows [expr {floor($macro_height / $row_height)}]
  set taps [expr {$strip_rows * (ceil($core_width / (2 * $tap_distance)) + 2)
    + $column_rows * (ceil($column_width / (2 * $tap_distance)) + 2)}]
  set tap_area [expr {$taps * $tap_cell_area}]
}
# the kept outline stands in for the one that the area gives
if {[info exists kept_outline]} {
  lassign $kept_outline core_width core_height
  set column_width $kept_column_width
  set spare_clusters $kept_spare_clusters
  set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
}
if {$column_width < 14} {
  error [format "logic column of %.2f um is too narrow for tapped rows" $column_width]
}
puts [format "cell area %.0f um2 with scan, spares %.0f um2, outline %.2f x %.2f um (%.2f:1), logic strip %.2f um, logic column %.2f um" \
  $cell_area $spare_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {$core_height - $macro_height}] $column_width]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
# The fakeram has its pins on the left edge, so the west macro of each pair is
# mirrored and both face the shared pin channel. Read data sits low on that edge,
# next to the logic strip.
# The quarter window over the bitmap is the west macro of the first pair, so that the
# space beside the narrow bitmap opens onto the die's west edge, not onto a channel.
# The macros sit on the M4 pitch, so that their pins lie on the tracks, and up to
# one pitch below the north edge.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set macro_y [expr {$m4_pitch * floor(($core_height - $macro_height) / $m4_pitch)}]
set half_y [expr {$macro_y + $macro_height / 2}]

# a column of one macro, or of two stacked, with the lower one against the pin edge
# The quarter window's lowest read-data pin lies 48 nm above its lower edge, which breaks
# the M4 spacing to a macro abutting below, so the lower macro of a stack stands two M4
# pitches lower.
set stack_gap [expr {2 * $m4_pitch}]
proc place_macro_column {column x orient} {
  global macro_width macro_y half_y dbu stack_gap
  if {[llength $column] == 2} {
    lassign $column upper lower
    set lower_width [expr {[[$lower getMaster] getWidth] / double($dbu)}]
    set lower_x [expr {$orient eq "MY" ? $x + $macro_width - $lower_width : $x}]
    place_macro -macro_name [$upper getName] -location [list $x $half_y] -orientation $orient -exact
    place_macro -macro_name [$lower getName] -location [list $lower_x [expr {$macro_y - $stack_gap}]] \
      -orientation $orient -exact
  } else {
    place_macro -macro_name [$column getName] -location [list $x $macro_y] -orientation $orient -exact
  }
}

set pairs [list [list [list $quarter $bitmap] $current] \
  [lrange $bank_order 0 1] [lrange $bank_order 2 3] [lrange $bank_order 4 5] [lrange $bank_order 6 7]]
set x 0.0
for {set pair 0} {$pair < 5} {incr pair} {
  if {$pair == $column_after_pair} {
    set x [expr {$x + $column_width}]
  }
  lassign [lindex $pairs $pair] west east
  place_macro_column $west $x MY
  place_macro_column $east [expr {$x + $macro_width + $pin_channel}] R0
  set x [expr {$x + $pair_width}]
}
foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}

# taps
# Row pieces narrower than 14 um (the pin channels and the pocket beside the
# bitmap SRAM) get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y $row_halo -row_min_width 14

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every SRAM pin is carried to the logic strip over its own macro on M5, so M5
# straps stand over the macros and never in a pin channel, two of each supply over
# each macro. With one of each, and M6 straps 10.8 um apart, the clock buffers at
# the logic column's corners saw 2.3% of drop, mostly along the rails between the
# M5 straps. The M6 straps of each supply lie 5.4 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps are set pair by pair, since the column east of the third pair is not a whole
# number of pairs wide. The column takes the same pattern as far as both straps of a place
# fit in it. Without it the column had one strap of each supply every 12.4 um, and its
# clock buffers saw 3.4% of drop at sign-off.
set strap_offsets [list 1.0 9.36 [expr {$macro_width + $pin_channel + 1.0}] [expr {$macro_width + $pin_channel + 9.36}]]
set column_x [expr {$column_after_pair * $pair_width}]
for {set pair 0} {$pair < 5} {incr pair} {
  set pair_x [expr {$pair * $pair_width + ($pair >= $column_after_pair ? $column_width : 0)}]
  foreach offset $strap_offsets {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_width -spacing 4.06 -offset [expr {$pair_x + $offset}]
  }
}
foreach offset $strap_offsets {
  if {$offset + 4.3 <= $column_width - 0.5} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_width -spacing 4.06 -offset [expr {$column_x + $offset}]
  }
}

# The logic column has no pin channel and its rows end at macro backs, so it gets a
# strap of each supply near each edge and at its middle where the pattern leaves a row
# end 4 to 6 um from the nearest strap of that supply.
# Release 1.2's column also gets a VDD strap near its east edge. Without it the clock
# buffers at the column's north-east corner, 8 um from the nearest VDD strap, saw 1.07% of
# drop at sign-off against 1%.
# Release 1.3's column gets another VDD strap between those of the second and third place
# of the pair pattern, 11.4 um apart, where write-data drivers at the column's north end
# saw 1.16% of drop at 1.2 GHz.
foreach {net offset} [list VDD 1.5 VSS [expr {$column_width / 2 + 0.9}] VDD [expr {$column_width - 3.4}] \
    VSS [expr {$column_width - 1.6}] VDD [expr {$column_width / 2 - 0.55}]] {
  add_pdn_stripe -grid core -layer M5 -nets $net -width 0.12 -pitch $core_width \
    -offset [expr {$column_x + $offset}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pins on the spine edge
# The forward and result buses leave in bit order from the west end of the edge, one
# data bit of each side by side. At the top, a column's slices gather at that end, where
# the buses come in from the interface strip, and so stand under their pins with short
# vertical wires to both partitions of the column. The pins are spread over about half
# the width, so that the slices are not packed into the spine.
# Chain n's scan pins sit over the n-th eighth of the buses' span, on tracks between the
# bus pins. Pins east of that span, over their chains' flops, stood apart from the buses'
# merged edge shapes in the abstract, and the top's router read spacing faults and shorts
# at some of them.
set edge_pins {fwd_valid fwd_ready fwd_kind[0] fwd_kind[1] fwd_ref_request fwd_cur_request fwd_cmd_request}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend edge_pins "fwd_data\[$bit\]" "res_data\[$bit\]"
  if {$bit == 63} {
    lappend edge_pins clk rst_n scan_en
  }
}
lappend edge_pins res_valid res_ready res_last
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ni [concat $edge_pins $scan_pins]} {
    error "port [$port getName] has no place on the edge"
  }
}

set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set first [lsearch -sorted -integer -bisect $tracks [expr {round($pin_start * $dbu)}]]
for {set index 0} {$index < [llength $edge_pins]} {incr index} {
  set track [lindex $tracks [expr {$first + $index * $pin_pitch_tracks}]]
  place_pin -pin_name [lindex $edge_pins $index] -layer M5 -location [list [expr {double($track) / $dbu}] 0] \
    -force_to_die_boundary
}
# A chain's pins keep 0.3 um from the M5 straps. The abstract merges a pin with a strap
# 64 nm beside it into one wide shape, and the top's router read a spacing fault at such a
# pin (scan_out[6] of every upper partition in the first release 1.2 floorplan).
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
proc clear_of_straps {x} {
  global straps dbu
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - round(0.3 * $dbu) && $x < $high + round(0.3 * $dbu)} {
      return 0
    }
  }
  return 1
}
set bus_start [lindex $tracks $first]
set bus_end [lindex $tracks [expr {$first + ([llength $edge_pins] - 1) * $pin_pitch_tracks}]]
set chain_width [expr {double($bus_end - $bus_start) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {round($bus_start + ($chain + 0.5) * $chain_width)}]
  set index [lsearch -sorted -integer -bisect $tracks $centre]
  set index [expr {$index - ($index - $first) % $pin_pitch_tracks + $pin_pitch_tracks / 2}]
  while {![clear_of_straps [lindex $tracks $index]] || ![clear_of_straps [lindex $tracks [expr {$index + $pin_pitch_tracks}]]]} {
    incr index $pin_pitch_tracks
  }
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {0 1} {
    set track [lindex $tracks [expr {$index + $offset * $pin_pitch_tracks}]]
    place_pin -pin_name $pin -layer M5 -location [list [expr {double($track) / $dbu}] 0] -force_to_die_boundary
  }
}

# scan flops
set swapped [scan_swap_flops scan_en $scan_exclude]
puts "scan flops: $swapped"

# spare clusters over the logic strip and the logic column, after the scan swap so that
# their flops stay out of the chains
set spare_regions [list [list 0 0 $core_width $macro_y] \
  [list $column_x $macro_y [expr {$column_x + $column_width}] $core_height]]
place_spare_clusters spare $spare_regions $spare_clusters [[$block findBTerm clk] getNet]
global_connect

save_stage $build_dir/floorplan $design
