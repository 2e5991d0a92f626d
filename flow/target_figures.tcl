# Figures of a layout for the target check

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
set out [open $::env(CHECK_FIGURES) w]

# Count the cells by flavour, leaving out macros and cells without signal pins (taps, fill, decaps)
set cells 0
set slvt 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {![string match *_ASAP7_75t_L $name]} {
    dict incr other $name
  }
}
puts $out "cells $cells"
puts $out "slvt_cells $slvt"
puts $out [format "slvt_share %.2f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts "figures: $cells cells, $slvt of them SLVT"
if {[dict size $other]} {
  puts "figures: cells of neither LVT nor SLVT: $other"
  puts $out "other_flavours [dict size $other]"
}

# Take the starting utilization from the areas that sized the die, over this layout's core less the keep-out
if {[file exists $::env(CHECK_SIZING)]} {
  set channel [open $::env(CHECK_SIZING)]
  set sizing [read $channel]
  close $channel
  set core [$block getCoreArea]
  set free [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu)) - $::env(KEEPOUT_SIZE) ** 2}]
  set sized [expr {[dict get $sizing cell_area] + [dict get $sizing scan_area] + [dict get $sizing macro_area]}]
  puts $out [format "starting_utilization %.2f" [expr {100 * $sized / $free}]]
  puts [format "figures: %.0f um2 sized over %.0f um2 of core less keep-out" $sized $free]
} else {
  puts "figures: no sizing file $::env(CHECK_SIZING)"
}

# Find whether a clock tree drives the registers: without one, a single net reaches nearly every register
# The figure is the most clock pins of sequential cells on one net; a tree's leaf nets carry a few tens.
set most 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  set most [expr {max($most, $sinks)}]
}
puts $out "clock_sinks_per_net $most"
puts $out "clock_tree [expr {$most <= 64}]"
puts "figures: at most $most register clock pins on one net"

# Find whether the signal nets are routed, for the parasitics of the clock check
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts $out "routed $routed"
close $out
