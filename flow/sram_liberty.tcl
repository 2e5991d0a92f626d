#!/usr/bin/env tclsh
# SRAM Liberty without power

# Usage: tclsh flow/sram_liberty.tcl OUT_DIR LIBERTY...
# Sign-off adds each macro's stated power to whatever its Liberty gives, so the copies carry no internal or leakage
# power, and each macro counts at exactly the stated figure.
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach path [lrange $argv 1 end] {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  # Drop every internal_power and leakage_power group, however deep, and the cell's leakage figure
  set kept {}
  set depth 0
  set dropped_groups 0
  set dropped_lines 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
      incr dropped_groups
      set inside 1
    } elseif {$depth == 0 && [regexp {^\s*cell_leakage_power\s*:} $line]} {
      incr dropped_lines
      continue
    } else {
      set inside 0
    }
    if {$inside || $depth > 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    lappend kept $line
  }
  if {$depth != 0} {
    error "sram_liberty: $path ends inside a power group"
  }
  if {!$dropped_groups} {
    error "sram_liberty: $path has no power group, so it is not an SRAM view with power"
  }

  # Check that every pin and timing group is still there
  set text [join $kept \n]
  set original [join $lines \n]
  foreach group {pin bus timing cell} {
    set before [regexp -all "\\m$group\\s*\\(" $original]
    set after [regexp -all "\\m$group\\s*\\(" $text]
    if {$before != $after} {
      error "sram_liberty: $path lost $group groups ($before before, $after after)"
    }
  }
  if {[regexp {\m(internal_power|leakage_power)\s*\(} $text] || [regexp -line {^\s*cell_leakage_power\s*:} $text]} {
    error "sram_liberty: $path still holds power"
  }

  set target [file join $out_dir [file tail $path]]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  puts "sram_liberty: $target without $dropped_groups power groups and $dropped_lines leakage figures"
}
