# CLOCKS
create_clock -name tclk -period 2500 [get_ports tclk]
set_clock_uncertainty -setup 27 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# MODE
# Shift: the clock multiplexers pass tclk, the functional enables are off and the flops take scan_in.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The test controller drives and samples every port at the pin on tclk.
set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {gclk cfg_clk rst_n cfg_rst_n}]]
set_input_delay -clock tclk -max 1100 $data_inputs
set_input_delay -clock tclk -min 0 $data_inputs
set_output_delay -clock tclk -max 1100 [all_outputs]
set_output_delay -clock tclk -min 0 [all_outputs]

# RESETS
# In test mode each reset pin drives its domain reset directly, and in shift that reset reaches only
# the bypassed synchronizers and the cfg side's synchronizer of the gclk reset, whose values decide
# nothing while every scan flop holds its scan input. The pins are asynchronous here as in the other
# modes: their delay is bounded to the faster grade's gclk period and hold is not timed. Delay cells
# for those hold checks had slowed the reset's assertion in function and capture, which passes the
# same pins (trial-05).
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
