# Timing read-back

set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views $::env(HANDOFF_DIR)
set failures 0

proc fail {text} {
  puts "handoff: timing: FAIL $text"
  incr ::failures
}

# Read the cells of each corner and the SRAMs' typical view
set liberty_files {}
foreach corner $::env(HANDOFF_CORNERS) {
  set process [dict get {ss SS tt TT ff FF} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      dict lappend liberty_files $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    dict lappend liberty_files $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
  }
  dict lappend liberty_files $corner {*}$::env(HANDOFF_SRAM_LIBS)
}
foreach file [lsort -unique [concat {*}[dict values $liberty_files]]] {
  read_liberty $file
}

# Link the netlist from Liberty alone, as a timer does
read_verilog $views/$top.v
if {![link_design $top -no_black_boxes]} {
  puts "handoff: timing: FAIL $views/$top.v names a cell that no Liberty file holds"
  exit 1
}

# Take the router's own settings, as every stage of the flow does, so that the views are timed as the flow times them
# Without them the timer takes the inputs of a gate that one net drives as switching together, which read 11.8 ps
# less hold on one register path at FF than the flow and sign-off did (record Release 1.1, hand-off).
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}
puts "handoff: timing: linked [llength [get_cells *]] instances of $views/$top.v"

# Read the parasitics of each corner, and the constraints of each mode
foreach corner $::env(HANDOFF_CORNERS) {
  set start [clock seconds]
  read_spef -name $corner $views/${top}_$corner.spef
  puts "handoff: timing: read ${top}_$corner.spef in [expr {[clock seconds] - $start}] s"
}
foreach mode $::env(HANDOFF_MODES) {
  read_sdc -mode $mode $views/${top}_$mode.sdc
}
foreach mode $::env(HANDOFF_MODES) {
  foreach corner $::env(HANDOFF_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty_files $corner] -spef $corner
  }
}

# Check that every net with a load has parasitics
# A cell output that drives nothing, such as an unused carry of an adder, has no wire and so no parasitics.
report_parasitic_annotation -report_unannotated > $::env(HANDOFF_REPORT).annotation
set channel [open $::env(HANDOFF_REPORT).annotation]
set annotation [read $channel]
close $channel
set section ""
set counts {}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "cannot find the driver $name of the annotation report"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]
    if {$loads} {
      dict lappend loaded $section $name
    } else {
      incr unloaded
    }
  }
}
if {[dict size $counts] != 2} {
  fail "cannot read the annotation report $::env(HANDOFF_REPORT).annotation"
}
puts "handoff: timing: [join [lmap {key value} $counts { list $key $value }] {, }] drivers, $unloaded of them without a load"
dict for {section names} $loaded {
  fail "[llength $names] $section drivers with a load, such as [lrange $names 0 4]"
}

# Report the worst slack of every scene
set out [open $::env(HANDOFF_REPORT) w]
puts $out [format "%-18s %12s %12s %12s %12s" Scene "Setup (ps)" "Setup TNS" "Hold (ps)" "Hold TNS"]
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts $out [format "%-18s %12.1f %12.1f %12.1f %12.1f" $name $setup $setup_tns $hold $hold_tns]
  puts [format "handoff: timing: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $name $setup $setup_tns $hold $hold_tns]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "$name has no timed path"
  }
}
close $out

# Hold the slow and fast corners of the modes that the flow times to the flow's own final figures
set channel [open $::env(HANDOFF_FLOW_CORNERS)]
set flow_figures {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+) setup wns ([-0-9.]+) tns \S+ hold wns ([-0-9.]+)} $line -> name setup hold]} {
    dict set flow_figures $name [list $setup $hold]
  }
}
close $channel
set compared 0
foreach {scene flow_scene} $::env(HANDOFF_FLOW_SCENES) {
  if {![dict exists $flow_figures $flow_scene]} {
    fail "$::env(HANDOFF_FLOW_CORNERS) has no scene $flow_scene"
    continue
  }
  set handle [lsearch -inline -exact -index 0 [lmap item [sta::scenes] { list [$item name] $item }] $scene]
  if {$handle eq ""} {
    fail "no scene $scene"
    continue
  }
  set item [lindex $handle 1]
  lassign [dict get $flow_figures $flow_scene] flow_setup flow_hold
  set setup [sta::time_sta_ui [sta::worst_slack_scene $item max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $item min]]
  puts [format "handoff: timing: %s setup %.1f ps, hold %.1f ps; the flow's %s %.1f ps, %.1f ps" $scene $setup $hold \
    $flow_scene $flow_setup $flow_hold]
  if {abs($setup - $flow_setup) > $::env(HANDOFF_TIMING_TOLERANCE) || abs($hold - $flow_hold) > $::env(HANDOFF_TIMING_TOLERANCE)} {
    fail "$scene differs from the flow's $flow_scene by more than $::env(HANDOFF_TIMING_TOLERANCE) ps"
  }
  incr compared
}
puts "handoff: timing: $compared scenes held to $::env(HANDOFF_FLOW_CORNERS)"

foreach mode $::env(HANDOFF_MODES) {
  set_scene ${mode}_[lindex $::env(HANDOFF_CORNERS) 0]
  set clocks [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [sta::time_sta_ui [$clock period]] }]
  puts "handoff: timing: $mode clocks: [join $clocks {, }]"
  if {[llength $clocks] != 2} {
    fail "$mode has [llength $clocks] clocks"
  }
  with_output_to_variable unchecked { check_setup -unconstrained_endpoints -no_clock }
  if {[string trim $unchecked] ne ""} {
    puts "handoff: timing: $mode: [join [split [string trim $unchecked] \n] {; }]"
  }
}

if {$failures} {
  puts "handoff: timing: FAIL, $failures faults"
  exit 1
}
puts "handoff: timing: PASS"
