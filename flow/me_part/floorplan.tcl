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
# The width is set by five face-to-face macro pairs and the height by the cell area,
# in whole rows.
set macro_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$site_width * ceil(5 * $pair_width / $site_width)}]
set macro_area 0.0
foreach inst [block_instances] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap [$db findMaster $tap_master]
set tap_cell_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set core_height [expr {$macro_height + 2.16}]
for {set pass 0} {$pass < 3} {incr pass} {
  set strip_rows [expr {($core_height - $macro_height - $row_halo) / $row_height}]
  set tap_area [expr {$strip_rows * (ceil($core_width / $tap_distance) + 2) * $tap_cell_area}]
  set free_area [expr {($cell_area * (1 + $placement_growth) + $tap_area) / $target_utilization}]
  set core_height [expr {$row_height * ceil(($free_area + $macro_area) / $core_width / $row_height)}]
}
puts [format "cell area %.0f um2 with scan, outline %.2f x %.2f um, logic strip %.2f um" \
  $cell_area $core_width $core_height [expr {$core_height - $macro_height}]]

initialize_floorplan -site [$site getName] -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
# The fakeram has its pins on the left edge, so the west macro of each pair is
# mirrored and both face the shared pin channel. Read data sits low on that edge,
# next to the logic strip.
# The macros sit on the M4 pitch, so that their pins lie on the tracks, and up to
# one pitch below the north edge.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set macro_y [expr {$m4_pitch * floor(($core_height - $macro_height) / $m4_pitch)}]
set half_y [expr {$macro_y + $macro_height / 2}]
set columns [concat [lrange $bank_order 0 3] $current [list [list $quarter $bitmap]] [lrange $bank_order 4 7]]
for {set pair 0} {$pair < 5} {incr pair} {
  set west [lindex $columns [expr {2 * $pair}]]
  set east [lindex $columns [expr {2 * $pair + 1}]]
  set west_x [expr {$pair * $pair_width}]
  set east_x [expr {$west_x + $macro_width + $pin_channel}]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY -exact
  if {[llength $east] == 2} {
    lassign $east top bottom
    place_macro -macro_name [$top getName] -location [list $east_x $half_y] -orientation R0 -exact
    place_macro -macro_name [$bottom getName] -location [list $east_x $macro_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0 -exact
  }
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

# Straps are kept sparse on M5 because every SRAM pin is carried to the logic
# strip over its own macro on that layer. Four straps fall on each pair and
# none in a pin channel.
set strap_pitch [expr {$pair_width / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - 0.12}] -offset 2.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pins on the spine edge
set edge_pins {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    lappend edge_pins [$port getName]
  }
}
set_io_pin_constraint -pin_names $edge_pins -region bottom:*
set chain_width [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x0 [expr {$chain * $chain_width}]
  set x1 [expr {$x0 + $chain_width}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region bottom:$x0-$x1
}
place_pins -hor_layers M4 -ver_layers M5

# scan flops
set swapped [scan_swap_flops scan_en $scan_exclude]
puts "scan flops: $swapped"
global_connect

save_stage $build_dir/floorplan $design
