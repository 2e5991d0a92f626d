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
set largest 0.0
set worst_port ""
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

# Write the comparison by interface
set report $::env(HANDOFF_WORK)/liberty_check_$corner.txt
set out [open $report w]
puts $out "Worst port slack of $top at $corner in ps, by interface. Flow: the flat block under the mode's own constraints,"
puts $out "with the port drivers that they assume. Flat: the flat block under the constraints of the model, without"
puts $out "drivers, with and without the credit for clock paths shared by launch and capture. Model: the model alone."
puts $out ""
puts $out [format "%-10s %5s  %9s %9s %9s %9s  %9s %9s %9s %9s" "" "" Setup "" "" "" Hold "" "" ""]
puts $out [format "%-10s %5s  %9s %9s %9s %9s  %9s %9s %9s %9s" Interface Ports Flow Flat "No credit" Model \
  Flow Flat "No credit" Model]
foreach name {host_cmd host_rsp axi_aw axi_w axi_b axi_ar axi_r backend tap scan resets} {
  if {![dict exists $summary $name,count]} continue
  set row [format "%-10s %5d " $name [dict get $summary $name,count]]
  foreach what {setup hold} {
    foreach key [list flow_$what shared_$what flat_$what model_$what] {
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
puts $out "Not held to the flat block: [join $not_held {, }] (bounded by set_max_delay without clock latency in the block)"
close $out
puts [format "handoff: liberty: %s: %d ports compared, %d not held (%s), largest difference %.2f ps (%s), tolerance %.2f ps" \
  $corner [expr {[dict size $flat] - [llength $not_held]}] [llength $not_held] [join $not_held {, }] $largest $worst_port $tolerance]

if {$failures} {
  puts "handoff: liberty: $corner: FAIL, $failures faults"
  exit 1
}
puts "handoff: liberty: $corner: PASS"
