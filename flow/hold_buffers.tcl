# Hold buffer census

source $::env(FLOW_DIR)/open.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Kind of a pin that a hold buffer chain starts from or ends on
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match hold* [$inst getName]]} {
    return hold
  }
  set name [$master getName]
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    if {[$iterm isOutputSignal]} {
      return register
    }
    return "register [[$iterm getMTerm] getName]"
  }
  if {[string match ICG* $name]} {
    return "clock gate"
  }
  return logic
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $net
    }
  }
  return NULL
}

# Walk each chain from its first buffer, and count its buffers by where it starts and where it ends
set table [dict create]
set chains 0
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set input [signal_net $inst 0]
  set source logic
  if {[llength [$input getBTerms]]} {
    set source "input port"
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [pin_kind $iterm]
    }
  }
  if {$source eq "hold"} continue
  incr chains

  set frontier [list $inst]
  set length 0
  set ends {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr length
      set output [signal_net $buffer 1]
      if {[llength [$output getBTerms]]} {
        lappend ends "output port"
      }
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [pin_kind $iterm]
        if {$kind eq "hold"} {
          lappend next [$iterm getInst]
        } else {
          lappend ends $kind
        }
      }
    }
    set frontier $next
  }
  set ends [lsort -unique $ends]
  set end [expr {[llength $ends] == 1 ? [lindex $ends 0] : "several"}]
  dict incr table [list $source $end] $length
}

# Write the table, largest first
set out [open $reports/hold_buffers.txt w]
puts $out [format "%-12s %-14s %s" start end buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $table]] {
  puts $out [format "%-12s %-14s %d" {*}$key $count]
}
close $out
puts "hold-buffers: $total hold buffers in $chains chains, table in $reports/hold_buffers.txt"
