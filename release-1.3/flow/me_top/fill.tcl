set lef_only 1
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/fill
file mkdir $stage_dir
read_db $build_dir/balance/$design.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $stage_dir $design
