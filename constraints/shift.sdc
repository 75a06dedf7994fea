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
# In test mode each reset pin drives its domain reset directly and the second synchronizer stage is
# bypassed, so its release against tclk decides nothing. Padding the pin for that removal check would
# slow the reset's assertion through the same clear pin in function. The first stage keeps the check.
set_false_path -hold -to [get_pins {u_gclk_reset_sync.u_second/RESETN u_cfg_reset_sync.u_second/RESETN}]
