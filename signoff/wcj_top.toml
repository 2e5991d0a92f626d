include = ["signoff/wcj_top.limits.toml", "signoff/wcj_top.power.toml", "signoff/wcj_top.common.toml"]
design = "design.json"

# The longest gate-level run of release 1.2, review on the routed netlist, took 451 to 471 s of CPU for 2.3 s at RTL,
# and a loaded machine ran such runs up to 2.5 times slower (one logged 1,159 s against sign-off's time-out of
# 1,200 s). The stress,random run takes 6.2 to 6.8 s at RTL, so near 1,400 s on the routed netlist by that ratio and
# 3,500 s on a loaded machine; tripling every time-out gives 3,600 s
patience = 3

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
