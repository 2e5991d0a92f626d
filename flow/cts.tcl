# Clock tree

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Price clock wires as M5, where the tree's trunks run
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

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
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -no_inverters \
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

  # Try each net from the earliest input register's leaf up to the root, and keep the one with the fewest registers outside
  set net [[sta::sta_to_db_pin $first] getNet]
  set level 0
  set best ""
  while {$net ne ""} {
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

    # Step up to the net that drives this one's driver
    set parent ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
        }
      }
    }
    set net $parent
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

# Time the ports from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/setup_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/setup_before_repair.txt

# Repair timing, then hold, in every mode at both corners
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at each corner
source $::env(FLOW_DIR)/report_timing.tcl
report_timing_summary cts $reports

source $::env(FLOW_DIR)/save.tcl
