# Hand-off IR report at 1.25 times the workload's power

package require json
lassign $argv signoff_dir estimate_dir def_file report_file pending_file

# The drop is linear in the current, so the workload's figures scale to 1.25 times its power
set scale 1.25
set limit_pct 3.0
set shown 20
set supply $::env(SUPPLY_VOLTS)

# Cells without signal pins draw no current of their own, as sign-off counts them
set physical {TAPCELL* FILLER* DECAP*}

# Stop with a failure
proc fail {text} {
  puts "ir-report: $text"
  puts "ir-report: FAIL"
  exit 1
}

# Take sign-off's drop if its report holds an ir check with voltages, else the flow's estimate
set source ""
set signoff_report $signoff_dir/report.json
if {[file exists $signoff_report]} {
  set channel [open $signoff_report]
  set report [json::json2dict [read $channel]]
  close $channel
  set files [glob -nocomplain $signoff_dir/ir/*.voltage.csv]
  if {[dict exists $report checks ir status] && [dict get $report checks ir status] in {pass fail} && [llength $files]} {
    set source signoff
    set described "sign-off's static IR analysis ($signoff_dir, verdict [dict get $report verdict], ir [dict get $report checks ir status])"
  } else {
    set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "not run"}]
    puts "ir-report: $signoff_report holds no static IR analysis (ir: $status)"
  }
}
if {$source eq ""} {
  set files [glob -nocomplain $estimate_dir/ir_*.csv]
  if {![llength $files]} {
    fail "neither sign-off ($signoff_dir) nor the flow's estimate ($estimate_dir) has a drop to report"
  }
  set source estimate
  set described "the flow's drop estimate of the placed design ($estimate_dir), not sign-off"
  puts "ir-report: no sign-off IR analysis yet, so this reports the flow's estimate, whose activity is assumed"
}
puts "ir-report: source is $described"

# Refuse figures older than the layout they are to describe
foreach file $files {
  if {[file mtime $file] < [file mtime $def_file]} {
    fail "[file tail $file] predates $def_file, so it describes another layout"
  }
}

# Read each instance's cell from the layout
set cells [dict create]
set channel [open $def_file]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
    dict set cells [string map {\\ {}} $name] $cell
  }
}
close $channel
puts "ir-report: [dict size $cells] instances in $def_file"

# Find each net's worst drop per instance; a ground net sits near 0 V, a power net near the supply
set nets {}
foreach file [lsort $files] {
  set net [expr {$source eq "signoff" ? [file rootname [file rootname [file tail $file]]] : [string range [file rootname [file tail $file]] 3 end]}]
  set channel [open $file]
  gets $channel
  set rows {}
  set highest 0.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    lappend rows [list [string map {\\ {}} $inst] $x $y $volts]
    set highest [expr {max($highest, $volts)}]
  }
  close $channel
  set ground [expr {$highest < $supply / 2}]
  set worst [dict create]
  set unknown [dict create]
  foreach row $rows {
    lassign $row inst x y volts
    if {[dict exists $cells $inst]} {
      set cell [dict get $cells $inst]
    } else {
      dict set unknown $inst 1
      set cell "(trial clock tree)"
    }
    set skip 0
    foreach pattern $physical {
      if {[string match $pattern $cell]} { set skip 1 }
    }
    if {$skip} continue
    set drop [expr {$ground ? $volts : $supply - $volts}]
    if {![dict exists $worst $inst] || $drop > [lindex [dict get $worst $inst] 0]} {
      dict set worst $inst [list $drop $cell $x $y]
    }
  }
  # The estimate builds a trial clock tree of its own, whose buffers the layout does not hold yet
  if {[dict size $unknown] && $source eq "signoff"} {
    fail "[dict size $unknown] instances of $net are not in $def_file"
  } elseif {[dict size $unknown]} {
    puts "ir-report: $net: [dict size $unknown] instances of the estimate's trial clock tree are not in the layout"
  }
  if {![dict size $worst]} {
    fail "no cell of $net has a voltage"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {inst entry} $worst { list $inst {*}$entry }]]
  lappend nets [list $net $ground $ranked]
  puts [format "ir-report: %s, %d instances, worst drop %.2f mV at the workload's power" $net [dict size $worst] \
    [expr {1000 * [lindex $ranked 0 1]}]]
}

# Hold the figures to sign-off's own, so that a misread file cannot pass
if {$source eq "signoff"} {
  set largest [tcl::mathfunc::max {*}[lmap entry $nets { lindex $entry 2 0 1 }]]
  if {![dict exists $report figures ir_drop_mv]} {
    fail "sign-off gives no ir_drop_mv figure"
  }
  set stated [dict get $report figures ir_drop_mv]
  if {[llength $stated] > 1 && [dict exists $stated value]} {
    set stated [dict get $stated value]
  }
  if {abs(1000 * $largest - $stated) > max(0.01, 0.005 * $stated)} {
    fail [format "the worst drop read here, %.3f mV, is not sign-off's %.3f mV" [expr {1000 * $largest}] $stated]
  }
  puts [format "ir-report: the worst drop agrees with sign-off's ir_drop_mv of %.3f mV" $stated]
}

# Read the keys that signoff/pending lists as open
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend pending [lindex [split $line] 0]
    }
  }
  close $channel
}

# Write the report
set out [open $report_file w]
puts $out "Static IR drop at $scale times the workload's power"
puts $out ""
puts $out "Source: $described"
puts $out "Layout: $def_file"
puts $out [format "Supply: %.3f V; limit %.1f%% of the supply on each rail" $supply $limit_pct]
puts $out "Each drop and voltage below is the analysis's own, scaled by $scale, since static drop is linear in the current."
puts $out ""
puts $out [format "%-5s %12s %14s %8s  %s" Net "Drop (mV)" "At $scale (mV)" "Share" "Verdict"]
set misses 0
foreach entry $nets {
  lassign $entry net ground ranked
  set drop [lindex $ranked 0 1]
  set share [expr {100 * $scale * $drop / $supply}]
  set verdict [expr {$share <= $limit_pct ? "met" : "missed"}]
  if {$share > $limit_pct} {
    incr misses
  }
  puts $out [format "%-5s %12.2f %14.2f %7.2f%%  %s" $net [expr {1000 * $drop}] [expr {1000 * $scale * $drop}] $share $verdict]
  puts [format "ir-report: %s %.2f mV, %.2f%% of the supply at %s times the power, limit %.1f%%, %s" \
    $net [expr {1000 * $scale * $drop}] $share $scale $limit_pct $verdict]
}
foreach entry $nets {
  lassign $entry net ground ranked
  puts $out ""
  puts $out "Worst $shown instances of $net at $scale times the power"
  puts $out ""
  puts $out [format "%4s  %-56s %-26s %9s %9s %11s %9s" Rank Instance Cell "x (um)" "y (um)" "Voltage (V)" "Drop (mV)"]
  set rank 0
  foreach row [lrange $ranked 0 [expr {$shown - 1}]] {
    lassign $row inst drop cell x y
    set scaled [expr {$scale * $drop}]
    set volts [expr {$ground ? $scaled : $supply - $scaled}]
    puts $out [format "%4d  %-56s %-26s %9.2f %9.2f %11.5f %9.2f" [incr rank] $inst $cell $x $y $volts [expr {1000 * $scaled}]]
  }
}
close $out
puts "ir-report: wrote $report_file"

# A rail over the limit fails unless signoff/pending lists it
if {$misses && "ir_drop_peak" ni $pending} {
  puts "ir-report: $misses rails over $limit_pct%, and signoff/pending does not list ir_drop_peak"
  puts "ir-report: FAIL"
  exit 1
}
if {$misses} {
  puts "ir-report: $misses rails over $limit_pct%, listed in signoff/pending as ir_drop_peak"
} elseif {"ir_drop_peak" in $pending} {
  puts "ir-report: note: every rail is within $limit_pct%, so the ir_drop_peak row in signoff/pending is to be removed"
}
puts "ir-report: PASS"
