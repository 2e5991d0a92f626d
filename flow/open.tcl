# Open the design

set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the slow corner of every flavour in use, then the macros
foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Continue from the last stage, or start from the netlist
if {$::env(FLOW_IN) ne ""} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
}

read_sdc $::env(FLOW_SDC)

# Keep out the cells that synthesis kept out too
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
