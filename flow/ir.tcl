# Static IR drop estimate of the placed design

source $::env(FLOW_DIR)/open.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Give M8 and M9 the resistance that sign-off takes, 0.4 ohm a square at the least width
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Build a trial clock tree in this session alone, so that the clock's power lies on its buffers as it will
# Without it, each clock gate would carry the switching of all its sinks in one cell.
clock_tree_synthesis -buf_list $::env(IR_TRIAL_CLOCK_BUFFERS)
set_propagated_clock [all_clocks]

# Switch the logic at the stated activity, and count each SRAM at its stated power
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
set_power_activity -global -activity $::env(IR_GLOBAL_ACTIVITY)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(IR_MACRO_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(IR_MACRO_MW) $master] / 1000.0}]
  }
}
estimate_parasitics -placement
report_power > $reports/power.txt

# Feed each net at its own bumps' landings
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTS) 0] {
  analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/bumps_$net.csv -voltage_file $reports/ir_$net.csv \
    -error_file $reports/ir_$net.errors

  # Report the worst drop, and the instances that see it
  set rows {}
  set channel [open $reports/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    lappend rows [list [expr {abs($voltage - $volts)}] $inst $x $y]
  }
  close $channel
  set rows [lsort -real -decreasing -index 0 $rows]
  set worst [lindex $rows 0 0]
  set out [open $reports/ir_$net.txt w]
  puts $out [format "worst %.2f mV, %.2f%% of %.2f V; at 1.25 times the power %.2f%%" \
    [expr {1000 * $worst}] [expr {100 * $worst / $::env(SUPPLY_VOLTS)}] $::env(SUPPLY_VOLTS) [expr {125 * $worst / $::env(SUPPLY_VOLTS)}]]
  foreach row [lrange $rows 0 19] {
    puts $out [format "%8.2f mV  %s at %s %s" [expr {1000 * [lindex $row 0]}] {*}[lrange $row 1 end]]
  }
  close $out
  puts "ir: $net [lindex [split [read [set channel [open $reports/ir_$net.txt]]] \n] 0]"
  close $channel
}
