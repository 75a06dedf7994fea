# CLOCKS
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 27 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# MODE
# Capture: the clock multiplexers pass tclk to both domains, and the scan flops take their functional inputs.
# scan_en is left free here, so that its rise into the first shift edge and its fall into the capture edge
# are timed. Shift holds it at 1, where the scan flops' functional data checks do not apply.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_link_up}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set tclk_mean [at_mean_arrival tclk]

# TRIANGLE PORT
set_input_delay {*}$tclk_mean -max 364 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$tclk_mean -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$tclk_mean -max 364 [get_ports tri_ready]
set_output_delay {*}$tclk_mean -min 0 [get_ports tri_ready]

# L2 PORT
set_input_delay {*}$tclk_mean -max 455 [get_ports l2_credit]
set_input_delay {*}$tclk_mean -min 0 [get_ports l2_credit]
set_output_delay {*}$tclk_mean -max 455 [get_ports {l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_link_up}]
set_output_delay {*}$tclk_mean -min 0 [get_ports {l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_link_up}]

# REGISTER PORT
set_input_delay -clock tclk -max 2500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock tclk -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay -clock tclk -max 2500 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay -clock tclk -min 0 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]

# SCAN PORTS
set_input_delay -clock tclk -max 1100 [get_ports {scan_in[*]}]
set_input_delay -clock tclk -min 0 [get_ports {scan_in[*]}]
# scan_en changes 1.1 ns after a tclk edge and must settle by the next edge at the shift rate, 2.5 ns
# later, both before the first shift edge and before the capture edge. In the capture clock's 10 ns
# period that is an input delay of 10 - 2.5 + 1.1 = 8.6 ns, which leaves the block 1.4 ns.
set_input_delay -clock tclk -max 8600 [get_ports scan_en]
set_input_delay -clock tclk -min 0 [get_ports scan_en]
set_output_delay -clock tclk -max 1100 [get_ports {scan_out[*]}]
set_output_delay -clock tclk -min 0 [get_ports {scan_out[*]}]

# RESETS
# In test mode each reset pin drives its domain reset directly, and it still reaches the synchronizers'
# set and clear pins. The pins are asynchronous, so their delay is bounded to one gclk period and hold is
# not timed.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
