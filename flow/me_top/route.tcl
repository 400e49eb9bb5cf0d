source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $build_dir/place/$design.odb
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -guide_file $stage_dir/$design.guide -congestion_report_file $stage_dir/congestion.rpt \
  -allow_congestion -verbose
report_overflow $stage_dir/congestion.rpt $stage_dir/overflow.txt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 1 > $stage_dir/timing.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1

save_stage $stage_dir $design
