# Global route

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Time the ports from the tree's mean arrival, once the wires are estimated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 only, since M8 and M9 carry the supply
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}

# Route, and stop on any overflow left
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Report the paths on the global routes, before repair hides them
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 30 -endpoint_path_count 1 -format end \
  > $reports/worst_ends_before_repair.txt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/worst_paths_before_repair.txt
set out [open $reports/setup_before_repair.txt w]
foreach scene [sta::scenes] {
  puts $out [format "%s setup wns %.1f hold wns %.1f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out

# Repair what the wires cost, in every mode at both corners, and reroute the nets that changed
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$::route_hold_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

# Check the antenna rules on the global routes, and repair what they find
set antennas [check_antennas -report_file $reports/antenna.txt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  set antennas [check_antennas -report_file $reports/antenna.txt]
}
puts "groute: $antennas antenna violations"

# Report timing at each corner on the global routes
estimate_parasitics -global_routing
report_timing_summary groute $reports
write_guides $::env(FLOW_OUT)/$top.guide

source $::env(FLOW_DIR)/save.tcl
