# Memory BIST mode

# Clocks
create_clock -name clk -period 900.9 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# Mode
# Hold scan off, so that every register takes its functional data.
set_case_analysis 0 [get_ports test_mode]
# Hold scan off, so that every register takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is a core register that switches while the clock runs, at the start and the end of a March, so no case
# analysis holds it and every path from it is timed.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {host_cmd_ready host_rsp_valid host_rsp_data[*] host_rsp_last}]
set_load 10 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_load 10 [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arid axi_rready}]
set_load 10 [get_ports {be_valid be_data[*] be_last}]
set_load 5 [get_ports {tdo scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# Host command and response streams
set host_in [get_ports {host_cmd_valid host_cmd_data[*] host_cmd_last host_rsp_ready}]
set host_out [get_ports {host_cmd_ready host_rsp_valid host_rsp_data[*] host_rsp_last}]
set_input_delay {*}$core -max 360 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 360 $host_out
set_output_delay {*}$core -min 0 $host_out

# AXI4 master
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rlast axi_rresp[*] axi_rid}]
set axi_out [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready axi_arvalid axi_araddr[*] axi_arlen[*] axi_arid axi_rready}]
set_input_delay {*}$core -max 450 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 450 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Backend stream
set_input_delay {*}$core -max 495 [get_ports be_ready]
set_input_delay {*}$core -min 0 [get_ports be_ready]
set_output_delay {*}$core -max 495 [get_ports {be_valid be_data[*] be_last}]
set_output_delay {*}$core -min 0 [get_ports {be_valid be_data[*] be_last}]

# Scan ports, a quarter of the clock period
set scan_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 225.2 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 225.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Test access port, a quarter of the TCK period
set_input_delay {*}$test -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Resets
# rst_n asserts asynchronously. Bound it to one core period so that the reset synchroniser and the handshake gates see it within a cycle.
set_max_delay -ignore_clock_latency 900.9 -from [get_ports rst_n]
# rst_n has no hold relation to clk, because the reset synchroniser retimes its release.
set_false_path -hold -from [get_ports rst_n]
# trst_n asserts asynchronously. Bound it like the other TAP inputs, to a quarter of the TCK period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# trst_n has no hold relation to tck, because the TAP leaves reset only through Test-Logic-Reset on a tck edge.
set_false_path -hold -from [get_ports trst_n]

# TCK crossings
# The MBIST run bit leaves the TAP on the falling edge of tck into the core's synchroniser. Bound it to one core period so that it settles within a sample.
set_max_delay -ignore_clock_latency 900.9 -from [get_clocks tck] -to [get_pins {u_test.u_mbist.u_run_sync.sync_stage1*/D}]
# The synchroniser samples the run bit with no hold relation to tck.
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_test.u_mbist.u_run_sync.sync_stage1*/D}]
# The MBIST status bits cross into the TAP's synchronisers, one each. fail and the SRAM fail bits settle at least two core
# cycles before done, so a bound of one core period lands them ahead of it, and far inside a TCK cycle.
set_max_delay -ignore_clock_latency 900.9 -from [get_clocks clk] -to [get_pins {u_test.u_tap.g_status_sync*.u_status_sync.sync_stage1*/D}]
# The synchronisers sample the status bits with no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_test.u_tap.g_status_sync*.u_status_sync.sync_stage1*/D}]
