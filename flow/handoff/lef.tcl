# LEF abstract of the routed block

read_db $::env(HANDOFF_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set top [$block getName]
set die [$block getDieArea]
puts "handoff: read $top from $::env(HANDOFF_ODB)"

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# Read the landing of each bump that feeds the core, by net
set landings {VDD {} VSS {}}
set channel [open $::env(BUMP_MAP)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name net feeds x y x1 y1 x2 y2
  if {$feeds ne "core"} continue
  dict lappend landings $net [list $name [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $channel

set out [open $::env(HANDOFF_LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $top 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Write each signal pin with its shapes on the die edge
set signals 0
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} continue
  set name [$bterm getName]
  puts $out "  PIN $name"
  puts $out "    DIRECTION [$bterm getIoType] ;"
  puts $out "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;"
      puts $out "        [rect $box]"
    }
    puts $out "    END"
  }
  puts $out "  END $name"
  incr signals
}

# Write each supply pin as its top straps under the landings of its own bumps, one port to a bump
# A strap that the landing covers only in part gives no pin, because its sliver would be narrower than the strap. The
# monitor's bump feeds the monitor alone, so it gives no port.
set layer $::env(HANDOFF_SUPPLY_LAYER)
set strap_obstructions {}
foreach net {VDD VSS} use {POWER GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "handoff: $top has no $net pin"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pieces [dict create]
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  set shapes 0
  foreach landing [dict get $landings $net] {
    lassign $landing bump x1 y1 x2 y2
    set clipped {}
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      set vertical [expr {$sy2 - $sy1 > $sx2 - $sx1}]
      set cx1 [expr {max($sx1, $x1)}]
      set cy1 [expr {max($sy1, $y1)}]
      set cx2 [expr {min($sx2, $x2)}]
      set cy2 [expr {min($sy2, $y2)}]
      if {$cx1 >= $cx2 || $cy1 >= $cy2} continue
      if {$vertical ? ($cx1 != $sx1 || $cx2 != $sx2) : ($cy1 != $sy1 || $cy2 != $sy2)} continue
      lappend clipped "RECT [um $cx1] [um $cy1] [um $cx2] [um $cy2] ;"
      dict lappend pieces $strap [list $cx1 $cy1 $cx2 $cy2]
    }
    if {![llength $clipped]} {
      error "handoff: no whole $net strap on $layer under $bump"
    }
    puts $out "    PORT"
    puts $out "      LAYER $layer ;"
    foreach shape $clipped {
      puts $out "        $shape"
    }
    puts $out "    END"
    incr shapes [llength $clipped]
  }
  puts $out "  END $net"
  puts "handoff: $net on $layer: $shapes strap pieces under [llength [dict get $landings $net]] bumps"

  # Keep the rest of each top strap as an obstruction, cut where its pins lie
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    set vertical [expr {$sy2 - $sy1 > $sx2 - $sx1}]
    set from [expr {$vertical ? $sy1 : $sx1}]
    set cuts [expr {[dict exists $pieces $strap] ? [dict get $pieces $strap] : {}}]
    foreach cut [lsort -integer -index [expr {$vertical ? 1 : 0}] $cuts] {
      lassign $cut cx1 cy1 cx2 cy2
      set to [expr {$vertical ? $cy1 : $cx1}]
      if {$to > $from} {
        lappend strap_obstructions [expr {$vertical ? [list $layer $sx1 $from $sx2 $to] : [list $layer $from $sy1 $to $sy2]}]
      }
      set from [expr {$vertical ? $cy2 : $cx2}]
    }
    set to [expr {$vertical ? $sy2 : $sx2}]
    if {$to > $from} {
      lappend strap_obstructions [expr {$vertical ? [list $layer $sx1 $from $sx2 $to] : [list $layer $from $sy1 $to $sy2]}]
    }
  }

  # Keep the straps of the layers between the signal layers and the pins as obstructions
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name in $::env(HANDOFF_BLOCKED_LAYERS) || $name eq $layer} continue
      lappend strap_obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Block every signal layer over the whole outline, then the straps above, then the keep-out's own obstructions
# The keep-out's shapes lie inside the outline's, but they stay listed so that the keep-out can be told from the block.
puts $out "  OBS"
foreach name $::env(HANDOFF_BLOCKED_LAYERS) {
  puts $out "    LAYER $name ;"
  puts $out "      [rect $die]"
}
set by_layer {}
foreach shape $strap_obstructions {
  dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
}
foreach name [lsort [dict keys $by_layer]] {
  puts $out "    LAYER $name ;"
  foreach box [dict get $by_layer $name] {
    lassign $box x1 y1 x2 y2
    puts $out "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
  }
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "    LAYER [[$box getTechLayer] getName] ;"
  puts $out "      [rect $box]"
  incr obstructions
}
puts $out "  END"
puts $out "END $top"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "handoff: wrote $::env(HANDOFF_LEF): $signals signal pins, layers $::env(HANDOFF_BLOCKED_LAYERS) blocked,\
  strap obstructions [join [lmap name [lsort [dict keys $by_layer]] { list $name [llength [dict get $by_layer $name]] }] {, }],\
  $obstructions keep-out obstructions"
