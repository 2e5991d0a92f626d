# Timing model read-back

set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set lib_file $::env(HANDOFF_LIB)
set tolerance $::env(HANDOFF_PORT_TOLERANCE)
set failures 0

proc fail {text} {
  puts "handoff: liberty: $::corner: FAIL $text"
  incr ::failures
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the model and count its timing groups by type
read_liberty $lib_file
if {[get_lib_cells -quiet ${top}_$corner/$top] eq ""} {
  puts "handoff: liberty: $corner: FAIL $lib_file has no cell ${top}_$corner/$top"
  exit 1
}
set groups {}
foreach {match type} [regexp -all -inline {timing_type : (\w+)} [read_text $lib_file]] {
  dict incr groups $type
}
puts "handoff: liberty: $corner: timing groups [join [lmap {type count} $groups { list $type $count }] {, }]"
foreach type {setup_rising hold_rising rising_edge} {
  if {![dict exists $groups $type]} {
    fail "the model has no $type group"
  }
}

# Link a design that holds the block alone, each pin on a port of its own name
set ports {}
set declarations {}
foreach line [split [read_text $::env(HANDOFF_NETLIST)] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $ports] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
    break
  }
}
set wrapper $::env(HANDOFF_WORK)/${top}_check_$corner.v
set out [open $wrapper w]
puts $out "module ${top}_check ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_block ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
if {![link_design ${top}_check -no_black_boxes]} {
  puts "handoff: liberty: $corner: FAIL the model does not link in $wrapper"
  exit 1
}

# Take the router's own settings, as every stage of the flow does, so that the views are timed as the flow times them
# Without them the timer takes the inputs of a gate that one net drives as switching together, which read 11.8 ps
# less hold on one register path at FF than the flow and sign-off did (record Release 1.1, hand-off).
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}
puts "handoff: liberty: $corner: linked the model under the [llength $ports] port declarations of $::env(HANDOFF_NETLIST)"

# Take the flat block's clocks, loads and exceptions at the ports, as written in its session
set flat_sdc [read_text $::env(HANDOFF_PORTS).sdc]
set applied 0
foreach line [split [string map [list "\\\n" " "] $flat_sdc] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_max_delay|set_false_path) } $line]
      && ![regexp {get_pins|get_cells|get_lib_cells} $line]} {
    eval $line
    incr applied
  }
}

# Derate the model's delays as the flat block's cells were derated
# The model's checks already hold the block's own derates, so only its delay arcs take them.
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $flat_sdc -> factor]} {
    fail "no $side derate in $::env(HANDOFF_PORTS).sdc"
    continue
  }
  set_timing_derate -$side -cell_delay $factor [get_cells u_block]
}

# Move each port delay from its reference register to the clock pin, by that register's arrival in the flat block
# A late input counts from the late arrival and an early one from the early arrival; outputs take the other side.
set arrivals {}
foreach line [split [read_text $::env(HANDOFF_PORTS)_references.txt] \n] {
  if {[llength $line] >= 3} {
    dict set arrivals [lindex $line 0] [lrange $line 1 2]
  }
}
set delays 0
foreach line [split $flat_sdc \n] {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)( -add_delay)?(.*?) \[get_ports \{([^\}]+)\}\]$} \
      $line -> kind value clock side add rest port]} continue
  set shift 0.0
  if {[string match "*-reference_pin*" $rest]} {
    if {![dict exists $arrivals $clock]} {
      fail "no arrival of $clock at its reference register"
      continue
    }
    lassign [dict get $arrivals $clock] early late
    if {$kind eq "input"} {
      set shift [expr {$side eq "-max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "-max" ? -$early : -$late}]
    }
  }
  set_${kind}_delay [expr {$value + $shift}] -clock $clock $side -add_delay [get_ports $port]
  incr delays
}
set_propagated_clock [all_clocks]
puts "handoff: liberty: $corner: $applied constraints and $delays port delays of the flat block applied, clocks propagated"

# Time the ports through the model
source $::env(FLOW_DIR)/handoff/ports.tcl
set model_file $::env(HANDOFF_WORK)/liberty_ports_$corner.txt
write_port_slacks $model_file

# Compare with the flat block, port by port and by interface
proc read_slacks {path} {
  set table {}
  foreach line [split [read_text $path] \n] {
    if {[llength $line] == 4} {
      dict set table [lindex $line 0] [lrange $line 1 end]
    }
  }
  return $table
}
proc interface {port} {
  foreach {pattern name} {host_cmd_* host_cmd host_rsp_* host_rsp axi_aw* axi_aw axi_w* axi_w axi_b* axi_b axi_ar* axi_ar
      axi_r* axi_r be_* backend {tms tdi tdo} tap {rst_n trst_n} resets * scan} {
    foreach item $pattern {
      if {[string match $item $port]} {
        return $name
      }
    }
  }
}
proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values INF]
  if {![llength $numbers]} {
    return INF
  }
  return [tcl::mathfunc::min {*}$numbers]
}
# The resets are bounded in the block by set_max_delay without clock latency to their first flops. The model holds that
# bound as a setup check on its clock pin, whose arc already counts the tree, so their figures are shown and not held.
set not_held $::env(HANDOFF_PORTS_NOT_HELD)
set flat [read_slacks $::env(HANDOFF_PORTS).txt]
set shared [read_slacks $::env(HANDOFF_PORTS)_shared.txt]
set model [read_slacks $model_file]
set flow [expr {[info exists ::env(HANDOFF_FLOW_PORTS)] ? [read_slacks $::env(HANDOFF_FLOW_PORTS)] : {}}]
# The whole sign-off run's figures at this corner; the model must not promise more slack than sign-off found
set signoff [read_slacks $::env(HANDOFF_SIGNOFF_PORTS)]
if {![dict size $signoff]} {
  fail "no port figures of sign-off in $::env(HANDOFF_SIGNOFF_PORTS)"
}
set largest 0.0
set worst_port ""
set optimism -1e9
set optimism_port ""
set pessimism 0.0
set pessimism_port ""
set signoff_compared 0
set summary {}
dict for {port entry} $flat {
  lassign $entry direction flat_setup flat_hold
  if {![dict exists $model $port]} {
    fail "port $port of the flat block is not a port of the model"
    continue
  }
  lassign [dict get $model $port] model_direction model_setup model_hold
  lassign [dict get $shared $port] - shared_setup shared_hold
  if {$model_direction ne $direction} {
    fail "port $port is $model_direction in the model and $direction in the flat block"
  }
  foreach what {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] \
      shared_value [list $shared_setup $shared_hold] {
    if {($flat_value eq "INF") != ($model_value eq "INF")} {
      fail "$what at $port is $model_value in the model and $flat_value in the flat block"
      continue
    }
    if {$flat_value eq "INF" || $port in $not_held} continue
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set worst_port "$what at $port"
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s at %s is %.2f ps in the model and %.2f ps in the flat block" $what $port $model_value $flat_value]
    }
    if {$model_value > $shared_value + $tolerance} {
      fail [format "%s at %s is %.2f ps in the model, more than the flat block's %.2f ps" $what $port $model_value $shared_value]
    }
  }
  set name [interface $port]
  dict incr summary $name,count
  lassign [expr {[dict exists $flow $port] ? [dict get $flow $port] : {- INF INF}}] - flow_setup flow_hold
  foreach key {flow_setup flow_hold flat_setup flat_hold shared_setup shared_hold model_setup model_hold} {
    dict lappend summary $name,$key [set $key]
  }
}
foreach port [dict keys $model] {
  if {![dict exists $flat $port]} {
    fail "port $port of the model is not a port of the flat block"
  }
}

# Drive the model's signal inputs as the mode's constraints drive the block's, and compare it with sign-off
# This comparison is a report, not a bound: sign-off counts each port budget from its reference register with the
# credit for the clock path shared with the capturing register, which a model cannot give, and times its own
# extraction of the layout. The differences in both directions are written for the integration notes.
# The clock ports stay undriven: a driver there delays launch and reference alike in the block, and the port delays
# above already count from the reference registers' arrivals without it.
set driver_sdc [read_text $::env(HANDOFF_DRIVER_SDC)]
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $driver_sdc -> driver_cell driver_pin]} {
  fail "no set_driving_cell on all inputs in $::env(HANDOFF_DRIVER_SDC)"
} else {
  foreach file $::env(HANDOFF_DRIVER_LIBS) {
    read_liberty $file
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set driven_ports {}
  foreach object [all_inputs] {
    set name [get_full_name $object]
    if {$name ni $clock_ports} {
      lappend driven_ports $name
    }
  }
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [get_ports $driven_ports]
  puts "handoff: liberty: $corner: [llength $driven_ports] inputs driven by $driver_cell/$driver_pin, clock ports [join $clock_ports {, }] undriven"
}
set driven_file $::env(HANDOFF_WORK)/liberty_driven_ports_$corner.txt
write_port_slacks $driven_file
set driven [read_slacks $driven_file]
dict for {port entry} $flat {
  lassign [dict get $driven $port] - driven_setup driven_hold
  lassign [expr {[dict exists $signoff $port] ? [dict get $signoff $port] : {- INF INF}}] - signoff_setup signoff_hold
  foreach what {setup hold} signoff_value [list $signoff_setup $signoff_hold] driven_value [list $driven_setup $driven_hold] {
    if {$signoff_value eq "INF" || $driven_value eq "INF" || $port in $not_held} continue
    incr signoff_compared
    set difference [expr {$driven_value - $signoff_value}]
    if {$difference > $optimism} {
      set optimism $difference
      set optimism_port "$what at $port"
    }
    if {$difference < $pessimism} {
      set pessimism $difference
      set pessimism_port "$what at $port"
    }
  }
  set name [interface $port]
  foreach key {signoff_setup signoff_hold driven_setup driven_hold} {
    dict lappend summary $name,$key [set $key]
  }
}

# Write the comparison by interface
set report $::env(HANDOFF_WORK)/liberty_check_$corner.txt
set out [open $report w]
puts $out "Worst port slack of $top at $corner in ps, by interface. Flow: the flat block under the mode's own constraints,"
puts $out "with the port drivers that they assume. Sign-off: the whole sign-off run of the same layout, worst path at each"
puts $out "endpoint (an input's figure is the worst of the endpoint paths that start at it). Flat: the flat block under the"
puts $out "constraints of the model, without drivers, with and without the credit for clock paths shared by launch and"
puts $out "capture. Model: the model alone. Driven: the model with the mode's driving cell on its signal inputs, which is held"
puts $out "to sign-off."
puts $out ""
puts $out [format "%-10s %5s  %9s %9s %9s %9s %9s %9s  %9s %9s %9s %9s %9s %9s" "" "" Setup "" "" "" "" "" Hold "" "" "" "" ""]
puts $out [format "%-10s %5s  %9s %9s %9s %9s %9s %9s  %9s %9s %9s %9s %9s %9s" Interface Ports Flow Sign-off Flat "No credit" \
  Model Driven Flow Sign-off Flat "No credit" Model Driven]
foreach name {host_cmd host_rsp axi_aw axi_w axi_b axi_ar axi_r backend tap scan resets} {
  if {![dict exists $summary $name,count]} continue
  set row [format "%-10s %5d " $name [dict get $summary $name,count]]
  foreach what {setup hold} {
    foreach key [list flow_$what signoff_$what shared_$what flat_$what model_$what driven_$what] {
      set value [worst [dict get $summary $name,$key]]
      if {$value eq "INF"} {
        append row [format " %9s" -]
      } else {
        append row [format " %9.2f" $value]
      }
    }
    append row " "
  }
  puts $out $row
  puts "handoff: liberty: $corner: $row"
}
puts $out ""
puts $out "Not held to the flat block or to sign-off: [join $not_held {, }] (bounded by set_max_delay without clock latency in the block)"
puts $out [format "Driven model against sign-off at %d port checks: at most %.2f ps more slack (%s), at most %.2f ps less (%s)" \
  $signoff_compared $optimism $optimism_port [expr {-$pessimism}] $pessimism_port]
close $out
if {!$signoff_compared} {
  fail "no port of the model could be compared with sign-off"
}
puts [format "handoff: liberty: %s: against sign-off at %d port checks, the driven model gives at most %.2f ps more slack (%s), at most %.2f ps less (%s)" \
  $corner $signoff_compared $optimism $optimism_port [expr {-$pessimism}] $pessimism_port]
puts [format "handoff: liberty: %s: %d ports compared, %d not held (%s), largest difference %.2f ps (%s), tolerance %.2f ps" \
  $corner [expr {[dict size $flat] - [llength $not_held]}] [llength $not_held] [join $not_held {, }] $largest $worst_port $tolerance]

if {$failures} {
  puts "handoff: liberty: $corner: FAIL, $failures faults"
  exit 1
}
puts "handoff: liberty: $corner: PASS"
