# Netlists and scan chains of the routed block

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set insts [$block getInsts]
puts "handoff: read [llength $insts] instances from $::env(HANDOFF_ODB)"

# Find the cells in use that have no signal pins (taps, fill, decaps)
set used {}
foreach inst $insts {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
foreach name [lsort [dict keys $used]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
    incr physical_count [dict get $used $name]
  }
}
puts "handoff: physical-only cells [join [lmap name $physical { list $name [dict get $used $name] }] {, }]"

# Write the logical netlist, then the physical one with every cell and its supply pins
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYS_NETLIST)
puts "handoff: wrote [expr {[llength $insts] - $physical_count}] instances to $::env(HANDOFF_NETLIST)"
puts "handoff: wrote [llength $insts] instances to $::env(HANDOFF_PHYS_NETLIST)"

# Loads of a net through buffers, inverters and delay cells, each with the inversions on its way
proc loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName] -> kind]} {
      set next [expr {$inversions + ($kind in {INV CKINV})}]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads [$out getNet] $next]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

# Check that scan_en reaches every scan flop's SE without inversion
set enable $::env(SCAN_ENABLE)
set enable_loads [loads [[$block findBTerm $enable] getNet] 0]
set flops_enabled 0
set other_loads {}
foreach load $enable_loads {
  lassign $load object count
  if {[string match "*dbBTerm*" $object]} {
    lappend other_loads [$object getName]
    continue
  }
  set pin [[$object getInst] getName]/[[$object getMTerm] getName]
  if {[[$object getMTerm] getName] ne "SE" || $count % 2} {
    lappend other_loads "$pin ([expr {$count % 2 ? "inverted" : "direct"}])"
  } elseif {[string match SDF* [[[$object getInst] getMaster] getName]]} {
    incr flops_enabled
  }
}
set scan_flops 0
foreach inst $insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "handoff: $enable reaches SE of $flops_enabled of $scan_flops scan flops without inversion"
if {$flops_enabled != $scan_flops} {
  error "handoff: $enable misses [expr {$scan_flops - $flops_enabled}] scan flops"
}
if {[llength $other_loads]} {
  puts "handoff: $enable also drives [llength $other_loads] other pins: [lrange $other_loads 0 9]"
}

# Trace each chain from scan_in through SI and QN to scan_out, with the parity of the bit that each flop holds
set chains $::env(SCAN_CHAINS)
set order {}
set summary {}
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set inversions 0
  set flops {}
  set reached 0
  while {1} {
    set next ""
    foreach load [loads $net 0] {
      lassign $load object count
      if {[string match "*dbBTerm*" $object]} {
        if {[$object getName] eq "scan_out\[$k\]"} {
          set reached 1
          set tail $count
        }
        continue
      }
      if {[[$object getMTerm] getName] eq "SI" && [string match SDF* [[[$object getInst] getMaster] getName]]} {
        set next [$object getInst]
        set step $count
      }
    }
    if {$reached || $next eq ""} break
    incr inversions $step
    lappend flops [list [$next getName] [[$next getMaster] getName] [expr {$inversions % 2}]]
    if {[llength $flops] > [llength $insts]} {
      error "handoff: chain $k loops"
    }
    # The flop stores SI and drives QN, so the bit is inverted once more on its way out
    incr inversions
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$reached} {
    error "handoff: chain $k does not reach scan_out\[$k\] after [llength $flops] flops"
  }
  incr inversions $tail
  dict set order $k $flops
  dict set summary $k [list [llength $flops] $inversions [lindex $flops 0 0] [lindex $flops end 0]]
  puts "handoff: chain $k has [llength $flops] flops and $inversions inversions"
}

# Hold the trace to the chains that the scan simulation shifted
set channel [open $::env(CHECK_CHAINS)]
set listed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^unchained (\d+)$} $line -> unchained]} {
    if {$unchained != 0} {
      error "handoff: $::env(CHECK_CHAINS) lists $unchained scan flops on no chain"
    }
    continue
  }
  if {![regexp {^(\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> k length inversions first last]} {
    error "handoff: cannot read this line of $::env(CHECK_CHAINS): $line"
  }
  if {![dict exists $summary $k] || [dict get $summary $k] ne [list $length $inversions $first $last]} {
    error "handoff: chain $k is $length flops, $inversions inversions, $first to $last in $::env(CHECK_CHAINS), but traces as [dict get $summary $k]"
  }
  incr listed
}
close $channel
if {$listed != $chains} {
  error "handoff: $::env(CHECK_CHAINS) lists $listed chains, not $chains"
}
puts "handoff: every chain agrees with $::env(CHECK_CHAINS)"

# Take the shift clock from the scan shift constraints
set channel [open $::env(HANDOFF_SHIFT_SDC)]
set text [read $channel]
close $channel
if {![regexp {create_clock -name (\S+) -period ([0-9.]+) \[get_ports (\S+)\]} $text -> clock period port]} {
  error "handoff: no clock in $::env(HANDOFF_SHIFT_SDC)"
}
set megahertz [expr {1e6 / $period}]

# Write the chains
set total 0
dict for {k flops} $order {
  incr total [llength $flops]
}
set out [open $::env(HANDOFF_CHAINS) w]
puts $out "Scan chains of $::env(TOP)"
puts $out ""
puts $out "Chains: $chains, $total scan flops in all, none outside a chain."
puts $out "Shift enable: $enable, active high. It reaches SE of every scan flop without inversion."
puts $out "Test mode: the block does not read test_mode. The scan shift constraints hold it high, as the tester does."
puts $out [format "Shift clock: %s (port %s), rising edge, %.0f MHz (%.0f ps period) in the scan shift mode." \
  $clock [string trim $port "{}"] $megahertz $period]
puts $out "Flops: SDFH, which has only QN, so every flop inverts the bit that it passes on."
puts $out ""
puts $out "A bit applied at scan_in reaches scan_out after as many shift clocks as the chain has flops."
puts $out "Output inverted means that scan_out shows the complement of that bit, which is the parity of the"
puts $out "inversions on the chain (one for each flop, and one for each inverter between them)."
puts $out ""
puts $out [format "%-6s %-13s %-13s %6s %11s  %s" Chain scan_in scan_out Flops Inversions Output]
dict for {k entry} $summary {
  lassign $entry length inversions
  puts $out [format "%-6d %-13s %-13s %6d %11d  %s" $k "scan_in\[$k\]" "scan_out\[$k\]" $length $inversions \
    [expr {$inversions % 2 ? "inverted" : "not inverted"}]]
}
puts $out ""
puts $out "Flop order of each chain, from scan_in (position 1) to scan_out. Held is the bit that the flop"
puts $out "stores, as applied at scan_in (true) or as its complement (inverted). Instance names are those of"
puts $out "the netlist, where each is one escaped identifier."
dict for {k flops} $order {
  puts $out ""
  puts $out "Chain $k: scan_in\[$k\] to scan_out\[$k\], [llength $flops] flops"
  puts $out [format "%8s  %-8s  %-20s  %s" Position Held Cell Instance]
  set position 0
  foreach flop $flops {
    lassign $flop name cell parity
    puts $out [format "%8d  %-8s  %-20s  %s" [incr position] [expr {$parity ? "inverted" : "true"}] $cell \
      [string map {\\ {}} $name]]
  }
}
close $out
puts "handoff: wrote $chains chains of $total flops to $::env(HANDOFF_CHAINS)"
