# Targets that sign-off does not measure

lassign $argv figures_file clock_file pending_file

# Targets of the specification
set slvt_limit 25.0
set utilization_target 62.0
set utilization_band 1.0

# Target of release 1.1: placed cells without taps and fill
set placed_cell_limit 92000

# Read the figures of the layout
set figures [dict create]
set channel [open $figures_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $channel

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

set failures 0
set judged {}
set missed {}

# Print one figure against its target; a miss fails unless its key is pending
proc judge {key ok text} {
  lappend ::judged $key
  if {$ok} {
    puts "check-targets: met $key, $text"
  } elseif {$key in $::pending} {
    puts "check-targets: missed $key, $text, listed in signoff/pending"
    lappend ::missed $key
  } else {
    puts "check-targets: FAIL $key, $text, not listed in signoff/pending"
    incr ::failures
    lappend ::missed $key
  }
}

# Fail a figure that could not be measured
proc unmeasured {key text} {
  puts "check-targets: FAIL $key could not be measured: $text"
  incr ::failures
}

# SLVT share of the cells
if {[dict exists $figures slvt_share]} {
  set share [dict get $figures slvt_share]
  judge slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.2f%% SLVT (%d of %d cells), at most %.0f%%" $share [dict get $figures slvt_cells] [dict get $figures cells] $slvt_limit]
} else {
  unmeasured slvt_share "no cell count"
}

# Placed cells, without taps and fill
if {[dict exists $figures cells]} {
  set count [dict get $figures cells]
  judge placed_cells [expr {$count <= $placed_cell_limit}] \
    [format "%d cells without taps and fill, at most %d" $count $placed_cell_limit]
} else {
  unmeasured placed_cells "no cell count"
}

# Starting utilization, from the floorplan's sizing
if {[dict exists $figures starting_utilization]} {
  set start [dict get $figures starting_utilization]
  judge starting_utilization [expr {$start <= $utilization_target && $start >= $utilization_target - $utilization_band}] \
    [format "%.2f%%, within %.0f point below %.0f%%" $start $utilization_band $utilization_target]
} else {
  unmeasured starting_utilization "no sizing of the floorplan"
}

# Skew and insertion delay at the port registers, once a clock tree exists
if {![dict exists $figures clock_tree]} {
  unmeasured port_clock_skew "no clock figures"
} elseif {![dict get $figures clock_tree]} {
  puts "check-targets: port_clock_skew not judged, no clock tree yet ([dict get $figures clock_sinks_per_net] register clock pins on one net)"
} elseif {![file exists $clock_file]} {
  unmeasured port_clock_skew "the clock tree check wrote no report"
} else {
  set channel [open $clock_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set bad [lsearch -all -inline -regexp $lines {: FAIL }]
  if {![llength $lines]} {
    unmeasured port_clock_skew "the clock tree check report is empty"
  } else {
    judge port_clock_skew [expr {![llength $bad]}] \
      "[llength $lines] clock and corner checks, [llength $bad] outside the window[expr {[llength $bad] ? ": [join $bad {; }]" : ""}]"
  }
}

# Point out rows of these keys that no longer fail
foreach key $judged {
  if {$key in $pending && $key ni $missed} {
    puts "check-targets: note: $key is met, so its row in signoff/pending is to be removed"
  }
}

if {$failures} {
  puts "check-targets: $failures unlisted misses or unmeasured figures"
  puts "check-targets: FAIL"
  exit 1
}
puts "check-targets: PASS"
