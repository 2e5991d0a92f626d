# Cells added by a step

# List every cell that the netlist did not hold, after the step named in trace_step
# Synthesized cells start with an underscore or sit in a module; taps, fill and well ties are the floorplan's.
set trace_file [open $::env(TRACE_OUT) a]
set trace_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(_|TAP_|PHY_|FILLER_)} $name] || [string first . $name] >= 0} continue
  puts $trace_file "$trace_step\t$name\t[[$inst getMaster] getName]"
  incr trace_count
}
close $trace_file
puts "trace: $trace_step: $trace_count added cells listed"
