# Macro placement

source $::env(FLOW_DIR)/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set keepout_x1 [expr {$die_width / 3 - $::env(KEEPOUT_SIZE) / 2.0}]
set keepout_x2 [expr {$die_width / 3 + $::env(KEEPOUT_SIZE) / 2.0}]
set keepout_y1 [expr {$die_height / 2 - $::env(KEEPOUT_SIZE) / 2.0}]
set keepout_y2 [expr {$die_height / 2 + $::env(KEEPOUT_SIZE) / 2.0}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_ROW_GAP)

# Find each group of macros by its instance names, in index order
proc find_group {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {(\d+)\D*$} [string range $name [string length [string trimright $pattern *]] end] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no macro matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Snap a place inwards, to the site grid across and to the M4 tracks of the pins along
proc snap {x y} {
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  if {$y > $::die_height / 2} {
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  } else {
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  }
  list $x $y
}

# Place a row of macros in facing pairs: the first of each pair faces east, the second west
proc place_pairs {macros x y} {
  set width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($::dbu)}]
  foreach {east west} $macros {
    lassign [snap $x $y] x y
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $::channel}]
    if {$west ne ""} {
      lassign [snap $x $y] x y
      place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
      set x [expr {$x + $width}]
    }
  }
  return $x
}

# Width of a row of facing pairs
proc row_width {macros} {
  set width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($::dbu)}]
  expr {[llength $macros] * $width + ([llength $macros] + 1) / 2 * $::channel}
}

# Height of one macro of a group
proc macro_height {macros} {
  expr {[[[lindex $macros 0] getMaster] getHeight] / double($::dbu)}
}

set staging [find_group $::env(MACROS_STAGING)]
set bank0 [find_group $::env(MACROS_BANK0)]
set bank1 [find_group $::env(MACROS_BANK1)]
set assembly [find_group $::env(MACROS_ASSEMBLY)]
set gather [find_group $::env(MACROS_GATHER)]

# Put the append staging row over the keep-out, flush with the north core edge
# Below a die of this height the row would reach into the keep-out, so the staging goes as a two-by-two block to its west.
set staging_height [macro_height $staging]
if {$core_y2 - $staging_height >= $keepout_y2} {
  set x [expr {$die_width / 3 - [row_width $staging] / 2}]
  place_pairs $staging $x [expr {$core_y2 - $staging_height}]
  puts "macros: staging row over the keep-out"
} else {
  set x [expr {$keepout_x1 - $gap - [row_width [lrange $staging 0 1]]}]
  place_pairs [lrange $staging 0 1] $x [expr {$core_y2 - $staging_height}]
  place_pairs [lrange $staging 2 3] $x [expr {$core_y2 - 2 * $staging_height - $gap}]
  puts "macros: staging block west of the keep-out"
}

# Put the read assembly pair in the south-west, next to the response pins
place_pairs $assembly [expr {$core_x1 + $::env(MACROS_WEST_STRIP)}] $core_y1

# Put the gather block east, in two rows of four, inside the backend register strip
set gather_width [row_width [lrange $gather 0 3]]
set gather_height [macro_height $gather]
set x [expr {$core_x2 - $::env(MACROS_EAST_STRIP) - $gather_width}]
set y [expr {$die_height / 2 - $gather_height - $gap / 2}]
place_pairs [lrange $gather 0 3] $x $y
place_pairs [lrange $gather 4 7] $x [expr {$die_height / 2 + $gap / 2}]

# Put the index banks south-centre, between the keep-out and the gather block
set bank_width [row_width $bank0]
set x [expr {($keepout_x2 + $core_x2 - $::env(MACROS_EAST_STRIP) - $gather_width - $bank_width) / 2}]
place_pairs $bank0 $x $core_y1
place_pairs $bank1 $x [expr {$core_y1 + [macro_height $bank0] + $gap}]

# Fix every macro where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] [$inst getOrient] [lmap v [$inst getLocation] { expr {$v / double($dbu)} }]"
  }
}

source $::env(FLOW_DIR)/save.tcl
