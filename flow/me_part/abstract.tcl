source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/abstract
file mkdir $stage_dir
read_db $build_dir/place/$design.odb

# Everything below M7 is closed over the partition, so the top crosses it on M7 only.
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# views carry no driving cell, since its delay would count in every arc
set views_without_driver 1
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_ss -cell_name $design $stage_dir/${design}_ss.lib
