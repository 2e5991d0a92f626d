# Scan flop swap

source $::env(FLOW_DIR)/open.tcl

# Leave out the flops that must not shift: those on other clocks, and the named synchroniser stages
set excluded {}
foreach clock $::env(SCAN_OTHER_CLOCKS) {
  foreach inst [all_registers -clock $clock -cells] {
    dict set excluded [[sta::sta_to_db_inst $inst] getName] clock
  }
}
foreach pattern $::env(SCAN_EXCLUDE) {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "scan_swap: $pattern matches no cell"
  }
  foreach inst $found {
    dict set excluded [[sta::sta_to_db_inst $inst] getName] named
  }
}

# Replace each remaining flop by its scan twin, on the same nets and with the scan enable on SE
# The twin has two more pins, so the instance is made anew rather than swapped in place.
set enable [$block findNet $::env(SCAN_ENABLE)]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    lappend kept "[$inst getName] ([dict get $excluded [$inst getName]])"
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] left out of the chains"
foreach line [lsort $kept] {
  puts "scan_swap: left out $line"
}

source $::env(FLOW_DIR)/save.tcl
