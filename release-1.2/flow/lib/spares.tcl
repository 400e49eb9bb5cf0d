# spare cluster, left to right in one row
# The flops are the smallest that the updated kit allows. The low tie holds every input
# of the cluster, and the high tie is free for an ECO.
set spare_mix {
  DFFHQNx2 DFFHQNx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1
  XOR2x1 INVx2 INVx2 BUFx4 BUFx4 TIEHIx1 TIELOx1
}
set spare_vt R

proc spare_master {kind} {
  global spare_vt
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no spare cell $kind"
  }
  return $master
}

proc spare_cluster_width {} {
  global spare_mix
  set width 0
  foreach kind $spare_mix {
    incr width [[spare_master $kind] getWidth]
  }
  return $width
}

proc spare_cluster_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [[spare_master INVx2] getHeight]
  return [expr {double([spare_cluster_width]) * $height / ($dbu * $dbu)}]
}

proc spare_cluster_flops {} {
  global spare_mix
  return [llength [lsearch -all $spare_mix DFF*]]
}

# clusters for a share of the cell area, and at least a number of flops
proc spare_cluster_count {cell_area share min_flops} {
  set count [expr {int(ceil($share * $cell_area / [spare_cluster_area]))}]
  return [expr {max($count, int(ceil(double($min_flops) / [spare_cluster_flops])))}]
}

# free run of a row from x, or -1, among the boxes already placed
proc spare_run_start {row x width} {
  global spare_placed
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + $site_width * round(double($x - $origin) / $site_width)}]
  set x [expr {max($x, $origin)}]
  set blockers {}
  foreach placed $spare_placed {
    lassign $placed low bottom high top
    if {$top > [$box yMin] && $bottom < [$box yMax]} {
      lappend blockers [list $low $high]
    }
  }
  while {$x + $width <= [$box xMax]} {
    set clear 1
    foreach blocker $blockers {
      lassign $blocker low high
      if {$low < $x + $width && $high > $x} {
        set x [expr {$origin + $site_width * int(ceil(double($high - $origin) / $site_width))}]
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return -1
}

# the row nearest y that has a free run within reach of x
proc spare_site {x y width reach} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set start [spare_run_start $row [expr {$x - $width / 2}] $width]
    if {$start >= 0 && abs($start + $width / 2 - $x) <= $reach} {
      return [list $row $start]
    }
  }
  error "no room for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# boxes of what is placed so far, which later runs avoid
proc spare_collect_placed {} {
  global spare_placed
  set spare_placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend spare_placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# instances side by side in the free run of a row nearest (x, y), in dbu, fixed
proc place_cell_run {insts x y reach} {
  global spare_placed
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [spare_site $x $y $width $reach] row start
  set row_box [$row getBBox]
  lappend spare_placed [list $start [$row_box yMin] [expr {$start + $width}] [$row_box yMax]]
  set x_cell $start
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x_cell [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x_cell [expr {$x_cell + [[$inst getMaster] getWidth]}]
  }
}

# Clusters are shared out over the regions (x0 y0 x1 y1 in um) by area, and set on a
# regular grid in each, with as many rows as a square pitch gives. Each is placed before
# the standard cells, fixed, and kept from repair.
proc place_spare_clusters {prefix regions count clock_net} {
  global spare_mix
  set block [ord::get_db_block]
  spare_collect_placed
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set centres {}
  set pitches {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set share [expr {max(1, round($count * ($x1 - $x0) * ($y1 - $y0) / $area))}]
    set pitch [expr {sqrt(($x1 - $x0) * ($y1 - $y0) / $share)}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set columns [expr {int(ceil(double($share) / $rows))}]
    lappend pitches [format "%.1f x %.1f" [expr {($x1 - $x0) / $columns}] [expr {($y1 - $y0) / $rows}]]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] [expr {min(($x1 - $x0) / $columns, ($y1 - $y0) / $rows)}]]
      }
    }
  }

  set cluster 0
  foreach centre $centres {
    lassign $centre x y pitch
    set tie_net [odb::dbNet_create $block ${prefix}_${cluster}_tie]
    set cells {}
    set index 0
    foreach kind $spare_mix {
      lappend cells [odb::dbInst_create $block [spare_master $kind] \
        ${prefix}_${cluster}_[string tolower [regsub {x\d+$} $kind {}]]_$index]
      incr index
    }
    place_cell_run $cells [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {round($pitch * $dbu / 2)}]
    foreach inst $cells {
      set kind [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {[string match TIELO* $kind] && $pin eq "L"} {
          $iterm connect $tie_net
        } elseif {[string match DFF* $kind] && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match DFF* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  puts [format "spares: %d clusters of %d cells, %d flops, %.1f um2, grid pitch %s um" $cluster \
    [llength $spare_mix] [expr {$cluster * [spare_cluster_flops]}] [expr {$cluster * [spare_cluster_area]}] \
    [join $pitches " and "]]
  return $cluster
}
