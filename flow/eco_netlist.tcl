# ECO start netlist

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Leave out the cells without logic: fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
puts "eco_netlist: wrote $::env(ECO_NETLIST) without [llength $physical] kinds of fill and tap cells"
