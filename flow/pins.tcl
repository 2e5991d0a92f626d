# Pin placement

source $::env(FLOW_DIR)/open.tcl

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

# Ports of each interface, by name
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Put each interface on its edge, next to the logic that serves it
set_io_pin_constraint -pin_names [ports {host_cmd_*}] -region left:$middle_y-$height
set_io_pin_constraint -pin_names [ports {host_rsp_*}] -region left:0-$middle_y
set_io_pin_constraint -pin_names [ports {axi_aw* axi_w* axi_b*}] -region top:0-$middle_x
set_io_pin_constraint -pin_names [ports {axi_ar* axi_r*}] -region top:$middle_x-$width
set_io_pin_constraint -pin_names [ports {be_*}] -region right:*

# Put clock and reset south in the middle, the TAP east of them and the scan controls west
set_io_pin_constraint -pin_names [ports {clk rst_n}] -region bottom:[expr {$middle_x - 5}]-[expr {$middle_x + 5}]
set_io_pin_constraint -pin_names [ports {tck trst_n tms tdi tdo}] -region bottom:[expr {$middle_x + 5}]-[expr {$middle_x + 25}]
set_io_pin_constraint -pin_names [ports {test_mode scan_en}] -region bottom:[expr {$middle_x - 25}]-[expr {$middle_x - 5}]

# Spread the scan chains' ends along the south edge, both ends of each chain side by side
# Each chain later runs up and back down its own strip of the die, in the order of these pins.
set chains $::env(SCAN_CHAINS)
for {set k 0} {$k < $chains} {incr k} {
  set x [expr {$width * ($k + 0.5) / $chains}]
  set pair [list "scan_in\[$k\]" "scan_out\[$k\]"]
  set_io_pin_constraint -pin_names $pair -region bottom:[expr {$x - 2}]-[expr {$x + 2}]
  set_io_pin_constraint -group -order -pin_names $pair
}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE) -min_distance $::env(PIN_MIN_DISTANCE)

source $::env(FLOW_DIR)/save.tcl
