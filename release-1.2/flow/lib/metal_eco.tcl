# registers by their name in the RTL, as synthesis kept them
proc eco_registers {} {
  global eco_register_index
  set eco_register_index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
      dict set eco_register_index $register $inst
    }
  }
}

proc eco_register {name} {
  global eco_register_index
  if {![dict exists $eco_register_index $name]} {
    error "no register $name"
  }
  return [dict get $eco_register_index $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc eco_kind {inst} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# the net ahead of the buffers that repair put on a net, and the inversions on the way
proc eco_through_buffers {net {inverting 0}} {
  set inversions 0
  while 1 {
    set inst [[eco_driver $net] getInst]
    set kind [eco_kind $inst]
    if {$kind in {BUF HB1 HB2 HB3 HB4}} {
      set net [eco_pin_net $inst A]
    } elseif {$inverting && $kind eq "INV"} {
      set net [eco_pin_net $inst A]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

# the enable of the clock gate ahead of a register, through the tree's buffers
proc eco_gate_enable {register} {
  set net [eco_pin_net $register CLK]
  while 1 {
    set inst [[eco_driver $net] getInst]
    set kind [eco_kind $inst]
    if {$kind eq "ICG"} {
      return [eco_pin_net $inst ENA]
    }
    if {$kind ni {BUF CKINVDC INV}} {
      error "[$register getName] is clocked through [$inst getName] ([$inst getMaster] getName), no clock gate"
    }
    set net [eco_pin_net $inst A]
  }
}

# Free spare cells: every input on the cluster's tie net (a flop's clock aside) and no
# load on the output. Spares that an earlier ECO took stay out of the pool.
proc eco_spare_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} {
        return 0
      }
    }
  }
  return 1
}

proc eco_spares {} {
  global eco_spare_pool
  set eco_spare_pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && ![string match TIE* [[$inst getMaster] getName]]
        && [eco_spare_free $inst $cluster]} {
      dict lappend eco_spare_pool [[$inst getMaster] getName] $inst
    }
  }
}

# the free spare of a master nearest to a point (dbu), taken off the pool
proc eco_take_spare {master_name x y} {
  global eco_spare_pool eco_taken
  if {![dict exists $eco_spare_pool $master_name]} {
    error "no spare $master_name"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $eco_spare_pool $master_name] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every spare $master_name is taken"
  }
  dict set eco_spare_pool $master_name [lsearch -all -inline -not -exact [dict get $eco_spare_pool $master_name] $best]
  lappend eco_taken [list [$best getName] $master_name [expr {$best_distance / 1000.0}]]
  return $best
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare of the kind near a cell, its pins joined to the nets given as pin net pairs
proc eco_cell {kind near pins} {
  global eco_touched spare_vt
  lassign [eco_location $near] x y
  set inst [eco_take_spare ${kind}_ASAP7_75t_$spare_vt $x $y]
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  return $inst
}

# Spare gates and their tie nets are kept from repair, and the database refuses to rewire
# a kept cell or net, so each is freed for the edit and kept again after it.
proc eco_connect {inst pin net} {
  global eco_touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set eco_touched [$old getName] 1
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  dict set eco_touched [$net getName] 1
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# pins and their nets, to find what a later edit touched
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Register endpoints whose hold at FF is under the margin take a free spare buffer ahead
# of their pin, where setup at SS has room for it. Times in ps.
proc eco_hold_buffers {margin setup_room} {
  set taken 0
  foreach path_end [find_timing_paths -path_delay min -corner FF -slack_max $margin -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set start [get_property [get_property $path_end startpoint] full_name]
    if {[get_property $pin is_port] || [llength [get_ports -quiet $start]] > 0} {
      continue
    }
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]
    if {$setup < $setup_room} {
      puts [format "hold at %s: %.1f ps, setup %.1f ps leaves no room" [get_full_name $pin] \
        [get_property $path_end slack] $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set buffered [eco_net eco_hold_[incr taken]]
    set buffer [eco_cell BUFx4 $inst [list A $net Y $buffered]]
    eco_connect $inst $pin_name $buffered
    puts [format "hold at %s: %.1f ps, buffered by %s" [get_full_name $pin] [get_property $path_end slack] \
      [$buffer getName]]
  }
  return $taken
}
