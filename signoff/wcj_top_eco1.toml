include = ["signoff/wcj_top_eco1.limits.toml", "signoff/wcj_top.power.toml", "signoff/wcj_top.common.toml"]

# The patched sources, which make copies and patches from the release's (make eco-sources)
design = "$build/eco1/src/design.json"

# The longest gate-level run, review on the routed netlist, took 451 to 471 s of CPU in the clean clone of release
# 1.2, and 981 to 1,084 s (logged up to 1,159 s) on a machine loaded with other simulations, where one gave no verdict
# within sign-off's time-out of 1,200 s; doubling every time-out gives 2,400 s, twice the slowest run seen
patience = 2

# Targets of release 1.1, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 111.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Bounds of the ECO: no start cell moves, and the cells and nets that it touches stay within 1% of the layout's
# 95,628 placed cells and its 100,466 nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 956

[[goal]]
figure = "nets_rerouted"
max = 1004

[vars]
build = "build"

[files]
synth = "$build/eco1/wcj_top/synth/wcj_top.v"
def = "$build/eco1/wcj_top/final/wcj_top.def"
gds = "$build/eco1/wcj_top/final/wcj_top.gds"

# The routed layout of release 1.1, which make rebuilds, is the ECO's start
[frozen]
start = "$build/wcj_top/final/wcj_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_age_scan.forced$_DFF_P_", "_101737_", "_107442_", "_108921_", "_118915_", "_120891_",
  "_121083_", "_121313_", "_121980_", "_126876_", "_126877_", "_126878_",
  "_126879_", "_126880_", "_126881_", "_126882_", "_126883_", "_126884_",
  "_126885_", "_126896_", "_126899_", "_126900_", "_126901_", "_126902_",
  "_126903_", "_126904_", "_126905_", "_126906_", "_126907_", "_126908_",
  "_126909_", "_126910_", "_126911_", "_126912_"
]
# The patch drops the age scanner's count register (u_age_scan.forced, a sink of the clock tree and a link of
# a scan chain, which closes over it) and the 33 gates of the old cones that drove only the changed
# inputs; make eco-patch lists them in build/eco1/wcj_top/patch/reports/patch.txt. Fill cleared where new
# cells went is not a start cell change in sign-off's comparison.
reason = "cells that the patch removes: the register that counted forced offers and the gates left without a load"
