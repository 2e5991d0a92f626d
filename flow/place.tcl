# Placement

source $::env(FLOW_DIR)/open.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Place for timing and routes; the placer's own repairs keep their buffers only below PLACE_KEEP_RESIZE of overflow
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

# Buffer the ports; those under case analysis need their buffer by hand
buffer_ports -buffer_cell $::env(PORT_BUFFER)
foreach name $::env(CASE_PORTS) {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $name -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}

# Repair slew, capacitance and fanout, on the nets that case analysis holds too
estimate_parasitics -placement
case_analysis free
repair_design
case_analysis restore

# Report the paths as the RTL gives them, before timing repair hides them
report_worst_slack -max -digits 1 > $reports/setup_before_repair.txt
report_tns -digits 1 >> $reports/setup_before_repair.txt
report_checks -path_delay max -path_group clk -group_path_count 30 -endpoint_path_count 1 -format end \
  > $reports/worst_ends_before_repair.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 \
  > $reports/worst_paths_before_repair.txt

# Repair timing
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/setup.txt
report_tns -digits 1 >> $reports/setup.txt
report_wns -digits 1 >> $reports/setup.txt
report_worst_slack -min -digits 1 > $reports/hold.txt
report_checks -path_delay max -path_group clk -group_path_count 50 -endpoint_path_count 1 -format end > $reports/worst_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $reports/worst_paths.txt
case_analysis free
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
case_analysis restore
report_design_area > $reports/area.txt

# Count the placed cells, without taps, and the share of SLVT
set counts [dict create cells 0 slvt 0 taps 0 macros 0 flops 0 scan 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match $::env(TAP_CELL) $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan }
  }
}
set out [open $reports/cells.txt w]
dict for {key value} $counts {
  puts $out "$key $value"
}
puts $out [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $out
foreach file {setup_before_repair.txt setup.txt area.txt cells.txt} {
  puts "place: $file: [join [split [string trim [read [set channel [open $reports/$file]]]] \n] {, }]"
  close $channel
}

source $::env(FLOW_DIR)/save.tcl
