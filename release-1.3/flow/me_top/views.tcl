# Each corner's timing view is written in a session of its own, with the partition's view
# of the same corner, since with several corners loaded every view takes the slow corner's
# clock-to-output.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count [flow_setting THREADS 4]

# The setup lets the slow partition view stand in for a missing corner, which would give
# this view the partition's slow delays.
if {[llength [get_libs -quiet me_part_$corners]] == 0} {
  error "no partition view at $corners in $part_views"
}

set stage_dir $build_dir/views
file mkdir $stage_dir
read_db $build_dir/final/$design.odb

# M1 to M8 are closed over the top. The layout tool can keep the real shapes along the
# edge, as in the partition's abstract, so that the encoder reaches the signal pins there.
# Nothing here is saved.
if {$corners eq "SS"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }

  # The encoder's bumps land on the M9 straps, which are the VDD and VSS pins. The abstract
  # writer closes every layer that holds wiring, pins and all, so the straps and the vias
  # up to them are taken out of the wiring to leave M9 open. A strap that is no pin would
  # then be missing from the abstract, so the pin shapes must account for every strap.
  set bump_layer [[ord::get_db_tech] findLayer M9]
  foreach net [$block getNets] {
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
          if {$layer eq $bump_layer} {
            incr straps
          }
        }
        if {$layer eq $bump_layer} {
          odb::dbSBox_destroy $box
        }
      }
    }
    if {$straps == 0} {
      continue
    }
    set pin_shapes 0
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $bump_layer} {
            incr pin_shapes
          }
        }
      }
    }
    if {$pin_shapes < $straps} {
      error "[$net getName] has $straps straps on M9 but $pin_shapes pin shapes there"
    }
    puts "[$net getName]: $straps straps on M9, $pin_shapes pin shapes"
  }

  set abstract_args [tool_args write_abstract_lef]
  if {$abstract_args eq ""} {
    set abstract_args -bloat_occupied_layers
  }
  write_abstract_lef {*}$abstract_args $stage_dir/$design.lef
}

# views carry no driving cell, since its delay would count in every arc
set ::views_without_driver 1
set ::clock_tree_built 1
# The settings of the repair's guard bands share two of the constraints' names, and the
# final timing and the views are read without any guard band.
unset -nocomplain ::rate_control_setup_guard ::register_output_hold_guard
read_constraints $sdc_file $stage_dir/constraints_$corners.log
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corners -cell_name $design $stage_dir/${design}_$corners.lib
