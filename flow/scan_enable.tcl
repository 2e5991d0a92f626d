# Scan enable tree

# Buffers and nets of the scan enable tree, followed from the port through every buffer
proc scan_enable_tree {} {
  set found {}
  set nets [list [$::block findNet $::env(SCAN_ENABLE)]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![get_property [get_cells [$inst getName]] is_buffer]} continue
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Repair slew and load on every net but the scan enable tree's, with the case analysis lifted
# The tree keeps the buffers that its own stage sized, since repair judges its long nets on estimates alone.
proc repair_design_with_scan_enable {} {
  set tree [scan_enable_tree]
  foreach object $tree {
    $object setDoNotTouch 1
  }
  case_analysis free
  repair_design
  case_analysis restore
  puts "scan_enable: tree held with [llength [lsearch -all -glob $tree *dbInst*]] buffers"
}

# Worst slew at a pin, over both edges
proc pin_slew {pin} {
  tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

# Length of a net's routed wire, or half the perimeter of its pins before routing
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Write one line for each net of the tree, level by level from the port, and sum up each level
# Returns the number of nets whose worst load pin is over the limit.
proc report_scan_enable_tree {file prefix limit} {
  set out [open $file w]
  puts $out "level net driver fanout length_um worst_load worst_slew_ps"
  set nets [list [list 0 [$::block findNet $::env(SCAN_ENABLE)]]]
  set levels [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry level net
    set driver port
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [[$inst getMaster] getName]
        continue
      }
      if {![$iterm isInputSignal]} continue
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[get_property [get_cells [$inst getName]] is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [expr {$level + 1}] [$output getNet]]
          }
        }
      }
    }
    set worst ""
    set worst_slew 0.0
    foreach load $loads {
      set slew [pin_slew [get_pins $load]]
      if {$slew > $worst_slew} {
        set worst $load
        set worst_slew $slew
      }
    }
    set length [net_length $net]
    puts $out [format "%d %s %s %d %.1f %s %.1f" $level [$net getName] $driver [llength $loads] $length $worst $worst_slew]
    dict lappend levels $level [list [llength $loads] $length $worst_slew $driver]
  }
  close $out

  set total_over 0
  foreach level [lsort -integer [dict keys $levels]] {
    set rows [dict get $levels $level]
    set fanouts [lmap row $rows { lindex $row 0 }]
    set lengths [lmap row $rows { lindex $row 1 }]
    set slews [lmap row $rows { lindex $row 2 }]
    set drivers [lsort -unique [lmap row $rows { lindex $row 3 }]]
    set over 0
    foreach slew $slews {
      if {$slew > $limit} { incr over }
    }
    incr total_over $over
    puts [format "%s: level %d, %d nets, drivers %s, fanout %d to %d, length %.0f to %.0f um, worst load slew %.0f ps, %d nets over %s ps" \
      $prefix $level [llength $rows] [join [lmap driver $drivers { regsub {_ASAP7_75t_} $driver _ }] /] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$slews] $over $limit]
  }
  return $total_over
}
