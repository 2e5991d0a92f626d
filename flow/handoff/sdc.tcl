# Constraints of one mode as the routed block is timed

set platform $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set lib_dir $platform/lib/NLDM

# Read the corners that the flow times the routed block at, with the SRAMs' typical view at each
# The constraints pick each port's reference register by its arrival at every corner loaded, as the flow's own session did.
set corners $::env(HANDOFF_SDC_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
  }
  foreach file [concat $files $::env(HANDOFF_SRAM_LIBS)] {
    read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $file
  }
}
read_db $::env(HANDOFF_ODB)

# Take the router's own settings, as every stage of the flow does, so that the views are timed as the flow times them
# Without them the timer takes the inputs of a gate that one net drives as switching together, which read 11.8 ps
# less hold on one register path at FF than the flow and sign-off did (record Release 1.1, hand-off).
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $mode: read $::env(HANDOFF_ODB) and $::env(HANDOFF_SPEF) at the corners $corners"

# Read the mode's constraints behind the built tree, so that each port delay names its reference register
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  puts [format "handoff: %s: %s: worst setup %.1f ps, worst hold %.1f ps" $mode [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Keep the port slack as the flow times the mode, with the drivers that the constraints assume
if {[info exists ::env(HANDOFF_FLOW_PORTS)]} {
  if {[llength $corners] > 1} {
    error "handoff: $mode: port slack is kept at one corner, not at $corners"
  }
  source $::env(FLOW_DIR)/handoff/ports.tcl
  set ports [write_port_slacks $::env(HANDOFF_FLOW_PORTS)]
  puts "handoff: $mode: wrote the slack of $ports ports at the $corners corner to $::env(HANDOFF_FLOW_PORTS)"
}

# Write the constraints out, resolved, under a short header
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set written $::env(HANDOFF_SDC_OUT).written
  write_sdc -digits 6 $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written

  # Name each driving cell without its library, which is the slow corner's in this session, so that every corner
  # a reader loads drives the ports with its own cell
  set unbound [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set references [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set pin }]]
  set out [open $::env(HANDOFF_SDC_OUT) w]
  puts $out "# Mode $mode of $::env(TOP), as the routed block is timed"
  puts $out "# Read from [file tail $::env(HANDOFF_SDC)] on the routed block with its extracted parasitics, the clock tree"
  puts $out "# propagated and the corners $corners loaded. Port delays count from the clock arrival at the register"
  puts $out "# nearest the mean arrival of its clock at every corner, named by -reference_pin. Each driving cell is"
  puts $out "# named without its library, so that it is taken from the corner being timed."
  puts $out ""
  puts -nonewline $out $text
  close $out
  puts "handoff: $mode: wrote $::env(HANDOFF_SDC_OUT), $unbound driving cells, reference pins: [join $references {, }]"
}
