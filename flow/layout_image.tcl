# Layout picture

# Read the final layout as DEF, with the platform's views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Draw the signal wires and the macros; the supply mesh on M8 and M9 would cover the rest
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/V8 false} -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_PNG)
puts "layout_image: wrote $::env(IMAGE_PNG)"
