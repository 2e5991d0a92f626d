#!/usr/bin/env tclsh
# Functional copy of the handed-off netlist for the equivalence check

lassign $argv netlist port out_file

set channel [open $netlist]
set text [read $channel]
close $channel

# Take the port out of the module's port list
# The RTL ties the scan outputs low and the chains are stitched after synthesis, so the copy keeps the scan output
# nets as wires and drops only their port. Every other line stays as written.
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set changed [regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]
if {$changed != 1} {
  puts "handoff: functional: $port is named $changed times in the port list of $netlist"
  exit 1
}
set header [string map {"(," "(" ",)" ")" ",," ","} $header]

# Declare it as a wire
set body [string range $text [expr {$header_end + 1}] end]
set changed [regsub -line "^(\\s*)output((\\s+\\\[\\d+:\\d+\\\])?\\s+$port\\s*;)" $body {\1wire\2} body]
if {$changed != 1} {
  puts "handoff: functional: no output declaration of $port in $netlist"
  exit 1
}

set out [open $out_file w]
puts -nonewline $out $header$body
close $out
puts "handoff: functional: wrote $out_file without the port $port"
