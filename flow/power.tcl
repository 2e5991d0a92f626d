# Power grid

source $::env(FLOW_DIR)/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the core, in alternating pairs
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(POWER_$layer) width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [expr {$pitch / 8}]
}

# Add a band of straps between the others across the keep-out, where the monitor takes the central VDD bump
set band [expr {$::env(KEEPOUT_SIZE) / 2.0 + $::env(POWER_BAND)}]
foreach {layer centre origin} [list M5 [expr {$die_width / 3}] $core_x1 M6 [expr {$die_height / 2}] $core_y1 \
    M7 [expr {$die_width / 3}] $core_x1] {
  lassign $::env(POWER_$layer) width pitch
  set first [expr {floor(($centre - $band - $origin) / $pitch) * $pitch + $pitch / 8 + $pitch / 4}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset $first -number_of_straps [expr {int(ceil(2 * $band / $pitch)) + 1}]
}

# Vias between the layers; cut pitches keep the deck's spacing on V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Denser M5 straps over the macros, down onto their M4 rails
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -starts_with POWER -halo 0
lassign $::env(POWER_MACRO_M5) width pitch
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Find the M9 straps of its own net under each bump's landing; each becomes a feed point
set bumps [open $::env(BUMP_MAP)]
gets $bumps
set feeds {}
set landings {VDD {} VSS {}}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name net feeds_what x y x1 y1 x2 y2
  if {$feeds_what ne "core"} continue
  dict lappend landings $net [list $x $y]
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$strap_x > $x1 && $strap_x < $x2 && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        lappend feeds [list $net $strap_x $y]
        incr found
      }
    }
  }
  if {!$found} {
    error "power: $name ($net) has no $net strap on M9 under its landing"
  }
}
close $bumps

# Write the feed points for sign-off, and the bump landings for the drop estimate
set out [open $::env(FLOW_OUT)/sources.toml w]
puts $out "# Written by flow/power.tcl from the bump map: M9 straps under each bump's landing\n\[power\]"
foreach net {VDD VSS} {
  set points [lmap feed $feeds { if {[lindex $feed 0] ne $net} continue; format {["M9", %.3f, %.3f]} [lindex $feed 1] [lindex $feed 2] }]
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $out
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTS) 0] {
  set out [open $::env(FLOW_OUT)/bumps_$net.csv w]
  foreach landing [dict get $landings $net] {
    puts $out [format "%.3f,%.3f,%.1f,%.3f" {*}$landing 20 $volts]
  }
  close $out
}
puts "power: [llength $feeds] feed points under [llength [dict get $landings VDD]] VDD and [llength [dict get $landings VSS]] VSS bumps"

source $::env(FLOW_DIR)/save.tcl
