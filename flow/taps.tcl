# Tap and end cells

source $::env(FLOW_DIR)/open.tcl

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

source $::env(FLOW_DIR)/save.tcl
