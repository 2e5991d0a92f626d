# Modes, scan, crossings, macros and allowances of wcj_top, shared by the release and any ECO

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after the first global placement, so the RTL ties scan_out low"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchroniser"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, as IEEE 1149.1 defines it, and the TAP leaves Test-Logic-Reset only on a tck edge with tms low, so its release needs no synchroniser"

# MBIST run bit, from tck into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_tap.run"]
reason = "the run bit is a level, sampled by the core through a two-stage synchroniser"

# MBIST status, from the core into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_append.u_stage*.bist_fail", "u_bank*.u_way*.bist_fail", "u_gather.g_ring[*].u_gather.bist_fail", "u_read.u_asm*.bist_fail", "u_test.u_mbist.bist_busy", "u_test.u_mbist.done", "u_test.u_mbist.fail", "u_test.u_mbist.refused"]
reason = "each status bit crosses through its own two-stage synchroniser within one core period; fail and the SRAM fail bits settle two or more core cycles before done rises, so a capture that shows done shows their final values"

# SRAM views without power, written by 'make sram-liberty', so that each macro counts at exactly its stated power
# The models behave as those under rtl/sram_models and can also clear one word when the testbench asks, so that the
# MBIST run sees every macro written and read by the March, in RTL and in the netlists
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_models/fakeram_256x128.sv"]
lib = { slow = "$build/sram_liberty/fakeram_256x128.lib", typical = "$build/sram_liberty/fakeram_256x128.lib", fast = "$build/sram_liberty/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_models/fakeram_256x64.sv"]
lib = { slow = "$build/sram_liberty/fakeram_256x64.lib", typical = "$build/sram_liberty/fakeram_256x64.lib", fast = "$build/sram_liberty/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram_models/fakeram7_64x256.sv"]
lib = { slow = "$build/sram_liberty/fakeram7_64x256.lib", typical = "$build/sram_liberty/fakeram7_64x256.lib", fast = "$build/sram_liberty/fakeram7_64x256.lib" }

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["axi_arlen"]
reason = "every log read is one burst of one sector, so axi_arlen is always 15 as the interface specification states"

# Scan needs only scan_en
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is the chip test controller's; the block's scan needs only scan_en, because its flops take the core reset synchronously and its clock gates take scan_en as their test enable"
