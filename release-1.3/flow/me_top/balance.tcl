set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/balance.tcl

set stage_dir $build_dir/balance
file mkdir $stage_dir
read_db $build_dir/droute/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
# repair keeps the ports' guard bands, see setup.tcl
set ::port_hold_guard $input_hold_guard
set ::register_output_hold_guard $register_output_hold_guard
set ::port_setup_guard $input_setup_guard
set ::rate_control_setup_guard $rate_control_setup_guard
set ::port_output_hold_guard $output_hold_guard
read_constraints $sdc_file $stage_dir/constraints.log
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed arrivals of the taps differ from the global-route estimate by up to 40 ps,
# so the taps, the register port's gate and the columns of partitions are balanced here,
# on extracted parasitics, to the mean arrival over all registers of the hierarchy at SS
# and FF. Each round adds or takes out delay cells ahead of the groups' taps and routes
# the changed nets again.
set part_registers [balance_part_registers $part_views/me_part.v]
set part_means [balance_part_means $part_views $corners]
set tap_groups [balance_groups]
balance_extract $stage_dir/$design.spef

proc balance_round {name edit} {
  global block stage_dir design
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [balance_cell_state $inst]
  }
  set start_nets [balance_net_pins]
  global_route -start_incremental
  set changed [uplevel #0 $edit]
  balance_legalize $start_cells
  global_route -end_incremental -guide_file $stage_dir/$design.guide -allow_congestion
  set unrouted [balance_unroute $start_nets]
  puts "$name: $unrouted nets routed again"
  if {$unrouted > 0} {
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}[tool_args detailed_route]
  }
  balance_extract $stage_dir/$design.spef
  return $changed
}

remove_fillers
for {set round 0} {$round < 4} {incr round} {
  set measured [balance_measure $tap_groups $corners $part_means $part_registers]
  puts "tap balance round $round"
  balance_report $measured $corners
  set changed [balance_round "tap balance round $round" \
    [list balance_adjust $measured $corners clock_balance_$round [expr {$round > 0}]]]
  if {$changed == 0} {
    break
  }
}
puts "tap balance"
balance_report [balance_measure $tap_groups $corners $part_means $part_registers] $corners
report_corner_slack $corners

# timing on the balanced clocks
# Setup and hold were repaired at global route against the estimated arrivals, so both
# are repaired again here on the extracted parasitics.
balance_round "repair" {
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_padding_args
  repair_timing -setup
}
report_corner_slack $corners
report_tns -min -digits 1
check_antennas -report_file $stage_dir/antenna.rpt

save_stage $stage_dir $design
