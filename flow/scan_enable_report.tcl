# Scan enable tree report

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

# Time the slow corner with the scan enable free, on extracted wires or on a parasitics file that sign-off wrote
read_constraints
set_propagated_clock [all_clocks]
case_analysis free
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  puts "scan_enable_report: parasitics from $::env(REPORT_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "scan_enable_report: parasitics extracted from the routed wires"
}

# Report each level
set over [report_scan_enable_tree $::env(REPORT_OUT) scan_enable_report $::env(REPORT_SLEW_LIMIT)]
puts "scan_enable_report: $over nets over the limit"
