# ECO timing and slew repair on the routed wires

# Times the extracted wires as the final stage does, in every mode at both corners, then repairs slew and load,
# setup under its margin and hold under the hold ECO's margin. Only the cells that the repairs add or resize are
# legalized, in the fill's place, and only their nets are routed again.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/eco_place.tcl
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

# Worst setup and hold over every scene, in ps
proc worst_slacks {tag} {
  set setup ""
  set hold ""
  foreach scene [sta::scenes] {
    set max [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set min [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup eq "" || $max < $setup} { set setup $max }
    if {$hold eq "" || $min < $hold} { set hold $min }
  }
  puts [format "eco_repair: %s, worst setup %.1f ps, worst hold %.1f ps" $tag $setup $hold]
  return [list $setup $hold]
}

time_routed
worst_slacks before
report_timing_summary eco_before $reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# Note the cells before the repairs, to find those that they add or resize
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Take the fill out, so that the repairs find room, then repair slew and load, setup, and hold
set fill [eco_take_fill]
repair_design
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
  {*}$::route_hold_options

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco_repair: [llength $changed] cells added or resized"

if {[llength $changed]} {
  # The repairs place what they add; resized cells keep their place unless the new size overlaps
  eco_legalize $changed 0
  set removed_fill [eco_restore_fill $fill $changed ECO1_REPAIR_FILLER_]
  eco_reroute [eco_nets $changed] $reports repair
  set channel [open $reports/repair.txt w]
  foreach inst $changed {
    puts $channel "[expr {[dict exists $before [$inst getName]] ? "resized" : "added"}] [$inst getName]\
      [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach name $removed_fill {
    puts $channel "fill_removed $name"
  }
  close $channel
  time_routed
} else {
  eco_restore_fill $fill {} ECO1_REPAIR_FILLER_
  global_route -end_incremental
}

worst_slacks after
report_timing_summary eco_repair $reports

source $::env(FLOW_DIR)/save.tcl
