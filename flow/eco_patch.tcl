# Functional ECO on the routed database

# The change list from flow/eco_cones.py names the registers that the patch removes, the new cells with their
# connections, and the register and clock gate inputs that take the new logic. Nets and cells are found by name.

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/eco_place.tcl
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
set sequential {^(DFF|SDF|DHL|DLL|ICG|fakeram|TAPCELL|FILLER)}

# Read the change list
set removed {}
set cells {}
set connections {}
set endpoints {}
set channel [open $::env(ECO_CHANGES)]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    remove { lappend removed [lindex $fields 1] }
    cell { lappend cells [lrange $fields 1 2] }
    connect { lappend connections [lrange $fields 1 end] }
    endpoint { lappend endpoints [lrange $fields 1 end] }
    default {
      if {[lindex $fields 0] ne "" && ![string match #* [lindex $fields 0]]} {
        error "eco: unknown line in the change list: $line"
      }
    }
  }
}
close $channel
puts "eco: [llength $removed] registers to remove, [llength $cells] cells to add, [llength $endpoints] inputs to rewire"

# Find the net that a reference names, making new nets as they come
proc find_net {kind args} {
  set block [ord::get_db_block]
  switch -- $kind {
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net in the layout" }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
      return [$bterm getNet]
    }
    default {
      error "eco: constants are not handled ($kind $args)"
    }
  }
}

# Start incremental global routing ahead of the edits, because it tracks the nets that they change
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# Add the new cells and connect them
set new_insts {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach connection $connections {
  set inst [$block findInst [lindex $connection 0]]
  set iterm [$inst findITerm [lindex $connection 1]]
  $iterm connect [find_net {*}[lrange $connection 2 end]]
}

# Move each changed input over to its new logic, noting by name the nets that it leaves
set touched {}
set left {}
foreach endpoint $endpoints {
  set inst [$block findInst [lindex $endpoint 0]]
  if {$inst eq "NULL"} { error "eco: no cell [lindex $endpoint 0] in the layout" }
  set iterm [$inst findITerm [lindex $endpoint 1]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net {*}[lrange $endpoint 2 end]]
  lappend left [$old getName]
  lappend touched [$old getName] [[$iterm getNet] getName]
}

# Remove the registers that the patch drops; the scan chain closes over each by moving its output's loads onto
# its scan input's net
set removed_cells {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the layout" }
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from the output of $name to its scan input"
    $iterm disconnect
    $iterm connect $scan_in
  }
  if {[llength [$output getBTerms]]} { error "eco: $name drives a port" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend touched [$net getName]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      lappend left [$net getName]
    }
  }
  lappend removed_cells $name

  # The scan enable tree's nets are held against repair; release the leaf net while its pin goes
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $held {
    $net setDoNotTouch 1
  }
  odb::dbNet_destroy $output
}

# Sweep the cells that drive nothing any more, starting from the nets that the edits left
proc dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}
set queue {}
foreach name [lsort -unique $left] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend queue [[$iterm getInst] getName] }
  }
}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [regexp $sequential [[$inst getMaster] getName]] || ![dead $inst]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      continue
    }
    lappend touched [$net getName]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { lappend queue [[$driver getInst] getName] }
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $removed_cells] cells removed, [llength $new_insts] added"

# Place and legalize the new cells with the fill out of the way, and put the fill back around them
set fill [eco_take_fill]
eco_legalize $new_insts 1
set removed_fill [eco_restore_fill $fill $new_insts ECO1_FILLER_]

# Route what changed: the new cells' nets and the nets whose pins changed
set nets [eco_nets $new_insts]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
eco_reroute $nets $reports patch

# Record what the patch carried and removed, for the frozen comparison and the run record
set channel [open $reports/patch.txt w]
foreach inst $new_insts {
  puts $channel "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_cells {
  puts $channel "removed $name"
}
foreach name $removed_fill {
  puts $channel "fill_removed $name"
}
foreach net $nets {
  puts $channel "rerouted [$net getName]"
}
close $channel
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] removed, [llength $removed_fill] fill cells\
  cleared, [llength $nets] nets rerouted"

source $::env(FLOW_DIR)/save.tcl
