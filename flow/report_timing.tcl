# Timing reports of a stage

# Write the slack at every corner, the worst paths, the electrical checks, the area and the cell counts
proc report_timing_summary {stage reports} {
  set setup_worst ""
  set hold_worst ""
  set out [open $reports/corners.txt w]
  foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $out [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" [$scene name] $setup $setup_tns $hold $hold_tns]
    if {$setup_worst eq "" || $setup < $setup_worst} { set setup_worst $setup }
    if {$hold_worst eq "" || $hold < $hold_worst} { set hold_worst $hold }
  }
  close $out

  # Keep the lines that the slack gate reads
  set out [open $reports/setup.txt w]
  puts $out [format "worst slack max %.1f" $setup_worst]
  close $out
  report_tns -digits 1 >> $reports/setup.txt
  set out [open $reports/hold.txt w]
  puts $out [format "worst slack min %.1f" $hold_worst]
  close $out
  report_tns -min -digits 1 >> $reports/hold.txt

  # Worst paths of each side, each at its own corner
  report_checks -path_delay max -scenes slow -path_group clk -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/worst_ends.txt
  report_checks -path_delay max -scenes slow -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/worst_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/worst_hold_ends.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $reports/worst_hold_paths.txt
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$name ni {slow fast}} {
      report_checks -path_delay [expr {[string match *slow $name] ? "max" : "min"}] -scenes $name -group_path_count 30 \
        -endpoint_path_count 1 -format end > $reports/worst_ends_$name.txt
    }
  }
  case_analysis free
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  case_analysis restore
  report_clock_latency -digits 1 > $reports/clock_latency.txt
  report_design_area > $reports/area.txt

  # Count the cells, without taps and fill, and the share of SLVT
  set counts [dict create cells 0 slvt 0 taps 0 fill 0 macros 0 flops 0 clock_buffers 0 hold_buffers 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match $::env(TAP_CELL) $name]} {
      dict incr counts taps
    } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
      if {[$master isSequential] && ![string match ICG* $name]} { dict incr counts flops }
      if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock_buffers }
      if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
    }
  }
  set out [open $reports/cells.txt w]
  dict for {key value} $counts {
    puts $out "$key $value"
  }
  puts $out [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  close $out

  foreach file {corners.txt area.txt cells.txt} {
    set channel [open $reports/$file]
    puts "$stage: $file: [join [split [string trim [read $channel]] \n] {, }]"
    close $channel
  }
}
