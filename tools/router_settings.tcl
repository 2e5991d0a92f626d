# Router settings for every stage

# Time the inputs of a gate that one net drives one by one, as sign-off's timer does
# Taken as switching together, they read up to 9 ps slower per stage, and repair buffered paths that sign-off passes.
set_joint_inputs 0

# Add no repairs against crosstalk, which sign-off does not time and no limit asks for
set_signoff_parts -noise_cures 0

# Mark as leaves of the clock tree the clock gates whose registers lie close together, so that each drives them
# without a buffer of its own behind it
# The tree builder otherwise roots a branch with a buffer behind every gate. A gate with up to CTS_LEAF_GATE_SINKS
# registers within CTS_LEAF_GATE_SPAN um (half perimeter) drives them directly; wider groups keep their branch, so
# that the tree stays balanced.
set leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs] || [llength $xs] > $::env(CTS_LEAF_GATE_SINKS)} continue
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= $::env(CTS_LEAF_GATE_SPAN)} {
    lappend leaf_gates [$inst getName]
  }
}
set_cts_config -leaf_gates $leaf_gates

# Pad at global route only the ends that miss the hold margin
# The repair otherwise also pads ends that meet it narrowly, which took up to 18 buffers an end on this block.
set ::route_hold_options {-hold_missed_only}

