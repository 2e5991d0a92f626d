# Fill and final reports

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report_timing.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Fill every gap in the rows, and join the new cells to the supply
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save.tcl

# Time the extracted wires in every mode at each corner, with the ports timed from the tree's mean arrival
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_timing_summary final $reports
