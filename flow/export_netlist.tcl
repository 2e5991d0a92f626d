# Netlist and scan chains of a layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "export: read [llength [$block getInsts]] instances from $::env(CHECK_DEF)"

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
puts "export: left out [join [lmap name $physical { list $name [dict get $used $name] }] {, }]"

# Write the netlist as the layout holds it
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "export: wrote $::env(CHECK_NETLIST)"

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

# Trace each chain from scan_in through SI and QN to scan_out
# Every scan flop stores SI and drives QN, so each flop inverts once, and so does each inverter between flops.
set out [open $::env(CHECK_CHAINS) w]
puts $out "# chain flops inversions first last"
set visited [dict create]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set reached 0
  while {1} {
    set next ""
    foreach load [loads $net 0] {
      lassign $load object count
      if {[string match "*dbBTerm*" $object]} {
        if {[$object getName] eq "scan_out\[$k\]"} {
          set reached 1
          set tail_inversions $count
        }
        continue
      }
      if {[[$object getMTerm] getName] eq "SI" && [string match SDF* [[[$object getInst] getMaster] getName]]} {
        set next [$object getInst]
        set step_inversions $count
      }
    }
    if {$reached || $next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] $k
    incr length
    incr inversions [expr {$step_inversions + 1}]
    if {$first eq ""} { set first [$next getName] }
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  # A broken chain goes in with no flops, so that the shift bench fails on it
  if {!$reached} {
    puts "export: chain $k is broken after $length flops"
    puts $out "$k 0 0 broken broken"
    continue
  }
  incr inversions $tail_inversions
  puts $out "$k $length $inversions $first $last"
  puts "export: chain $k has $length flops and $inversions inversions"
}

# Count the scan flops that no chain reaches
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    incr unchained
  }
}
puts $out "unchained $unchained"
puts "export: [dict size $visited] scan flops on chains, $unchained on none"
close $out
