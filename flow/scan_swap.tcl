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

# Drive the test enable of every clock gate that synthesis inferred from the scan enable
# Synthesis ties it low. Shift must clock every flop, so each gate opens with the scan enable, as the RTL's gates do.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$enable getName]} continue
  if {$net ne "NULL"} {
    lappend ties $net
  }
  $test_enable disconnect
  $test_enable connect $enable
  incr opened
}

# Remove the tie cells that are left without a load
set removed 0
foreach net [lsort -unique $ties] {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_swap: $opened clock gates take the scan enable as their test enable, $removed tie cells removed"
foreach line [lsort $kept] {
  puts "scan_swap: left out $line"
}

source $::env(FLOW_DIR)/save.tcl
