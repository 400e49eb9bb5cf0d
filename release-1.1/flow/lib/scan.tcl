proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ASAP7 has scan flops only with a QN output, so DFFHQN maps one to one
proc scan_swap_flops {scan_enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "port $scan_enable has no net"
  }

  set swaps {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] || [scan_excluded [$inst getName] $exclude]} {
      continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      error "[$inst getName]: $master_name has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    lappend swaps [list $inst $twin]
  }

  foreach swap $swaps {
    lassign $swap inst twin
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
  }

  # synthesis ties the test enable of the clock gates that it adds low
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set test_enable [$inst findITerm SE]
      if {[$test_enable getNet] ne $enable_net} {
        $test_enable disconnect
        $test_enable connect $enable_net
      }
    }
  }
  return [llength $swaps]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# up the west half of the group and down the east half, in bands
proc scan_chain_order {group band} {
  set group [lsort -integer -index 1 $group]
  set half [expr {[llength $group] / 2}]
  set order {}
  foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      if {$row % 2 == 1} {
        set x [expr {-$x}]
      }
      lappend keyed [list [expr {$direction * $row}] $x [lindex $flop 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc output_net {inst term} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# a tie or buffer that drove a port before stitching is removed with its dead fan-in
proc remove_dead_drivers {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach driver $drivers {
    if {[[$driver getMaster] isBlock]} {
      return
    }
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

proc connect_scan_out {port net} {
  set old_net [$port getNet]
  if {$old_net eq $net} {
    return
  }
  $port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  $port connect $net
}

# Chain n runs through its share of the scan flops and ends at scan_out[n]. From the input
# end it starts at scan_in[n]. From the output end it starts on the net that drove
# scan_out[n] before stitching, so that a chain already carried in the netlist (the top's,
# through its partitions) keeps its order and takes the flops at its far end.
proc scan_stitch_chains {chain_count scan_in scan_out {start input}} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 [scan_flops]]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }
  set band [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 4}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set order [scan_chain_order [lrange $flops $first $last] $band]
    set out_port [$block findBTerm "$scan_out\[$chain\]"]

    if {$start eq "output"} {
      # The pins on the port's net move to a net of their own, and the port's net goes once
      # the port leaves it, so that no net keeps the port's name without the port.
      set port_net [$out_port getNet]
      if {$port_net eq "NULL"} {
        error "port $scan_out\[$chain\] has no net to start from"
      }
      set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $previous
      }

      # the chain arrives from the east, so its flops are taken from their east half first
      set order [lreverse $order]
    } else {
      set in_port [$block findBTerm "$scan_in\[$chain\]"]
      set previous [$in_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
        $in_port connect $previous
      }
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }

    connect_scan_out $out_port $previous
    puts "scan chain $chain: [llength $order] flops from the $start end"
  }
}
