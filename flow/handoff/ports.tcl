# Port slack table

# Write the worst setup and hold slack through each signal port, in ps, one line a port
# A port that no check reaches, such as one held by case analysis, reads INF.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set rows {}
  foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    if {$port in $clock_ports} continue
    set slacks {}
    foreach side {slack_max slack_min} {
      set value [get_property $object $side]
      if {[string is double -strict $value] && ![string match -nocase *inf* $value] && abs($value) < 1e9} {
        lappend slacks [format %.2f $value]
      } else {
        lappend slacks INF
      }
    }
    lappend rows "$port [get_property $object direction] [join $slacks { }]"
  }
  set out [open $file w]
  puts $out [join [lsort -dictionary -unique $rows] \n]
  close $out
  return [llength $rows]
}
