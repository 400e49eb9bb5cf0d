set lef_only 1
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/[flow_setting STAGE final]
read_def $stage_dir/$design.def

save_image -width [flow_setting PICTURE_WIDTH 1600] $stage_dir/$design.png

# the heat map is filled only once the first image has been drawn
gui::dump_heatmap Placement $stage_dir/density.csv
save_image -width 1600 -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/density.png

# without the power grid, so that the partitions, the spine, the strip and the top's cells show
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/cells.png

# the spare clusters alone beside the macros; the other cells are taken out of this
# session only
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $stage_dir/spares.png
save_image -width 1600 -area {0 0 300 296} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $stage_dir/spares_west.png
