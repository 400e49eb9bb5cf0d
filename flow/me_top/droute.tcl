set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/droute
file mkdir $stage_dir
read_db $build_dir/route/$design.odb
read_guides $build_dir/route/$design.guide
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]
check_antennas -report_file $stage_dir/antenna.rpt

save_stage $stage_dir $design
