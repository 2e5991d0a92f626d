# Abstract read-back

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set failures 0

proc fail {text} {
  puts "handoff: lef: FAIL $text"
  incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  puts "handoff: lef: FAIL no macro $top in $::env(HANDOFF_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff: lef: %s is a %s of %.3f x %.3f um" $top [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Compare the outline with the routed layout's die
set channel [open $::env(HANDOFF_DEF)]
set header [read $channel 4000]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units] ||
    ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x1 y1 x2 y2]} {
  puts "handoff: lef: FAIL no die area in $::env(HANDOFF_DEF)"
  exit 1
}
set die_width [expr {round(($x2 - $x1) * double($dbu) / $def_units)}]
set die_height [expr {round(($y2 - $y1) * double($dbu) / $def_units)}]
if {$width != $die_width || $height != $die_height} {
  fail "outline $width x $height, die $die_width x $die_height (database units)"
}

# Read the ports of the netlist, bit by bit
set channel [open $::env(HANDOFF_NETLIST)]
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    set direction [string toupper $direction]
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[dict size $ports] && [regexp {^\s*(wire\s|\S+\s+\S+\s*\()} $line]} break
}
close $channel
puts "handoff: lef: [dict size $ports] ports in $::env(HANDOFF_NETLIST)"

# Expected edge of each interface, and the pin layers of each edge
proc edge_of {name} {
  foreach {pattern edge} {host_* west axi_* north be_* east * south} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
}
set edge_layers [dict create west $::env(PIN_LAYERS_HORIZONTAL) east $::env(PIN_LAYERS_HORIZONTAL) \
  north $::env(PIN_LAYERS_VERTICAL) south $::env(PIN_LAYERS_VERTICAL)]

# Check every signal pin: a port of the netlist, its direction, its layer and the edge it touches
set by_layer {}
set by_edge {}
set seen {}
set supply {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set use [$term getSigType]
  if {$use in {POWER GROUND}} {
    dict set supply $name $term
    continue
  }
  dict set seen $name 1
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    continue
  }
  if {[$term getIoType] ne [dict get $ports $name]} {
    fail "pin $name is [$term getIoType], the netlist has [dict get $ports $name]"
  }
  set expected [edge_of $name]
  set boxes 0
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      dict incr by_layer $layer
      set edges {}
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == $height} { lappend edges north }
      if {$expected ni $edges} {
        fail "pin $name touches [expr {[llength $edges] ? [join $edges {, }] : {no edge}}], not the $expected edge"
      } else {
        dict incr by_edge $expected
      }
      if {$layer ni [dict get $edge_layers $expected]} {
        fail "pin $name is on $layer, not on [dict get $edge_layers $expected]"
      }
    }
  }
  if {!$boxes} {
    fail "pin $name has no shape"
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $seen $name]} {
    fail "port $name has no pin"
  }
}
puts "handoff: lef: [dict size $seen] signal pins, by layer: [join [lmap {key value} [lsort -stride 2 $by_layer] { list $key $value }] {, }]"
puts "handoff: lef: shapes by edge: [join [lmap {key value} [lsort -stride 2 $by_edge] { list $key $value }] {, }]"

# Gather the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "handoff: lef: obstructions: [join [lmap layer [lsort [dict keys $obstructions]] { list $layer [llength [dict get $obstructions $layer]] }] {, }]"

# Check that each signal layer is blocked over the whole outline
foreach layer $::env(HANDOFF_SIGNAL_OBS) {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= 0 && $by1 <= 0 && $bx2 >= $width && $by2 >= $height} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail "$layer is not blocked over the outline"
  }
}

# Check the monitor's keep-out and its feed square, centred a third of the way in and at mid-height
proc square {size} {
  set half [expr {$size / 2.0}]
  set x [expr {$::width / 3.0 / $::dbu}]
  set y [expr {$::height / 2.0 / $::dbu}]
  lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
    expr {round($value * $::dbu)}
  }
}
foreach {size layers what} [list $::env(KEEPOUT_SIZE) {M1 M2 M3 M4 M5} "keep-out" \
    $::env(KEEPOUT_FEED_SIZE) {M6 M7 M8 M9} "monitor feed"] {
  set expected [square $size]
  foreach layer $layers {
    set found 0
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        set off 0
        foreach value $box target $expected {
          set off [expr {max($off, abs($value - $target))}]
        }
        if {$off <= 1} {
          set found 1
        }
      }
    }
    if {!$found} {
      fail "no $size um $what obstruction on $layer at [lmap value $expected { expr {double($value) / $dbu} }]"
    }
  }
  puts "handoff: lef: $size um $what obstruction on $layers at [lmap value $expected { expr {double($value) / $dbu} }] um"
}

# Check the supply pins: on the top layer only, a port under every landing of their own bumps and nothing outside them
set landings {}
set channel [open $::env(BUMP_MAP)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name net feeds x y x1 y1 x2 y2
  if {$feeds ne "core"} continue
  dict lappend landings $net [list $name {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
}
close $channel
foreach net {VDD VSS} use {POWER GROUND} {
  if {![dict exists $supply $net]} {
    fail "no supply pin $net"
    continue
  }
  set term [dict get $supply $net]
  if {[$term getSigType] ne $use} {
    fail "$net is [$term getSigType], not $use"
  }
  set fed {}
  set shapes 0
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ne $::env(HANDOFF_SUPPLY_LAYER)} {
        fail "$net has a shape on $layer"
      }
      set inside ""
      foreach landing [dict get $landings $net] {
        lassign $landing bump x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          set inside $bump
        }
      }
      if {$inside eq ""} {
        fail "$net has a shape outside its bumps' landings"
      } else {
        dict incr fed $inside
      }
    }
  }
  foreach landing [dict get $landings $net] {
    if {![dict exists $fed [lindex $landing 0]]} {
      fail "$net has no pin under [lindex $landing 0]"
    }
  }
  puts "handoff: lef: $net ([string tolower $use]) on $::env(HANDOFF_SUPPLY_LAYER): [llength [$term getMPins]] ports, $shapes shapes, under [dict size $fed] of [llength [dict get $landings $net]] bumps"
}

# Check that no obstruction on the supply layer covers a supply pin
foreach net {VDD VSS} {
  if {![dict exists $supply $net] || ![dict exists $obstructions $::env(HANDOFF_SUPPLY_LAYER)]} continue
  foreach mpin [[dict get $supply $net] getMPins] {
    foreach box [$mpin getGeometry] {
      foreach obstruction [dict get $obstructions $::env(HANDOFF_SUPPLY_LAYER)] {
        lassign $obstruction ox1 oy1 ox2 oy2
        if {$ox1 < [$box xMax] && $ox2 > [$box xMin] && $oy1 < [$box yMax] && $oy2 > [$box yMin]} {
          fail "an obstruction on $::env(HANDOFF_SUPPLY_LAYER) covers part of a $net pin"
        }
      }
    }
  }
}

# Place the block in an empty design, on a common multiple of every routing layer's pitch as the chip must place it
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set step 1
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set step [expr {$step * [$layer getPitch] / [gcd $step [$layer getPitch]]}]
  }
}
set margin [expr {10 * $step}]
set chip [odb::dbChip_create $db [$db getTech]]
set check_block [odb::dbBlock_create $chip ${top}_check]
$check_block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $check_block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
puts [format "handoff: lef: placed %s at %.3f um in an empty design, on the tracks' common step of %.3f um" $top \
  [expr {double($margin) / $dbu}] [expr {double($step) / $dbu}]]

# Give every signal pin a net to a port of the empty design, and route them all
foreach iterm [$inst getITerms] {
  set term [$iterm getMTerm]
  if {[$term getSigType] in {POWER GROUND}} continue
  set net [odb::dbNet_create $check_block [$term getName]]
  $iterm connect $net
  [odb::dbBTerm_create $net [$term getName]] setIoType [$term getIoType]
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) -min_distance $::env(PIN_MIN_DISTANCE)
global_route
set drc_file $::env(HANDOFF_LEF_DRC)
file delete $drc_file
detailed_route -output_drc $drc_file -droute_end_iter $::env(ROUTE_END_ITERATION)
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $text]
  if {!$markers && [string trim $text] ne ""} {
    fail "cannot read the router's report $drc_file"
  }
}
set faults [check_wiring]
puts "handoff: lef: routed [llength [$check_block getNets]] nets to the block's pins, $markers router violations, $faults wiring faults"
if {$markers || $faults} {
  fail "the router left $markers violations and $faults wiring faults at the block's pins ($drc_file)"
}

if {$failures} {
  puts "handoff: lef: FAIL, $failures faults in $::env(HANDOFF_LEF)"
  exit 1
}
puts "handoff: lef: PASS"
