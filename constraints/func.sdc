# CLOCKS
create_clock -name gclk -period 909 [get_ports gclk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks {gclk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {gclk cfg_clk}]

# MODE
# Function: the clock multiplexers pass gclk and cfg_clk, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# tclk stands still outside test, so the shift-phase ring on it holds group 0 and clocks nothing timed.
set_case_analysis 0 [get_ports tclk]
# The scan inputs are held low outside test. The scan flops still check setup at SI, so this keeps the
# chain heads from showing as unconstrained.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
set gclk_mean [at_mean_arrival gclk]

# TRIANGLE PORT
set_input_delay {*}$gclk_mean -max 364 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$gclk_mean -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$gclk_mean -max 364 [get_ports tri_ready]
set_output_delay {*}$gclk_mean -min 0 [get_ports tri_ready]

# L2 PORT
set_input_delay {*}$gclk_mean -max 455 [get_ports l2_credit]
set_input_delay {*}$gclk_mean -min 0 [get_ports l2_credit]
set_output_delay {*}$gclk_mean -max 455 [get_ports {l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_link_up}]
set_output_delay {*}$gclk_mean -min 0 [get_ports {l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_link_up}]

# REGISTER PORT
set_input_delay -clock cfg_clk -max 2500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_clk -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay -clock cfg_clk -max 2500 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay -clock cfg_clk -min 0 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]

# RESETS
# Each reset pin asserts its domain reset through the set and clear pins of its synchronizer, so the pin
# reaches every register of the domain. That delay is bounded to one gclk period, so that a fall at least
# that long before an edge resets every register on it. The timer follows a path through a set or clear
# pin only with the setting below. The fall is unrelated to any clock and the release is the
# synchronizers' job, so hold is not timed.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# REGISTER PORT CROSSINGS
# The request and the gclk reset cross through two-flop synchronizers; address, data and response are held
# until the synchronized handshake samples them. The wires are bounded to one gclk period, and hold is not
# timed between the unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks gclk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks gclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks gclk] -to [get_clocks cfg_clk]
