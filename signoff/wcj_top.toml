include = ["signoff/wcj_top.limits.toml", "signoff/wcj_top.power.toml", "signoff/wcj_top.common.toml"]
design = "design.json"

# The longest gate-level run, review on the routed netlist, took 451 to 471 s of CPU in the clean clone of release
# 1.2, and 981 to 1,084 s (logged up to 1,159 s) on a machine loaded with other simulations, where one gave no verdict
# within sign-off's time-out of 1,200 s; doubling every time-out gives 2,400 s, twice the slowest run seen
patience = 2

# Targets of the release: workload power with the SRAMs at their stated power, setup at the slow corner in the
# functional and MBIST modes (5% of the period), and hold in every mode and corner (the margin that the chip's flat
# timing can take from the block)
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

# Build folder of the flow; -D build=build/NAME points sign-off at another one
[vars]
build = "build"

[files]
synth = "$build/wcj_top/synth/wcj_top.v"
def = "$build/wcj_top/final/wcj_top.def"
gds = "$build/wcj_top/final/wcj_top.gds"
