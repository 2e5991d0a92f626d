# Scan chain stitching

source $::env(FLOW_DIR)/open.tcl

# Place once, so that the chains can follow the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Position of an instance's centre
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on a flop's output, made if the output is open
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block "[$inst getName]_scan_out"]
  }
  $pin getNet
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set chains $::env(SCAN_CHAINS)
set shorter [expr {$chains - [llength $flops] % $chains}]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
puts "scan_stitch: [llength $flops] flops in $chains chains of up to $length"

# Give each chain one vertical strip, and each strip to the scan ports next to it in x
set ports {}
for {set k 0} {$k < $chains} {incr k} {
  set pin [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]
  lappend ports [list [[$pin getBBox] xMin] $k]
}
set ports [lsort -integer -index 0 $ports]
set flops [lsort -integer -index 0 $flops]

# Deal the flops out so that the chains differ by one flop at most
set first 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $ports $strip 1]
  set size [expr {[llength $flops] / $chains + ($strip >= $shorter && [llength $flops] % $chains ? 1 : 0)}]
  set members [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  # Run up the west half of the strip and down the east half, so that both ends lie south
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 2 }]

  # Join scan_in, each QN to the next SI, and the last QN to scan_out
  [[lindex $order 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    [$to findITerm SI] connect [output_net $from]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $driver
    }
  }
  $out connect [output_net [lindex $order end]]
  puts "scan_stitch: chain $chain has [llength $order] flops"
}

# Drive the scan enable through a tree of buffers, each serving the SE pins around it
# The tree is marked do-not-touch, because timing repair would take out buffers on a net that case analysis holds constant.
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
foreach term [$buffer getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set buffer_pin([$term getIoType]) [$term getName]
  }
}
set root [$block findNet $::env(SCAN_ENABLE)]
set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set level 0
set tree {}
while {[llength $loads] > $fanout} {
  set places [lsort -integer -index 0 [lmap iterm $loads { list {*}[centre [$iterm getInst]] $iterm }]]
  set columns [expr {int(ceil(sqrt(double([llength $places]) / $fanout)))}]
  set per_column [expr {int(ceil([llength $places] / double($columns)))}]
  set drivers {}
  for {set column 0} {$column < $columns} {incr column} {
    set group [lsort -integer -index 1 [lrange $places [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $group]} {incr first $fanout} {
      set part [lrange $group $first [expr {$first + $fanout - 1}]]
      set name "scan_enable_tree_${level}_[llength $drivers]"
      set inst [odb::dbInst_create $block $buffer $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $part { lindex $entry 0 }]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $part { lindex $entry 1 }]] / double([llength $part]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend tree $inst $net
      foreach entry $part {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm $buffer_pin(OUTPUT)] connect $net
      [$inst findITerm $buffer_pin(INPUT)] connect $root
      lappend drivers [$inst findITerm $buffer_pin(INPUT)]
    }
  }
  puts "scan_stitch: scan enable level $level has [llength $drivers] buffers"
  set loads $drivers
  incr level
}
foreach {inst net} $tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}

source $::env(FLOW_DIR)/save.tcl
