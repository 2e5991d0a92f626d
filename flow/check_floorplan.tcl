# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

# Print one finding, and count it if it fails
proc check {ok what} {
  if {$ok} {
    puts "check: PASS $what"
  } else {
    puts "check: FAIL $what"
    incr ::failures
  }
}

# Box of an object in um
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

# Whether two boxes in um overlap with some area
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

# Whether box a lies inside box b
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay2 <= $by2 + 1e-6}
}

lassign [box_um [$block getDieArea]] die_x1 die_y1 width height
set core [box_um [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2

# Outline: 4:3, wider than tall
check [expr {abs($width / $height - 4.0 / 3.0) < 0.005}] [format "outline %.2f x %.2f um is 4:3, wider than tall" $width $height]

# Keep-out: a third of the way in from the west, at mid-height
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set keepout [list [expr {$width / 3 - $half}] [expr {$height / 2 - $half}] [expr {$width / 3 + $half}] [expr {$height / 2 + $half}]]
set half [expr {$::env(KEEPOUT_FEED_SIZE) / 2.0}]
set feed [list [expr {$width / 3 - $half}] [expr {$height / 2 - $half}] [expr {$width / 3 + $half}] [expr {$height / 2 + $half}]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {[inside $keepout [box_um [$blockage getBBox]]]} {
    set blocked 1
  }
}
check $blocked "a placement blockage covers the keep-out"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set area [expr {[lsearch {M6 M7 M8 M9} $layer] >= 0 ? $feed : $keepout}]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [inside $area [box_um $box]]} {
      set covered 1
    }
  }
  check $covered "a routing blockage on $layer covers the [expr {$area eq $feed ? {monitor's feed} : {keep-out}}]"
}

# Utilization: the die was sized at the starting utilization, and placement stayed below its ceiling
set sizing [read [set channel [open $::env(CHECK_SIZING)]]]
close $channel
set keepout_area [expr {$::env(KEEPOUT_SIZE) ** 2}]
set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_area}]
set start [expr {100 * ([dict get $sizing cell_area] + [dict get $sizing scan_area] + [dict get $sizing macro_area]) / $free}]
check [expr {$start <= $::env(CORE_UTILIZATION) && $start >= $::env(CORE_UTILIZATION) - 1}] \
  [format "starting utilization %.1f%% is within a point below %s%%" $start $::env(CORE_UTILIZATION)]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set placed [expr {100 * $placed_area / $free}]
check [expr {$placed <= $::env(PLACE_UTILIZATION_MAX)}] [format "placed utilization %.1f%% is at most %s%%" $placed $::env(PLACE_UTILIZATION_MAX)]

# Cells and rows: none in the keep-out, every cell placed
set in_keepout {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend in_keepout [$inst getName]
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced are not)"
check [expr {![llength $in_keepout]}] "no cell in the keep-out [lrange $in_keepout 0 4]"
set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    incr rows_in
  }
}
check [expr {$rows_in == 0}] "no row crosses the keep-out ($rows_in do)"

# Wires: nothing on M1 to M5 in the keep-out, nothing on M6 to M9 in the monitor's feed
set wired [dict create]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set area [expr {[lsearch {M6 M7 M8 M9} $layer] >= 0 ? $feed : $keepout}]
      if {[overlaps [box_um $box] $area]} {
        dict lappend wired $layer [$net getName]
      }
    }
  }
}
check [expr {![dict size $wired]}] "no supply wire in the keep-out or the monitor's feed [dict keys $wired]"

# Macros: inside the core, apart, on the pin tracks, turned only as R0 or MY
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend macro_boxes [box_um [$inst getBBox]]
  }
}
check [expr {[llength $macros] == 22}] "22 macros ([llength $macros] found)"
foreach inst $macros box $macro_boxes {
  set name [$inst getName]
  check [expr {[inside $box $core] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed inside the core"
  check [expr {[$inst getOrient] in {R0 MY}}] "$name is turned [$inst getOrient], one of R0 and MY"
  lassign [$inst getLocation] x y
  check [expr {$y % 48 == 0}] "$name sits on the M4 tracks of its pins"
  foreach other $macros other_box $macro_boxes {
    if {$other ne $inst && [overlaps $box $other_box]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# Instances of one group, sorted by x
proc group {pattern} {
  set found {}
  foreach inst $::macros box $::macro_boxes {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list {*}$box $inst]
    }
  }
  lsort -real -index 0 $found
}

# Pins face each other: in each row, sorted by x, macros come as MY then R0, with a channel between
proc facing {name entries} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [lindex $entry 1] $entry
  }
  set ok 1
  dict for {y row} $rows {
    set row [lsort -real -index 0 $row]
    foreach {east west} $row {
      if {[[lindex $east 4] getOrient] ne "MY"} { set ok 0 }
      if {$west ne ""} {
        if {[[lindex $west 4] getOrient] ne "R0" || [lindex $west 0] - [lindex $east 2] < 1.0} { set ok 0 }
      }
    }
  }
  check $ok "$name macros face each other in pairs across a pin channel"
}

lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set staging [group $::env(MACROS_STAGING)]
set assembly [group $::env(MACROS_ASSEMBLY)]
set bank0 [group $::env(MACROS_BANK0)]
set bank1 [group $::env(MACROS_BANK1)]
set gather [group $::env(MACROS_GATHER)]
check [expr {[llength $staging] == 4 && [llength $assembly] == 2 && [llength $bank0] == 4 && [llength $bank1] == 4 && [llength $gather] == 8}] \
  "macro groups of 4, 2, 4, 4 and 8"
foreach {name entries} [list staging $staging "read assembly" $assembly "index bank 0" $bank0 "index bank 1" $bank1 gather $gather] {
  facing $name $entries
}
set row_fits [expr {$core_y2 - 84.0 >= $keepout_y2}]
if {$row_fits} {
  set ok [expr {[llength [lsort -unique [lmap e $staging { lindex $e 1 }]]] == 1}]
  foreach entry $staging {
    if {abs([lindex $entry 3] - $core_y2) > 0.1 || [lindex $entry 1] < $keepout_y2 - 1e-6} { set ok 0 }
  }
  if {[lindex $staging 0 0] > $width / 3 || [lindex $staging end 2] < $width / 3} { set ok 0 }
  check $ok "staging row lies over the keep-out, flush with the north core edge"
} else {
  set ok 1
  foreach entry $staging {
    if {[lindex $entry 2] > $keepout_x1 + 1e-6} { set ok 0 }
  }
  check $ok "staging block lies west of the keep-out"
}
set ok 1
foreach entry $assembly {
  if {abs([lindex $entry 1] - $core_y1) > 0.1 || [lindex $entry 2] > $width / 2} { set ok 0 }
}
check $ok "read assembly lies south-west, on the south core edge"
set ok 1
foreach entry [concat $bank0 $bank1] {
  if {[lindex $entry 0] < $keepout_x2 || [lindex $entry 3] > $height / 2} { set ok 0 }
}
foreach entry $bank0 {
  if {abs([lindex $entry 1] - $core_y1) > 0.1} { set ok 0 }
}
check $ok "index banks lie south-centre, east of the keep-out"
set ok 1
foreach entry $gather {
  if {[lindex $entry 0] < [lindex [lsort -real -index 2 [concat $bank0 $bank1]] end 2]} { set ok 0 }
}
check [expr {$ok && [llength [lsort -unique [lmap e $gather { lindex $e 1 }]]] == 2}] "gather lies east of the banks, in two rows"

# Pins: each interface on its own edge, on M4 to M7
set sides {
  host_cmd_* {left upper}
  host_rsp_* {left lower}
  axi_aw* {top west} axi_w* {top west} axi_b* {top west}
  axi_ar* {top east} axi_r* {top east}
  be_* {right any}
  clk {bottom any} rst_n {bottom any} tck {bottom any} trst_n {bottom any} tms {bottom any} tdi {bottom any} tdo {bottom any}
  test_mode {bottom any} scan_en {bottom any} scan_in* {bottom any} scan_out* {bottom any}
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lassign [box_um $box] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set edge [expr {$x1 <= 1e-6 ? "left" : $x2 >= $width - 1e-6 ? "right" : $y1 <= 1e-6 ? "bottom" : $y2 >= $height - 1e-6 ? "top" : "none"}]
      set part [dict get {upper 1 lower 1 west 1 east 1 any 1} [lindex $want 1]]
      switch -- [lindex $want 1] {
        upper { set part [expr {$y >= $height / 2}] }
        lower { set part [expr {$y <= $height / 2}] }
        west { set part [expr {$x <= $width / 2}] }
        east { set part [expr {$x >= $width / 2}] }
      }
      if {$want eq "" || $edge ne [lindex $want 0] || !$part} {
        lappend misplaced $name
      }
    }
  }
}
check [expr {![llength $misplaced]}] "every port lies on its interface's edge [lrange $misplaced 0 4]"
set layers [lsort -unique $layers]
check [expr {[llength [lmap layer $layers { if {$layer ni {M4 M5 M6 M7}} { set layer } else continue }]] == 0}] "pins lie on M4 to M7 ($layers)"

# Routing layers: signals on M1 to M7, supplies alone above
lassign [split $::env(SIGNAL_LAYERS) -] low high
check [expr {[string range $high 1 end] <= 7}] "signal routing ends at $high"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

# Through buffers and inverters to the loads of a net
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Back through buffers, inverters and clock gates to the port that drives a net
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
  }
  return ""
}

# Scan chains: trace each from scan_in through SI and QN to scan_out
set chains $::env(SCAN_CHAINS)
set visited [dict create]
set lengths {}
set broken {}
set ends {}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set reached_out 0
    foreach load [loads $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} { set reached_out 1 }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        set next [$load getInst]
      }
    }
    if {$reached_out || $next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] $k
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached_out} {
    lappend broken $k
  }
  lappend lengths $length
  lappend ends [expr {$last eq "" ? "" : [$last getName]}]
}
check [expr {![llength $broken]}] "$chains chains run from scan_in to scan_out (broken: $broken)"
set scan_flops 0
set left_out {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  } elseif {[regexp {^DFF} $name]} {
    set excluded [expr {[source_port [[$inst findITerm CLK] getNet]] ni {clk}}]
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {![regexp {^DFFHQN} $name]} { set excluded 1 }
    if {!$excluded} {
      lappend left_out [$inst getName]
    }
  }
}
check [expr {![llength $left_out]}] "every core flop but the synchroniser stages is on a chain [lrange $left_out 0 4]"
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains are balanced ($lengths)"
set bad_end 0
foreach end $ends pattern [lrepeat [llength $ends] *sync_stage1*] {
  if {[string match $pattern $end]} { set bad_end 1 }
}
check [expr {!$bad_end}] "no chain ends on a synchroniser's first stage"

# Scan enable: every SE pin reaches scan_en through a tree of buffers
set fanout_ok 1
set unreached 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {[source_port $net] ne $::env(SCAN_ENABLE)} {
    incr unreached
  }
  if {[llength [$net getITerms]] > $::env(SCAN_ENABLE_FANOUT) + 1} {
    set fanout_ok 0
  }
}
check [expr {$unreached == 0 && $fanout_ok}] "the scan enable reaches every SE pin through a buffer tree ($unreached unreached)"

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
