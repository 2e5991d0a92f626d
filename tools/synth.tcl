# Synthesis of wcj_top

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
file mkdir $out/reports

# Read the slow corner, LVT ahead of SLVT, macros last
set flavours {L SL}
foreach flavour $flavours {
  set vt [dict get {L LVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Keep out flops without a scan twin, scan flops and the fractional drives
set_dont_use $::env(SYNTH_DONT_USE)

# Gate the clocks of registers that share an enable, in groups of at least the flow's width, with the kit's gate
# The gates take a constant test enable here; the scan swap drives it from the scan enable.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)

# Keep every register as written, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Price the leakier flavour so that SLVT stays a minority
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_RTL)
link_design

# Hold instantiated clock gates as written
set kept [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $kept
puts "synthesis: [llength $kept] instantiated clock gates kept"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Search at SYNTH_EFFORT, which also keeps the build of the default effort where that rates better
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate > $out/reports/estimate.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat $out/$::env(SYNTH_TOP).v
