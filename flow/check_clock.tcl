# Clock tree check at the port registers

# Open a stage with its tree, and time the ports from the tree's mean arrival once the wires are known
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
if {$::env(CHECK_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Rising-edge arrival of the clock at a register clock pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Find the registers on port paths: the ends of timed paths from the inputs, and the starts of paths to the outputs
set inputs [lmap port [all_inputs] { if {[get_property $port is_clock]} continue; set port }]
set at_ports {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_check] && ![$end is_path_delay]} {
    dict set at_ports [get_full_name [[$end pin] instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}
puts "clock: [dict size $at_ports] registers on port paths"

# Judge each clock at each corner
set failures 0
set out [open $::env(CHECK_REPORT) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set window [expr {max($::env(PORT_SKEW_PCT) / 100.0 * $period, $::env(PORT_SKEW_PS))}]
  foreach scene [sta::scenes] {
    set corner [$scene name]

    # Collect the arrivals at every register of the clock; macros and clock gates are no sinks of the tree
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
      set arrival [clock_arrival $pin $clock_name $corner]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $cell] $arrival
      }
    }
    if {![dict size $arrivals]} {
      puts $out "$clock_name $corner: FAIL no register has a propagated arrival"
      incr failures
      continue
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]

    # Find the port register farthest from the mean
    set worst 0.0
    set worst_name ""
    set over 0
    set count 0
    dict for {name arrival} $arrivals {
      if {![dict exists $at_ports $name]} continue
      incr count
      set off [expr {abs($arrival - $mean)}]
      if {$off > $window} { incr over }
      if {$off >= $worst} {
        set worst $off
        set worst_name $name
      }
    }
    # Fail an ideal clock too, which reaches every register at once
    set verdict [expr {$over || $earliest == $latest ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts $out [format "%s %s: %s %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps;\
      %d port registers, worst %.1f ps from the mean (%s), window %.1f ps, %d outside" \
      $clock_name $corner $verdict [dict size $arrivals] $earliest $latest $mean [expr {$latest - $earliest}] \
      $count $worst $worst_name $window $over]
  }
}
close $out

set channel [open $::env(CHECK_REPORT)]
foreach line [split [string trim [read $channel]] \n] {
  puts "clock: $line"
}
close $channel
if {$failures} {
  error "clock: $failures clock and corner checks failed"
}
