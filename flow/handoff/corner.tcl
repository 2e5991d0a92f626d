# Parasitics and timing model of one corner

set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $platform/lib/NLDM

# Read the cells of every flavour at this corner, then the SRAMs' typical view
# Each corner gets a session of its own, because a model written with several corners loaded takes the slow clock-to-output.
foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
}
foreach file $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)

# Take the router's own settings, as every stage of the flow does, so that the views are timed as the flow times them
# Without them the timer takes the inputs of a gate that one net drives as switching together, which read 11.8 ps
# less hold on one register path at FF than the flow and sign-off did (record Release 1.1, hand-off).
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}
set block [ord::get_db_block]
puts "handoff: $corner: read [llength [$block getInsts]] instances from $::env(HANDOFF_ODB)"

# Extract the routed wires with the platform's rules and via resistances
source $platform/setRC.tcl
set start [clock seconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $corner: wrote $::env(HANDOFF_SPEF) in [expr {[clock seconds] - $start}] s"

# Time the design on the written file, so that the model rests on the parasitics handed over
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints with the ports timed from the tree's mean arrival
# The copy has no set_driving_cell, which the model would otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the block as one cell
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIB)
puts "handoff: $corner: wrote $::env(HANDOFF_LIB)"

# Keep the flat block's port figures for the model's read-back: the constraints as resolved, the arrival at each
# reference register, and each port's slack with and without the credit for clock paths that launch and capture share
# A model has no inner clock paths to share, so it is held to the figures without that credit.
if {[info exists ::env(HANDOFF_PORTS)]} {
  source $::env(FLOW_DIR)/handoff/ports.tcl
  write_sdc -digits 6 $::env(HANDOFF_PORTS).sdc
  set channel [open $::env(HANDOFF_PORTS).sdc]
  set text [read $channel]
  close $channel
  set out [open $::env(HANDOFF_PORTS)_references.txt w]
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists arrival($clock)]} continue
    with_output_to_variable report { report_arrival -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "handoff: $corner: no rising arrival of $clock at $pin"
    }
    set arrival($clock) [list $early $late]
    puts $out "$clock $early $late $pin"
    puts "handoff: $corner: $clock reaches the reference register $pin at $early ps early, $late ps late"
  }
  close $out
  set ports [write_port_slacks $::env(HANDOFF_PORTS)_shared.txt]
  sta::set_crpr_enabled 0
  write_port_slacks $::env(HANDOFF_PORTS).txt
  sta::set_crpr_enabled 1
  puts "handoff: $corner: wrote the slack of $ports ports to $::env(HANDOFF_PORTS).txt, with the shared clock credit to $::env(HANDOFF_PORTS)_shared.txt"
}
