# Kutztown-WCJ, one flat level, from the specification
kind = "block"
kit = "asap7"
cells = 160000

[limits]
# 3% per rail at 1.25 times the sustained workload's power, stated at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
# the targets stand at the slow corner
corner = "SS"
# per instance, for IR analysis
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x256 = 4.5 }

# core clock at 1.11 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# core clock as the scan shift clock at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# test access port clock at 25 MHz
[[timing.clock]]
name = ["tck"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# host command and response streams
[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI4 master to the NoC
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# backend stream
[[timing.port]]
name = ["be_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# test access port, scan ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained workload line rate, command beats accepted per 1,000 cycles
[[goal]]
figure = "bench_cmd_beats_per_kcycle"
min = 990

# outline at RTL freeze, 301.32 x 225.99 um, 4:3 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 68096
