source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir
read_db $build_dir/floorplan/$design.odb
read_constraints $sdc_file $stage_dir/constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set stream [open $stage_dir/routing_layers.txt w]
puts $stream "signal $signal_layers\nclock $clock_layers"
close $stream

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_column [$die xMax]
foreach inst [block_instances] {
  set first_column [expr {min($first_column, [[$inst getBBox] xMin])}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# an output port's driver, and the register behind it when the driver is a gate
proc port_register {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    lappend cells $driver
    if {[is_register $driver]} {
      continue
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        foreach far [[$pin getNet] getITerms] {
          if {[$far isOutputSignal] && [is_register [$far getInst]]} {
            lappend cells [$far getInst]
          }
        }
      }
    }
  }
  return $cells
}

# Output registers of the fetch streams and the results are fenced at their end of the
# interface strip, since timing-driven placement pulls them toward the spine, where
# their data comes from, and leaves the port path a whole strip long. The input side
# needs no fence: the stream entry is drawn to its many pins anyway.
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.1f x %.1f um" $name [llength $cells] \
    [microns [expr {[lindex $box 2] - [lindex $box 0]}]] [microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
}

set south {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  if {[string match ref_* $name] || [string match cur_* $name]} {
    lappend south {*}[port_register $port]
  } elseif {[string match md_* $name]} {
    lappend north {*}[port_register $port]
  }
}
set south [lsort -unique $south]
set north [lsort -unique $north]
set south_top [expr {round([cell_area $south] / $first_column / $port_density)}]
set north_bottom [expr {[$die yMax] - round([cell_area $north] / $first_column / $port_density)}]
fence south_ports [list 0 0 $first_column $south_top] $south
fence north_ports [list 0 $north_bottom $first_column [$die yMax]] $north

# spine between the rows of partitions
# The lower row stands 37 nm above the die's edge for pin access, so the rows are told
# apart by the die's middle.
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [block_instances] {
  set box [$inst getBBox]
  if {[$box yMin] > $die_middle} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# lockup latches ahead of the partitions
# The eight latches ahead of a partition are fenced in the spine at that partition's clock
# pin, because the clock tree hangs them on its tap. Placed loose, legalization spread
# them up to 110 um along the spine, and the tap's wire to them broke the clock slew limit.
# The fences keep clear of the spine's middle row, where the trunk and its taps stand.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set middle_row [expr {$die_middle / $row_height}]
set lockup_fence_width 6.48
set half_width [expr {round($lockup_fence_width * $dbu / 2) / $site_width * $site_width}]
set lockups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_lockup_part(\d+)\.} [$inst getName] -> index]} {
    dict lappend lockups $index $inst
  }
}
if {[dict size $lockups] != 8} {
  error "lockup latches found ahead of [dict size $lockups] partitions, not 8"
}
dict for {index latches} $lockups {
  set part [$block findInst u_part$index]
  set x [expr {round([clock_pin_x [$part findITerm clk]] * $dbu) / $site_width * $site_width}]
  if {[[$part getBBox] yMin] > $die_middle} {
    set first_row [expr {$middle_row + 2}]
  } else {
    set first_row [expr {$middle_row - 3}]
  }
  fence lockup_part$index [list [expr {$x - $half_width}] [expr {$first_row * $row_height}] \
    [expr {$x + $half_width}] [expr {($first_row + 2) * $row_height}]] $latches
}

# request stages by column
# Each request stage is fenced in two rows of the spine at the west end of the column that
# it stands in, stage i a step further east than stage i - 1, so that the wire from a
# stage to the next, one column west, is shorter than the column pitch. Placed loose, two
# stages of column 3 stood 460.6 um apart.
set stage_cells {}
foreach inst [$block getInsts] {
  set place [request_stage [$inst getName]]
  if {$place ne ""} {
    dict lappend stage_cells $place $inst
  }
}
set first_row [expr {$middle_row + 5}]
dict for {place cells} $stage_cells {
  lassign $place column stage
  set west [expr {[[[$block findInst u_part[expr {2 * $column}]] getBBox] xMin] / $site_width * $site_width
    + round($stage * $request_step * $dbu) / $site_width * $site_width}]
  set width [expr {round([cell_area $cells] / $request_density / (2 * $row_height)) / $site_width * $site_width + $site_width}]
  fence request_column${column}_stage$stage [list $west [expr {$first_row * $row_height}] [expr {$west + $width}] \
    [expr {($first_row + 2) * $row_height}]] $cells
}

# The rate-control request registers stand at their pins on the west edge, beside the
# spine, rather than along it.
set rate_requests {}
set rate_pins_low [$die yMax]
set rate_pins_high [$die yMin]
foreach port [$block getBTerms] {
  if {[string match rc_request* [$port getName]]} {
    lappend rate_requests {*}[port_register $port]
    set rate_pins_low [expr {min($rate_pins_low, [[$port getBBox] yMin])}]
    set rate_pins_high [expr {max($rate_pins_high, [[$port getBBox] yMax])}]
  }
}
set rate_requests [lsort -unique $rate_requests]
set rate_rows [expr {max(2, round(ceil([cell_area $rate_requests] / $first_column / $port_density / $row_height)))}]
set rate_low [expr {$row_height * int(($rate_pins_low + $rate_pins_high) / 2 / $row_height - $rate_rows / 2)}]
fence rate_requests [list 0 $rate_low $first_column [expr {$rate_low + $rate_rows * $row_height}]] $rate_requests

# first placement, for the chain order only
global_placement -density $placement_density -skip_routability

# The partitions' chains are carried in the netlist, from scan_in through a lockup latch
# ahead of each partition to one behind u_part7, which drives scan_out. The top's own
# flops go between that last latch and scan_out.
scan_stitch_chains $scan_chains scan_in scan_out output
global_connect

global_placement -timing_driven -density $placement_density

# The latch behind u_part7 stands beside the first of the top's own flops on its chain,
# and the clock tree hangs it on the top's register tree with that flop. The long way
# from u_part7 then lies ahead of the latch, where the path has a whole cycle, and only a
# short hop follows it in the half cycle to the flop.
set tail_latches 0
foreach inst [$block getInsts] {
  if {![string match u_scan_lockup_top.* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
      $inst setLocation {*}[$flop getLocation]
      $inst setOrient [$flop getOrient]
      incr tail_latches
    }
  }
}
if {$tail_latches != $scan_chains} {
  error "$tail_latches lockup latches behind u_part7 placed beside a flop, not $scan_chains"
}

buffer_ports
estimate_parasitics -placement

# The scan enable's tree, which is not repaired again after routing, came out up to 14 ps
# over the 320 ps limit once routed, so repair keeps a margin.
repair_design -slew_margin $slew_margin

# The scan inputs are constant under case analysis in this mode, so repair sees no slew
# on their nets, which run from the west edge to the lockup latches ahead of u_part0 and
# must meet the limit in shift mode. Each gets repeaters up the strip to the spine and
# along it to its latch. Case analysis also keeps shift-mode hold from repair, and chains
# that started at a flop in the strip missed it by up to 8 ps at FF, so a few delay
# buffers follow the port's repeater on every scan input.
proc chain_buffer {name master point net} {
  set buffer [clock_buffer $name $master $point]
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm Y] connect $driven
  return $driven
}

set spine_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set strip_x [expr {[microns $first_column] / 2}]
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
  set far_x 0
  foreach iterm [$net getITerms] {
    set far_x [expr {max($far_x, [clock_pin_x $iterm])}]
  }
  set points [list [list $strip_x $port_y] [list $strip_x $spine_y]]
  for {set x [expr {$strip_x + $repeater_pitch}]} {$x < $far_x} {set x [expr {$x + $repeater_pitch}]} {
    lappend points [list $x $spine_y]
  }
  set loads [$net getITerms]
  set name [string map {[ _ ] {}} [$port getName]]
  set driven [chain_buffer ${name}_repeater_0 $repeater_master [lindex $points 0] $net]
  for {set index 0} {$index < $scan_delay_buffers} {incr index} {
    set driven [chain_buffer ${name}_delay_$index $delay_buffer [lindex $points 0] $driven]
  }
  set index 1
  foreach point [lrange $points 1 end] {
    set driven [chain_buffer ${name}_repeater_$index $repeater_master $point $driven]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  puts [format "%s: %d repeaters to %.0f um" [$port getName] [llength $points] $far_x]
}
global_connect

# Setup repair sees no timing on these nets and took the repeaters and the port buffer
# of scan_in[5] out again, so the buffers behind every scan input are held until the
# last repair of the route stage.
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]]} {
    foreach inst [port_buffers $port] {
      $inst setDoNotTouch 1
    }
  }
}

detailed_placement
check_placement -verbose

# timing at the slow corner, the partitions by their placed model
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_constrained_endpoints $stage_dir/unconstrained.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/endpoints.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

# supplies
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage_dir $design
write_verilog $stage_dir/$design.v
