#!/usr/bin/env tclsh
# Bump map

# Sites of a 50 um array anchored at the keep-out centre, each as {name net feeds x y}, where a 20 um landing lies wholly inside the die
# A site is VDD where i + j is even. The site over the keep-out feeds the monitor, so the core loses that VDD bump.
proc bump_sites {width height} {
  set pitch 50.0
  set half 10.0
  set anchor_x [expr {$width / 3}]
  set anchor_y [expr {$height / 2}]
  set sites {}
  for {set j [expr {int(ceil(($half - $anchor_y) / $pitch))}]} {$j <= int(floor(($height - $half - $anchor_y) / $pitch))} {incr j} {
    for {set i [expr {int(ceil(($half - $anchor_x) / $pitch))}]} {$i <= int(floor(($width - $half - $anchor_x) / $pitch))} {incr i} {
      lappend sites [list "bump_${i}_${j}" [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] \
        [expr {$i == 0 && $j == 0 ? "monitor" : "core"}] [expr {$anchor_x + $pitch * $i}] [expr {$anchor_y + $pitch * $j}]]
    }
  }
  return $sites
}

# Write the map of a floorplan's die: bumps.tcl FLOORPLAN.def BUMPS.csv
if {[info exists ::argv0] && [file tail $::argv0] eq "bumps.tcl"} {
  lassign $argv def_file out_file
  set text [read [set channel [open $def_file]]]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2
  set width [expr {($x2 - $x1) / double($units)}]
  set height [expr {($y2 - $y1) / double($units)}]

  set out [open $out_file w]
  puts $out "name,net,feeds,x,y,x1,y1,x2,y2"
  set count [dict create VDD 0 VSS 0]
  foreach site [bump_sites $width $height] {
    lassign $site name net feeds x y
    if {$feeds eq "core"} {
      dict incr count $net
    }
    puts $out [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $name $net $feeds $x $y \
      [expr {$x - 10}] [expr {$y - 10}] [expr {$x + 10}] [expr {$y + 10}]]
  }
  close $out
  puts [format "bumps: die %.2f x %.2f um, %d VDD and %d VSS bumps feed the core" $width $height [dict get $count VDD] [dict get $count VSS]]
}
