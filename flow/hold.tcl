# Hold ECO on the routed design

# The earlier stages repair hold on estimated or global-route wires. This stage times the routed wires, extracted as
# the final stage extracts them, in the functional and MBIST modes at both corners, pads the ends under its margin,
# and routes the new cells. The margin lies above the release's hold target by the most that sign-off read worse
# than the flow's final stage at an end near the target (record Release 1.1, hold ECO), since sign-off extracts and
# times on its own.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Time the ports from the tree's mean arrival, as the final stage does; the constraints' case analysis stays set
proc time_routed {} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Worst hold slack of every scene, and the ends under the margin at each, in ps
proc hold_ends {file margin} {
  set out [open $file w]
  set total 0
  set worst ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set under 0
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      incr under
      puts $out [format "%s %s %.2f" [$scene name] [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
    }
    puts [format "hold: %s worst hold %.1f ps, %d ends under %.1f ps" [$scene name] $slack $under $margin]
    incr total $under
  }
  close $out
  return [list $total $worst]
}

time_routed
lassign [hold_ends $reports/hold_ends_before.txt $::env(HOLD_ECO_MARGIN)] under worst
set added_total 0

for {set round 1} {$round <= $::env(HOLD_ECO_ROUNDS) && $under > 0} {incr round} {
  # Start incremental global routing ahead of the edits, because it tracks the nets that they change
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental

  # Pad the ends under the margin, keeping the setup margin, and note the cells that were added or resized
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
    {*}$::route_hold_options
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "hold: round $round, [llength $changed] cells added or resized"
  if {[llength $changed] == 0} {
    global_route -end_incremental
    break
  }
  incr added_total [llength $changed]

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
  puts "hold: round $round, [llength [lsort -unique $nets]] nets rerouted, $markers router violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "hold: the route is not clean, see $reports/drc_round_$round.rpt"
  }

  # Judge the new route on its own extracted wires
  time_routed
  lassign [hold_ends $reports/hold_ends_round_$round.txt $::env(HOLD_ECO_MARGIN)] under worst
}

# Report what is left; the final stage and the slack gate judge it
puts [format "hold: %d cells added or resized, worst hold %.1f ps, %d ends under %.1f ps" $added_total $worst $under \
  $::env(HOLD_ECO_MARGIN)]
report_timing_summary hold $reports

source $::env(FLOW_DIR)/save.tcl
