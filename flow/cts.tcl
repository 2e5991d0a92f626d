# Clock tree

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Price clock wires as M5, where the tree's trunks run
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Place each clock gate at the centre of the registers that it clocks, so that its branch of the tree stays short
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr moved
}
detailed_placement
puts "cts: $moved clock gates placed at the centre of their registers"

# Take the SRAM clock pins off their nets, so that the tree is built for the registers alone
# The tree builder would otherwise put the macros on a tree of their own, well ahead of their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock nets"

# Build the trees of clk, from its pin on the south edge, and of tck
# The tree builder picks each root's buffer itself. A root buffer named here would also stand behind every clock gate,
# which roots a branch of its own.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -no_inverters \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt

# Clock arrival of a pin at one corner, for the rising edge of its clock, midway between early and late
# The derates then fall on the common part of two clock paths alike, as they do once pessimism is removed.
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Hang each SRAM on the register tree through a buffer of its own, from the tree net that leaves the fewest of its
# registers outside their hold windows
# The macros' inputs need 50 ps of hold. Clocking each macro ahead of the registers that drive it meets that without
# delay cells, so an input register counts as outside when it leads the macro by less than CTS_SRAM_LEAD at the fast
# corner. The macro's read data comes 218 ps after its edge at every corner, since its view is typical only, and the
# tree is 1.5 to 2 times as slow at the slow corner. A read register therefore counts as outside when it trails the macro
# by more than CTS_SRAM_LEAD_MAX there. The buffer keeps the macro's own load off the tree net.
set buffer [$db findMaster $::env(CTS_SRAM_BUFFER)]
set out [open $reports/sram_clocks.txt w]
foreach iterm $sram_clocks {
  set macro [$iterm getInst]
  set name [$macro getName]
  set clock_pin $name/[[$iterm getMTerm] getName]

  # Find the registers on the macro's inputs, with their arrivals at the fast corner
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set input_registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock] && [set arrival [rising_arrival $pin fast]] ne ""} {
      if {![llength $input_registers] || $arrival < [tcl::mathfunc::min {*}$input_registers]} {
        set first $pin
      }
      lappend input_registers $arrival
    }
  }

  # Find the registers that take its read data, with their arrivals at the slow corner
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set read_registers {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach clock_input [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {[set arrival [rising_arrival $clock_input slow]] ne ""} {
        lappend read_registers $arrival
      }
    }
  }
  if {![llength $input_registers] || ![llength $read_registers]} {
    error "cts: $name has no clocked register on its inputs or on its read data"
  }

  # Put the macro's buffer at its clock pin
  set driver [odb::dbInst_create $block $buffer ${name}_clock_buffer]
  set box [$iterm getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  $iterm connect $branch
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal]} { $term connect $branch }
    if {[$term isInputSignal]} { set buffer_input $term }
  }

  # List the nets from the earliest input register's leaf up to the root, through the clock input of each driver
  set path {}
  set net [[sta::sta_to_db_pin $first] getNet]
  while {$net ne ""} {
    lappend path $net
    set parent ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set clock_input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : ""}]
      foreach input [$driver getITerms] {
        if {$clock_input ne "" && $input ne $clock_input} continue
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
      }
    }
    set net $parent
  }

  # Keep to the nets above the last clock gate, since a macro behind a gate would stop with the gate's registers
  set first_free 0
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    foreach term [[lindex $path $index] getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        set first_free [expr {$index + 1}]
      }
    }
  }

  # Try each of them, and keep the one with the fewest registers outside
  # The port's own net is left out: the buffer would hang on the port's driver at the end of a long wire.
  set level $first_free
  set best ""
  foreach net [lrange $path $first_free end] {
    if {[llength [$net getBTerms]]} {
      incr level
      continue
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set fast_arrival [rising_arrival [get_pins $clock_pin] fast]
    set slow_arrival [rising_arrival [get_pins $clock_pin] slow]
    set outside 0
    foreach arrival $input_registers {
      if {$arrival - $fast_arrival < $::env(CTS_SRAM_LEAD)} { incr outside }
    }
    foreach arrival $read_registers {
      if {$arrival - $slow_arrival > $::env(CTS_SRAM_LEAD_MAX)} { incr outside }
    }
    if {$best eq "" || $outside < [lindex $best 2]} {
      set best [list $net $level $outside $fast_arrival $slow_arrival]
    }
    $buffer_input disconnect
    incr level
  }
  lassign $best net level outside fast_arrival slow_arrival
  $buffer_input connect $net
  puts $out [format "%-40s %d levels up on %-20s %3d of %3d registers outside; macro at %5.1f ps (fast), %5.1f ps (slow)" \
    $name $level [$net getName] $outside [expr {[llength $input_registers] + [llength $read_registers]}] \
    $fast_arrival $slow_arrival]
}
close $out
estimate_parasitics -placement

# Order each scan chain leaf by leaf, keeping its ends
# Neighbours on different leaves of the tree need hold buffers on the shift path, since the later leaf can trail the
# earlier by the whole skew. The flops of one leaf are therefore joined in a row, and the leaves follow each other in the
# order in which the stitch placed them, so that the chain's wire stays short.
proc next_in_chain {net} {
  set todo [list $net]
  set passed {}
  set found {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
            lappend passed $inst
          }
        }
      }
    }
  }
  list $found $passed
}

set crossings_before 0
set crossings_after 0
set passed_all {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    lassign [next_in_chain $net] found passed
    if {[llength $found] != 1} break
    lappend order [lindex $found 0]
    if {[llength $order] > 1} {
      lappend passed_all {*}$passed
    }
    set net [[[lindex $found 0] findITerm QN] getNet]
  }

  # Group the inner flops by leaf net, each group where its flops stood on average
  set inner [lrange $order 1 end-1]
  set groups [dict create]
  set index 0
  foreach flop $inner {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
  }
  set new_order [list [lindex $order 0]]
  foreach group [lsort -real -index 0 $ranked] {
    lappend new_order {*}[lindex $group 1]
  }
  lappend new_order [lindex $order end]

  # Count the hops between leaves, before and after
  foreach list_name {order new_order} total_name {crossings_before crossings_after} {
    set leaves [lmap flop [set $list_name] { [[$flop findITerm CLK] getNet] getName }]
    foreach from [lrange $leaves 0 end-1] to [lrange $leaves 1 end] {
      if {$from ne $to} { incr $total_name }
    }
  }

  # Join each SI straight to the QN net of the flop before it
  foreach from [lrange $new_order 0 end-1] to [lrange $new_order 1 end] {
    set input [$to findITerm SI]
    $input disconnect
    $input connect [[$from findITerm QN] getNet]
  }
}

# Remove the buffers and inverters that fed only SI pins of the old order
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $passed_all] {
    set output_net ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set output_net [$term getNet] }
    }
    if {$output_net eq "NULL" || $output_net eq ""} continue
    set loads [llength [lmap term [$output_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
    if {$loads == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set passed_all $kept
}
puts "cts: scan chains ordered by leaf, $crossings_before hops between leaves before and $crossings_after after, $removed buffers removed"
estimate_parasitics -placement

# Time the ports from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/setup_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/setup_before_repair.txt

# Repair timing, then hold, in every mode at both corners
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at each corner
source $::env(FLOW_DIR)/report_timing.tcl
report_timing_summary cts $reports

source $::env(FLOW_DIR)/save.tcl
