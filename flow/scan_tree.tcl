# Scan enable tree

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Take out the tree that placement was given, and keep its loads
set old [scan_enable_tree]
set old_buffers [lsearch -all -inline -glob $old *dbInst*]
set root [$block findNet $::env(SCAN_ENABLE)]
foreach object $old {
  $object setDoNotTouch 0
}
set loads {}
foreach net [lsearch -all -inline -glob $old *dbNet*] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $old_buffers} {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lsearch -all -inline -glob $old *dbNet*] {
  if {$net ne $root} {
    odb::dbNet_destroy $net
  }
}
puts "scan_tree: [llength $loads] loads, [llength $old_buffers] buffers of the placement's tree taken out"

# Centre of a pin's shapes
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Split points at the median of their wider side until each group has at most count points within span
proc split_points {points count span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span || [llength $points] == 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $count $span] [split_points [lrange $sorted $half end] $count $span]
}

# Put one buffer at the centre of each group, driving the group's pins, and return the buffers' input pins
proc drive_groups {groups master level} {
  set inputs {}
  set index 0
  foreach group $groups {
    set name "scan_enable_${level}_$index"
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach point $group {
      [lindex $point 2] connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [list $x $y $iterm]
      }
    }
    incr index
  }
  return $inputs
}

# Cluster the loads by place into leaves, then the buffers into levels above them until one buffer is left
# A level that cannot group within its span widens it, so that the tree always closes. A group of one
# passes its input up unbuffered, so that no level holds a buffer that drives a single buffer.
set leaf_master [$db findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) 0]]
set upper_master [$db findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) 1]]
set points [lmap iterm $loads { list {*}[pin_centre $iterm] $iterm }]
set groups [split_points $points $::env(SCAN_ENABLE_FANOUT) [expr {$::env(SCAN_ENABLE_LEAF_SPAN) * $dbu}]]
set points [drive_groups $groups $leaf_master 0]
puts "scan_tree: level 0 has [llength $points] buffers"
set level 1
set span [expr {$::env(SCAN_ENABLE_SPAN) * $dbu}]
while {[llength $points] > 1} {
  set groups [split_points $points $::env(SCAN_ENABLE_UPPER_FANOUT) $span]
  if {[llength $groups] == [llength $points]} {
    set span [expr {$span * 2}]
    continue
  }
  set singles [lmap group $groups { if {[llength $group] == 1} { lindex $group 0 } else continue }]
  set groups [lmap group $groups { if {[llength $group] > 1} { set group } else continue }]
  set points [concat $singles [drive_groups $groups $upper_master $level]]
  puts "scan_tree: level $level has [llength $groups] buffers, [llength $singles] inputs passed up"
  incr level
}

# Drive the root from the port through repeaters along the straight line, at most one span apart
set pin [lindex [[$block findBTerm $::env(SCAN_ENABLE)] getBPins] 0]
set port_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
set port_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
lassign [lindex $points 0] root_x root_y root_input
set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set repeaters [expr {int(ceil($distance / double($::env(SCAN_ENABLE_SPAN) * $dbu)))}]
set load $root_input
for {set step 1} {$step <= $repeaters} {incr step} {
  set share [expr {double($repeaters - $step) / $repeaters}]
  set x [expr {round($port_x + ($root_x - $port_x) * $share)}]
  set y [expr {round($port_y + ($root_y - $port_y) * $share)}]
  lassign [lindex [drive_groups [list [list [list $x $y $load]]] $upper_master "trunk_$step"] 0] x y load
}
$load connect $root
puts "scan_tree: $repeaters repeaters from the port to the root"

# Size each driver up until its slowest load meets the slew target on estimated wires, with the scan enable free
# The estimate runs below the extracted slew of long nets, so the target leaves room for that.
read_constraints
case_analysis free
set sizes [lmap name $::env(SCAN_ENABLE_SIZES) { $db findMaster $name }]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach object [scan_enable_tree] {
    if {![string match *dbNet* $object] || $object eq $root} continue
    set worst 0.0
    set driver ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set worst [tcl::mathfunc::max $worst [pin_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]]
      }
    }
    if {$worst <= $::env(SCAN_ENABLE_SLEW)} continue
    set next [lsearch -exact $sizes [$driver getMaster]]
    if {$next + 1 < [llength $sizes]} {
      $driver swapMaster [lindex $sizes [expr {$next + 1}]]
      incr resized
    }
  }
  puts "scan_tree: sizing round $round resized $resized drivers"
  if {$resized == 0} break
}

# Legalize the new buffers, and hold the tree against later repair
detailed_placement
check_placement -verbose
set tree [scan_enable_tree]
foreach object $tree {
  $object setDoNotTouch 1
}

# Report each level on estimated wires
estimate_parasitics -placement
set over [report_scan_enable_tree $reports/scan_enable_tree.txt scan_tree $::env(SCAN_ENABLE_SLEW)]
puts "scan_tree: [llength [lsearch -all -glob $tree *dbInst*]] buffers, $over nets over the target of $::env(SCAN_ENABLE_SLEW) ps"
case_analysis restore

source $::env(FLOW_DIR)/save.tcl
