# Electrical ECO on the routed design

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Pins over the target, read from the electrical report, grouped by net
# Every line of the report must parse, so that a changed format stops the stage instead of hiding a pin.
proc slow_nets {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set nets [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)/([^/\s]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> inst_name term slew_limit slew]} {
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the design"
      }
      set net [[$inst findITerm $term] getNet]
    } elseif {[regexp {^([^/\s]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> port slew_limit slew]} {
      # An output port, which its flop drives without a port buffer
      set bterm [$::block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "eco: no port $port in the design"
      }
      set net [$bterm getNet]
    } else {
      error "eco: line not understood in $file: $line"
    }
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
  return $nets
}

# Time the slow corner on extracted wires, with the case analysis lifted so that held nets switch too
# The target lies below the limit of Liberty and the constraints, because sign-off extracts on its own.
read_constraints
set_propagated_clock [all_clocks]
case_analysis free
set_max_transition $::env(ECO_SLEW) [current_design]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scan_enable_tree $reports/scan_enable_before.txt eco $::env(ECO_SLEW)
set sizes [lmap name $::env(ECO_SIZES) { $db findMaster $name }]
set repeater [$db findMaster $::env(ECO_BUFFER)]
set changed_total 0

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set slow [slow_nets $reports/slew_round_$round.txt]
  puts "eco: round $round, [dict size $slow] nets over $::env(ECO_SLEW) ps"
  if {[dict size $slow] == 0} break

  # Start incremental global routing ahead of the edits, because it tracks the nets that they change
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental

  # Repair each net: a larger buffer while one is left, else a repeater halfway to the loads that it takes over
  # (the far half of a largest buffer's loads, or every load of a logic cell or of a buffer with one load). The
  # repeater splits the wire, whose own delay sets the slew of a long net with few loads; placed at the loads, it
  # would leave that wire on its input.
  set changed {}
  set index 0
  dict for {net worst} $slow {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    if {$driver eq ""} {
      error "eco: net [$net getName] has no driving cell"
    }
    set driver_inst [$driver getInst]
    set position [lsearch -exact $sizes [$driver_inst getMaster]]
    if {$position >= 0 && $position + 1 < [llength $sizes]} {
      puts [format "eco: %s from %s to %s, %.0f ps" [$net getName] [[$driver_inst getMaster] getName] \
        [[lindex $sizes [expr {$position + 1}]] getName] $worst]
      $driver_inst swapMaster [lindex $sizes [expr {$position + 1}]]
      lappend changed $driver_inst
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Drive an output port's net from a repeater halfway between its flop and the pin, and keep the port on its net
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set box [[lindex [$port getBPins] 0] getBBox]
      set name "eco_${round}_buffer_$index"
      set inst [odb::dbInst_create $block $repeater $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $inst setLocation [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2) / 2}] \
        [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2) / 2}]
      $inst setPlacementStatus PLACED
      $driver disconnect
      $driver connect $new_net
      [$inst findITerm A] connect $new_net
      [$inst findITerm Y] connect $net
      lappend changed $inst
      puts [format "eco: %s gets %s halfway from its driver to the port, %.0f ps" [$net getName] $name $worst]
      incr index
      continue
    }

    set moved [lsort -real -decreasing -index 0 [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm
    }]]
    if {$position >= 0 && [llength $moved] > 1} {
      set moved [lrange $moved 0 [expr {[llength $moved] / 2 - 1}]]
    }
    set name "eco_${round}_buffer_$index"
    set inst [odb::dbInst_create $block $repeater $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    set x [expr {round(([tcl::mathop::+ {*}[lmap entry $moved { lindex $entry 1 }]] / double([llength $moved]) + $driver_x) / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}[lmap entry $moved { lindex $entry 2 }]] / double([llength $moved]) + $driver_y) / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach entry $moved {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm Y] connect $new_net
    [$inst findITerm A] connect $net
    lappend changed $inst
    puts [format "eco: %s gets %s halfway to %d of its %d loads, %.0f ps" [$net getName] $name [llength $moved] [llength $loads] $worst]
    incr index
  }
  incr changed_total [llength $changed]

  # Legalize only the changed cells
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute every net on the changed cells' pins
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) -verbose 1 \
    -output_drc $reports/drc_round_$round.rpt
  set channel [open $reports/drc_round_$round.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $reports/antenna_round_$round.txt]
  puts "eco: round $round, [llength $changed] cells changed, $markers router violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "eco: the route is not clean, see $reports/drc_round_$round.rpt"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Judge the routed design once more, and stop on any net still over the target
set slow [slow_nets $reports/slew_after.txt]
report_scan_enable_tree $reports/scan_enable_after.txt eco $::env(ECO_SLEW)
puts "eco: $changed_total cells changed, [dict size $slow] nets over $::env(ECO_SLEW) ps"
if {[dict size $slow] > 0} {
  error "eco: [dict size $slow] nets are still over the target, see $reports/slew_after.txt"
}
case_analysis restore

source $::env(FLOW_DIR)/save.tcl
