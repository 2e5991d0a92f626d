# SRAM clock arrivals

source $::env(FLOW_DIR)/open.tcl

# Time on the sign-off extraction of each corner
foreach {corner spef} $::env(TRACE_SPEF) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Report each macro clock pin's rising arrival, midway between early and late
foreach corner $corners {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst getName]/clk
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      puts [format "sram_clock: %s %s early %.4f late %.4f" $corner $pin $early $late]
    } else {
      puts "sram_clock: $corner $pin no arrival"
    }
  }
}
