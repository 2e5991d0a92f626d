# Slack gate of a flow stage

# Usage: tclsh flow/check_slack.tcl STAGE REPORT_DIR PENDING_FILE ?CHECKS?
lassign $argv stage reports pending checks
if {$checks eq ""} {
  set checks {setup hold}
}
set failures 0

# Read a figure from a stage report
proc figure {file pattern} {
  if {![file exists $file]} {
    puts "slack: FAIL $file is missing"
    incr ::failures
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$pattern (-?\[0-9.\]+)\$" $text -> value]} {
    puts "slack: FAIL no '$pattern' line in $file"
    incr ::failures
    return ""
  }
  return $value
}

# Collect the keys that signoff/pending lists
set listed {}
if {[file exists $pending]} {
  set channel [open $pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend listed $key
    }
  }
  close $channel
}

# Judge setup and hold of the stage
foreach {check file pattern} [list setup $reports/setup.txt {worst slack max} hold $reports/hold.txt {worst slack min}] {
  if {$check ni $checks} {
    continue
  }
  set value [figure $file $pattern]
  if {$value eq ""} {
    continue
  }
  set key ${stage}_${check}_slack
  if {$value >= 0} {
    puts "slack: PASS $stage $check worst slack $value ps"
  } elseif {$key in $listed} {
    puts "slack: OPEN $stage $check worst slack $value ps, listed as $key"
  } else {
    puts "slack: FAIL $stage $check worst slack $value ps, not listed in $pending"
    incr failures
  }
}

exit [expr {$failures > 0}]
