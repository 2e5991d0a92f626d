#!/usr/bin/env tclsh
# MBIST access sequence through the TAP

lassign $argv rtl_dir sdc_file log_file out_file

proc fail {text} {
  puts "handoff: mbist: FAIL $text"
  exit 1
}
proc slurp {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}
proc find {pattern text what} {
  set found [regexp -inline -- $pattern $text]
  if {![llength $found]} {
    fail "the RTL no longer shows $what"
  }
  return [lrange $found 1 end]
}

# Take the instructions, the IDCODE and the status width from the TAP
set tap [slurp $rtl_dir/wcj_tap.sv]
set codes {}
foreach name {IDCODE MBIST_CTRL MBIST_STATUS} {
  dict set codes $name [lindex [find "IR_$name = 4'b(\[01\]{4})" $tap "the $name code"] 0]
}
set idcode [string map {_ {}} [lindex [find {IDCODE = 32'h([0-9A-Fa-f_]+)} $tap "the IDCODE"] 0]]
set status_bits [expr {[lindex [find {input\s+logic \[(\d+):0\] status} $tap "the status width"] 0] + 1}]
find {dr_shift <= \{1'b0, dr_shift\[31:1\]\}} $tap "a data register that shifts towards bit 0"
find {ir_shift <= \{tdi, ir_shift\[3:1\]\}} $tap "an instruction register that shifts towards bit 0"
find {UPDATE_DR && ir == IR_MBIST_CTRL\) begin\s+run <= dr_shift\[0\]} $tap "run taken in Update-DR"

# Take the March from the controller: addresses, single-operation elements, the last element and the drain
set mbist [slurp $rtl_dir/wcj_mbist.sv]
set addresses [expr {[lindex [find {last_address = address == \(down \? 8'd0 : 8'd(\d+)\)} $mbist "the last address"] 0] + 1}]
lassign [find {single = element == 3'd(\d) \|\| element == 3'd(\d);} $mbist "the single-operation elements"] single_first single_last
set last_element [lindex [find {op_done && element == 3'd(\d)\) begin\s+state <= DRAIN} $mbist "the last element"] 0]
set drain [expr {[lindex [find {drain_count == 3'd(\d)\) begin} $mbist "the drain count"] 0] + 1}]
set sync_stages [regexp -all {sync_stage\d <=} [slurp $rtl_dir/wcj_sync.sv]]
find {run_rise = run_sync && !run_last} $mbist "the start on a rise of the synchronised run bit"

set march 0
for {set element 0} {$element <= $last_element} {incr element} {
  incr march [expr {$addresses * ($element in [list $single_first $single_last] ? 1 : 2)}]
}

# Count the cycles from the first clk edge after run rises: synchroniser, start, March, drain
# The index clear after done takes one cycle to start, 256 sets, and one cycle for the controller to see its end.
set to_done [expr {$sync_stages + 1 + $march + $drain}]
set clear [expr {1 + 256 + 1}]
set to_idle [expr {$to_done + $clear}]

# Take the clock periods from the functional constraints, in ps
set sdc [slurp $sdc_file]
set clk_period [lindex [find {create_clock -name clk -period ([0-9.]+)} $sdc "the clk period"] 0]
set tck_period [lindex [find {create_clock -name tck -period ([0-9.]+)} $sdc "the tck period"] 0]
set to_done_tck [expr {int(ceil($to_done * $clk_period / $tck_period))}]
set to_idle_tck [expr {int(ceil($to_idle * $clk_period / $tck_period))}]
set wait_tck [expr {$to_idle_tck + $sync_stages + 4}]

# Read the netlist simulation's results
set log [slurp $log_file]
if {![regexp -line {^MBIST PASS$} $log]} {
  fail "$log_file has no MBIST PASS"
}
set runs [regexp -all -inline -line {^mbist_tb: (.+): MBIST_STATUS ([0-9a-f]+) after (\d+) polls, ([0-9.]+) us$} $log]
if {![llength $runs]} {
  fail "$log_file reports no March"
}
set reset_cycles [lindex [find {reset, host_cmd_ready high after (\d+) cycles} $log "the index clear after reset"] 0]

set out [open $out_file w]
puts $out "MBIST access of wcj_top"
puts $out ""
puts $out "The memory BIST runs March C- over $addresses addresses of all 22 SRAMs at the core clock (clk), one"
puts $out "operation a cycle. It is started, stopped and read through the IEEE 1149.1 TAP (tck, tms, tdi, tdo,"
puts $out "trst_n) with a 4-bit instruction register. Every register shifts least significant bit first: tdi"
puts $out "enters at the register's top bit and bit 0 leaves first on tdo, which changes on the falling edge."
puts $out ""
puts $out "Instructions"
puts $out ""
puts $out [format "  %-6s %-14s %s" Code Instruction "Data register"]
puts $out [format "  %-6s %-14s %s" [dict get $codes IDCODE] IDCODE "32 bits, 0x$idcode, selected after Test-Logic-Reset"]
puts $out [format "  %-6s %-14s %s" [dict get $codes MBIST_CTRL] MBIST_CTRL "1 bit, run"]
puts $out [format "  %-6s %-14s %s" [dict get $codes MBIST_STATUS] MBIST_STATUS "$status_bits bits, captured in Capture-DR"]
puts $out [format "  %-6s %-14s %s" 1111 BYPASS "1 bit; every other code selects it too"]
puts $out ""
puts $out "MBIST_STATUS"
puts $out ""
puts $out [format "  %-7s %-9s %s" Bits Name Meaning]
puts $out [format "  %-7s %-9s %s" 0 busy "STATUS.bist_busy: from the start until the index clear after the March has finished"]
puts $out [format "  %-7s %-9s %s" 1 done "a March has completed"]
puts $out [format "  %-7s %-9s %s" 2 fail "set with done when any SRAM fail bit is set"]
puts $out [format "  %-7s %-9s %s" 3 refused "a rise of run was refused (journal not disabled and idle, or MBIST busy)"]
set srams {}
for {set k 0} {$k < 4} {incr k} { lappend srams "u_append.u_stage$k.u_macro (append staging $k)" }
foreach bank {0 1} {
  for {set k 0} {$k < 4} {incr k} { lappend srams "u_bank$bank.u_way$k.u_macro (index bank $bank way $k)" }
}
foreach k {0 1} { lappend srams "u_read.u_asm$k.u_macro (read assembly $k)" }
for {set k 0} {$k < 8} {incr k} { lappend srams "u_gather.g_ring\[$k\].u_gather.u_macro (destage gather $k)" }
if {[llength $srams] + 4 != $status_bits} {
  fail "$status_bits status bits for [llength $srams] SRAMs"
}
set bit 4
foreach sram $srams {
  puts $out [format "  %-7s %-9s %s" $bit "fail" $sram]
  incr bit
}
puts $out ""
puts $out "A start clears done, fail, refused and the SRAM fail bits. A core reset clears every status bit, and a"
puts $out "TAP reset clears none. The status bits cross into tck through $sync_stages-flop synchronisers, one each, and are"
puts $out "stable once done is set."
puts $out ""
puts $out "Sequence"
puts $out ""
puts $out "Before the start, the journal must be disabled (CTRL.enable clear) and idle (STATUS.idle set), with clk"
puts $out "running and rst_n high. Otherwise the start is refused and refused is set."
puts $out ""
puts $out "  1. Reset the TAP: hold trst_n low, or clock tck five times with tms high, to reach Test-Logic-Reset,"
puts $out "     then clock once with tms low to reach Run-Test/Idle. IDCODE is selected."
puts $out "  2. Optionally shift the 32-bit data register and compare it with 0x$idcode."
puts $out "  3. Load MBIST_CTRL: from Run-Test/Idle, tms 1, 1, 0, 0 (Shift-IR), shift [dict get $codes MBIST_CTRL] bit 0 first with tms"
puts $out "     high on the last bit, then tms 1 (Update-IR) and 0 (Run-Test/Idle)."
puts $out "  4. Set run: tms 1, 0, 0 (Shift-DR), shift tdi = 1 with tms high, then tms 1 (Update-DR) and 0. run"
puts $out "     rises on the falling edge of tck in Update-DR, and the rise starts the March."
puts $out "  5. Wait in Run-Test/Idle for at least $wait_tck tck cycles (the run time below, with the status synchronisers)."
puts $out "  6. Load MBIST_STATUS ([dict get $codes MBIST_STATUS]) as in step 3 and shift out $status_bits bits. The March has ended when done"
puts $out "     is 1 and busy is 0. fail and the SRAM fail bits give the result. Repeat step 6 until then."
puts $out "  7. Clear run: load MBIST_CTRL and shift tdi = 0. Clearing run during a March aborts it, and a TAP reset"
puts $out "     does the same. The index clear follows every end, complete or aborted."
puts $out ""
puts $out "Run time"
puts $out ""
puts $out [format "Counted in clk cycles (%.1f ps) from the first clk edge after run rises:" $clk_period]
puts $out ""
puts $out [format "  %-52s %6d" "run bit synchroniser" $sync_stages]
puts $out [format "  %-52s %6d" "start of the March" 1]
puts $out [format "  %-52s %6d" "March C-: $addresses addresses, [expr {$march / $addresses}] operations each" $march]
puts $out [format "  %-52s %6d" "drain of the read pipeline, then done is set" $drain]
puts $out [format "  %-52s %6d" "done, in all" $to_done]
puts $out [format "  %-52s %6d" "index clear, then busy clears" $clear]
puts $out [format "  %-52s %6d" "busy clear, in all" $to_idle]
puts $out ""
puts $out [format "done is set %d clk cycles (%.2f us, %d tck cycles of %.0f ns) after run rises, and busy clears" \
  $to_done [expr {$to_done * $clk_period / 1e6}] $to_done_tck [expr {$tck_period / 1000}]]
puts $out [format "after %d clk cycles (%.2f us, %d tck cycles). The synchroniser adds up to one clk cycle, depending on" \
  $to_idle [expr {$to_idle * $clk_period / 1e6}] $to_idle_tck]
puts $out "the phase of the two clocks, and the status takes $sync_stages more tck cycles to reach the TAP."
puts $out ""
puts $out "Netlist simulation"
puts $out ""
puts $out "The MBIST simulation of the routed netlist ([file tail $log_file]) ran [expr {[llength $runs] / 5}] Marches through the TAP, each after a"
puts $out "core and TAP reset, polling MBIST_STATUS. Its results:"
puts $out ""
foreach {line label status polls micro} $runs {
  puts $out [format "  %-42s MBIST_STATUS 0x%s after %d polls, %s us from the MBIST_CTRL load" $label $status $polls $micro]
}
puts $out ""
puts $out "Each March ended with busy clear by the poll named, which bounds the run time from above, since the bench"
puts $out "polls at intervals of a few microseconds. After each reset, host_cmd_ready rose after $reset_cycles clk cycles,"
puts $out "the index clear that follows a core reset."
close $out
puts "handoff: mbist: done after $to_done clk cycles ($to_done_tck tck), busy clear after $to_idle ($to_idle_tck tck)"
puts "handoff: mbist: [expr {[llength $runs] / 5}] Marches in $log_file, wrote $out_file"
