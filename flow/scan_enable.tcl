# Scan enable tree

# Buffers and nets of the scan enable tree, followed from the port through every buffer
proc scan_enable_tree {} {
  set found {}
  set nets [list [$::block findNet $::env(SCAN_ENABLE)]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![get_property [get_cells [$inst getName]] is_buffer]} continue
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Repair slew and load on every net, the scan enable tree's included, then hold that tree again
# The tree is held because timing repair would take out buffers on a net that case analysis holds constant, but its
# long nets still need repeaters for the slew limit.
proc repair_design_with_scan_enable {} {
  foreach object [scan_enable_tree] {
    $object setDoNotTouch 0
  }
  repair_design
  set tree [scan_enable_tree]
  foreach object $tree {
    $object setDoNotTouch 1
  }
  puts "scan_enable: tree held with [llength [lsearch -all -glob $tree *dbInst*]] buffers"
}
