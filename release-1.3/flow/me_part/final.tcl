set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/final
file mkdir $stage_dir
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# extracted timing at both corners
open_extract $platform_dir [lmap macro $sram_masters {string cat $platform_dir/lef/ $macro .lef}] $stage_dir/$design.spef
report_corner_slack $corners

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

# supplies
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage_dir $design
write_verilog $stage_dir/$design.v
