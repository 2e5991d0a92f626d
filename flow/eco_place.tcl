# ECO placement and rerouting

# Place new cells beside the cells that they connect to (or where a repair put them) and legalize them alone.
# Unchanged cells are locked while the legalizer runs, so no start cell moves.
proc eco_legalize {new_insts place} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Take the mean of the placed neighbours, in a few passes so that chains of new cells settle
  for {set pass 0} {$pass < ($place ? 4 : 0)} {incr pass} {
    foreach inst $new_insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) / $site_width) * $site_width}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) / $row_height) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  puts "eco: [llength $new_insts] cells legalized"
}

# Take the fill out, noting each cell, so that the legalizer sees the free sites
proc eco_take_fill {} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  puts "eco: [llength $fill] fill cells taken out"
  return $fill
}

# Put each fill cell back under its own name where no new cell stands, fill the gaps that are left with new
# names, and join the new cells to the supply; returns the names of the fill cells that stay out
proc eco_restore_fill {fill new_insts prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bin 20000
  set boxes [dict create]
  foreach inst $new_insts {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend boxes "$bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set masters [dict create]
  set left_out {}
  foreach record $fill {
    lassign $record name master_name x y orient
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name [$db findMaster $master_name]
    }
    set master [dict get $masters $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach key [list "[expr {$x / $bin}] [expr {$y / $bin}]" "[expr {($x1 - 1) / $bin}] [expr {($y1 - 1) / $bin}]"] {
      if {![dict exists $boxes $key]} continue
      foreach box [dict get $boxes $key] {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
          set covered 1
          break
        }
      }
      if {$covered} break
    }
    if {$covered} {
      lappend left_out $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  puts "eco: [expr {[llength $fill] - [llength $left_out]}] fill cells put back, [llength $left_out] left out where new\
    cells stand"
  return $left_out
}

# Destroy the wires of the nets that changed, route them again incrementally, and stop on any violation
proc eco_reroute {nets reports tag} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1 \
    -output_drc $reports/drc_$tag.rpt
  set markers 0
  if {[file exists $reports/drc_$tag.rpt]} {
    set channel [open $reports/drc_$tag.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  set antennas [check_antennas -report_file $reports/antenna_$tag.txt]
  puts "eco: $tag, [llength $nets] nets rerouted, $markers router violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "eco: the route is not clean, see $reports/drc_$tag.rpt"
  }
}

# Every signal net on the pins of the given cells
proc eco_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}
