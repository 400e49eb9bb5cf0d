set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/cts
file mkdir $stage_dir
read_db $build_dir/place/$design.odb
pad_write_drivers
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SRAMs stay on the tree. Hung on the register tree after it was built, their clock
# pins lay 25 to 90 um from the nearest leaf driver, arrived late, and hold repair at
# their inputs took 3,022 buffers against 667 with the tree builder's own branches.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
  {*}[tool_args clock_tree_synthesis]
repair_clock_nets

# The port budgets count from the mean arrival at the registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints_tree.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew.rpt

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_corner_slack $corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_design_area

save_stage $stage_dir $design
