# Floorplan

source $::env(FLOW_DIR)/open.tcl

# Sum the cell and macro areas, with the scan twin of each flop
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_area [expr {$scan_area + ([$twin getWidth] * [$twin getHeight]) / double($dbu * $dbu) - $area}]
  }
}
puts [format "floorplan: cells %.0f um2, scan twins %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# Size the core for the starting utilization, with the keep-out taken out
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set keepout $::env(KEEPOUT_SIZE)
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization + $keepout * $keepout}]

# Take the frozen outline, or grow a 4:3 die on the row and site grid until its core holds that area
# A step of 0.27 um in height and 0.36 um in width keeps both the row height and the site width whole.
set margin $::env(CORE_MARGIN)
source $::env(FLOW_DIR)/bumps.tcl
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set most [llength [lsearch -all -index 2 [bump_sites $die_width $die_height] core]]
  puts [format "floorplan: frozen outline %.2f x %.2f um" $die_width $die_height]
} else {
  set steps [expr {int(sqrt($needed / (1.08 * 0.81)))}]
  while {(1.08 * $steps - 2 * $margin) * (0.81 * $steps - 2 * $margin) < $needed} {
    incr steps
  }

  # Grow it by up to a point of utilization where that brings more bumps inside the die
  # Each bump column or row lost at an edge leaves that edge's cells far from their supply.
  set chosen $steps
  set most 0
  for {set candidate $steps} {1} {incr candidate} {
    set core_area [expr {(1.08 * $candidate - 2 * $margin) * (0.81 * $candidate - 2 * $margin) - $keepout * $keepout}]
    if {100 * ($cell_area + $scan_area + $macro_area) / $core_area < $::env(CORE_UTILIZATION) - 1} break
    set count [llength [lsearch -all -index 2 [bump_sites [expr {1.08 * $candidate}] [expr {0.81 * $candidate}]] core]]
    if {$count > $most} {
      set chosen $candidate
      set most $count
    }
  }
  set die_width [expr {1.08 * $chosen}]
  set die_height [expr {0.81 * $chosen}]
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - $keepout * $keepout}]
puts [format "floorplan: die %.2f x %.2f um, core less keep-out %.0f um2, utilization %.1f%%, %d bumps" \
  $die_width $die_height $core_area [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_area}] $most]

# Record the areas that sized the die, for the floorplan check
file mkdir $::env(FLOW_OUT)
set out [open $::env(FLOW_OUT)/sizing.txt w]
puts $out "cell_area $cell_area\nscan_area $scan_area\nmacro_area $macro_area"
close $out

# Keep the monitor's square free of cells and of M1 to M5
set centre_x [expr {$die_width / 3}]
set centre_y [expr {$die_height / 2}]
set half [expr {$keepout / 2.0}]
set x1 [expr {round(($centre_x - $half) * $dbu)}]
set y1 [expr {round(($centre_y - $half) * $dbu)}]
set x2 [expr {round(($centre_x + $half) * $dbu)}]
set y2 [expr {round(($centre_y + $half) * $dbu)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# Keep the monitor's own feed free of M6 to M9
set half [expr {$::env(KEEPOUT_FEED_SIZE) / 2.0}]
foreach name {M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round(($centre_x - $half) * $dbu)}] [expr {round(($centre_y - $half) * $dbu)}] \
    [expr {round(($centre_x + $half) * $dbu)}] [expr {round(($centre_y + $half) * $dbu)}]
}

# Cut the rows under the keep-out, so that no rail crosses it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set left [expr {($x1 - $row_x1) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $left $site_width
  set start [expr {$row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
  set right [expr {($row_x2 - $start) / $site_width}]
  odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right $site_width
}

# Route signals on M2 to M7, above the rails and below the power mesh
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/save.tcl
