# Detailed route

source $::env(FLOW_DIR)/open.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Time the ports from the tree's mean arrival, for the router's own view of slack
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route on the guides of the global route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_guides $::env(ROUTE_GUIDES)
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed $::env(ROUTE_SEED) \
  -verbose 1

# Count what the router left, and check the antenna rules on the final wires
if {![file exists $reports/drc.rpt]} {
  error "droute: the router wrote no violation report"
}
set channel [open $reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "droute: $markers router violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "droute: the route is not clean, see $reports/drc.rpt and antenna.txt"
}

source $::env(FLOW_DIR)/save.tcl
