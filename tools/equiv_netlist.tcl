# Netlists for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Find the cells in use that have no signal pins (taps, fill, decaps)
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
foreach name [dict keys $used] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "equiv: left out [join [lmap name $physical { list $name [dict get $used $name] }] {, }]"

# Write the netlist as the layout holds it
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# Take the scan outputs off a copy, because the RTL ties them low
set removed 0
foreach term [$block getBTerms] {
  foreach pattern $::env(EQUIV_SCAN_OUTPUTS) {
    if {[string match $pattern [$term getName]]} {
      odb::dbBTerm_destroy $term
      incr removed
      break
    }
  }
}
if {!$removed} {
  error "equiv: no port matches $::env(EQUIV_SCAN_OUTPUTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_FUNCTIONAL)
puts "equiv: $removed scan outputs taken off the functional copy"
