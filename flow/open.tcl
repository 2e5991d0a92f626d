# Open the design

set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read each corner of every flavour in use, then the macros: the slow corner alone, or the corners a stage names
# The macros have a typical view only, which serves at every corner under the constraints' derate.
# Corners are named when there are several, or when modes are read, whose scenes take the corners' names.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set named_corners [expr {[llength $corners] > 1 || [info exists ::env(FLOW_MODES)]}]
if {$named_corners} {
  define_corners {*}$corners
}
set liberty_files {}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      dict lappend liberty_files $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    dict lappend liberty_files $corner [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib] 0]
  }
  foreach macro $::env(MACROS) {
    dict lappend liberty_files $corner $lib_dir/$macro.lib
  }
  foreach file [dict get $liberty_files $corner] {
    read_liberty {*}[expr {$named_corners ? [list -corner $corner] : {}}] $file
  }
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

# Take the router's own settings, where the tools give any, and the options that they add to hold repair on the
# global route
set ::route_hold_options {}
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}

# Read the constraints: the flow's SDC, or each mode that a stage names as pairs of a name and an SDC
# The first mode takes the scenes of the corners; each further mode gets a scene of its own at every corner.
proc read_constraints {} {
  if {![info exists ::env(FLOW_MODES)]} {
    read_sdc $::env(FLOW_SDC)
    return
  }
  foreach {mode sdc} $::env(FLOW_MODES) {
    read_sdc -mode $mode $sdc
  }
}
read_constraints

# Lift or restore every case analysis that the constraints set, in each mode
# Sign-off judges slew and load on the nets that case analysis holds constant (the scan enable and test mode), so
# repair and the electrical reports must see them switch.
proc case_analysis {action} {
  set pairs [expr {[info exists ::env(FLOW_MODES)] ? $::env(FLOW_MODES) : [list {} $::env(FLOW_SDC)]}]
  foreach {mode sdc} $pairs {
    if {$mode ne ""} {
      set_mode $mode
    }
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
      if {![regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value target]} continue
      set objects [uplevel #0 [list subst $target]]
      if {$action eq "free"} {
        unset_case_analysis $objects
      } else {
        set_case_analysis $value $objects
      }
    }
    close $channel
  }
  if {[lindex $pairs 0] ne ""} {
    set_mode [lindex $pairs 0]
  }
}

if {[info exists ::env(FLOW_MODES)]} {
  foreach {mode sdc} [lrange $::env(FLOW_MODES) 2 end] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty_files $corner]
    }
  }
  set_scene [lindex $corners 0]
}

# Keep out the cells that synthesis kept out too
set_dont_use $::env(FLOW_DONT_USE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
