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
set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {gclk cfg_clk}]]
set_input_delay -clock tclk -max 1100 $data_inputs
set_input_delay -clock tclk -min 0 $data_inputs
set_output_delay -clock tclk -max 1100 [all_outputs]
set_output_delay -clock tclk -min 0 [all_outputs]

# RESET SYNCHRONIZERS
# In test mode each reset pin drives its domain reset directly and both synchronizer stages are
# bypassed, so the edge on which they take a change of the pin decides nothing. Padding the pin for
# those checks slowed the reset's assertion in function, which passes the same set and clear pins, and
# in capture, which shares their wire (trial-05).
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] \
  -to [get_pins {u_gclk_reset_sync.u_first/SETN u_gclk_reset_sync.u_second/RESETN u_gclk_reset_sync.u_second/D
                 u_cfg_reset_sync.u_first/SETN u_cfg_reset_sync.u_second/RESETN u_cfg_reset_sync.u_second/D}]
# The cfg side samples the gclk domain reset, which is rst_n itself in test mode, through a two-flop
# synchronizer. In shift the registers that read its output hold their scan inputs, so the edge on
# which its first stage takes a change decides nothing, and padding the reset tree for it would slow
# the reset's assertion in function.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_cfg_port.u_sync.g_bit[1].u_first/D}]
