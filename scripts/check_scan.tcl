source [file join [file dirname [info script]] checks.tcl]

set block [load_layout]
set chain_count [setting SCAN_CHAINS]
set exclude [setting SCAN_EXCLUDE none]
set balance [setting SCAN_BALANCE 1]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# chain elements reached from a net through buffers and inverters: scan inputs of
# flops, lockup latches, scan inputs of partitions and scan output ports
proc chain_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend sinks [list port $port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    if {[string match SDF* $master_name] && $term eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[regexp {^D[HL]Lx} $master_name] && $term eq "D"} {
      lappend sinks [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $term]} {
      lappend sinks [list block $iterm]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      lappend sinks {*}[chain_sinks [output_net $inst]]
    }
  }
  return $sinks
}

# through buffers and an even number of inverters, as repair builds its trees
proc driven_from_port {net port_name} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq $port_name} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_inverter $driver]} {
      incr inversions
    } elseif {![is_buffer $driver]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set failures {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend failures "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 1000000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend failures "chain $chain splits or stops after $length flops ([llength $sinks] next elements)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at [$object getName]"
      }
      set ended 1
      break
    }
    if {$kind eq "block"} {
      set term [[$object getMTerm] getName]
      regsub {scan_in} $term scan_out out_term
      set net [[[$object getInst] findITerm $out_term] getNet]
      continue
    }
    if {[dict exists $visited [$object getName]]} {
      lappend failures "chain $chain meets [$object getName] twice"
      break
    }
    dict set visited [$object getName] $chain
    if {$kind eq "flop"} {
      incr length
      if {![driven_from_port [[$object findITerm SE] getNet] scan_en]} {
        lappend failures "[$object getName]: SE is not driven by scan_en"
      }
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend lengths $length
}

# every flop but the excluded ones is a scan flop on a chain, and clock gates take scan_en
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] && ![dict exists $visited $name]} {
    lappend failures "$name is on no chain"
  } elseif {[string match DFF* $master_name]} {
    set allowed 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend failures "$name ($master_name) is no scan flop"
    }
  } elseif {[string match ICG* $master_name]} {
    if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend failures "$name: clock gate test enable is not driven by scan_en"
    }
  }
}

if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $balance} {
  lappend failures "chain lengths $lengths differ by more than $balance"
}
verdict scan $failures "$chain_count chains of [join $lengths {, }] flops"
