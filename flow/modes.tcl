# TIMING MODES
# Timing repair and the stage reports behind the tree see the three modes at both corners, so that hold
# in scan shift and capture is mended with hold in function. The session's first mode becomes func and
# takes the functional constraints again; the test modes get scenes of their own.
set mode_sdc [dict create \
  func $func_sdc \
  capture [env_or PD_SDC_CAPTURE $root_dir/constraints/capture.sdc] \
  shift [env_or PD_SDC_SHIFT $root_dir/constraints/shift.sdc]]
dict for {mode file} $mode_sdc {
  if {![file exists $file]} {
    error "constraints $file for mode $mode not found"
  }
}

set corner_libraries [dict create slow {} fast {}]
foreach library [get_libs *] {
  set file [get_property $library filename]
  if {[string match *_FF_* [file tail $file]]} {
    dict lappend corner_libraries fast $file
  } elseif {[string match *_SS_* [file tail $file]]} {
    dict lappend corner_libraries slow $file
  }
}
# The register file has one typical view, which both corners share.
foreach corner {slow fast} {
  dict lappend corner_libraries $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
set_propagated_clock [all_clocks]
# A mode's scenes come ahead of its constraints, since the port budgets are read off its own tree.
foreach mode {capture shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
  read_sdc [dict get $mode_sdc $mode]
  set_propagated_clock [all_clocks]
}

# With scan_en held at 1 every scan flop takes SI. The sign-off timer finds no path from a
# functional input to a D pin in shift (an exception on them matched nothing there), but the layout's
# timer times those pins all the same: 554 hold misses down to -261 ps in the trial, which cost 1,180
# hold cells and 11 ps of functional setup. So the layout alone drops that hold check at the scan flops'
# D pins. The reset pins reach those pins through the reset tree in the same way, and cells padded there
# slowed the reset's assertion in function. The synchronizers' pins keep their checks, as in sign-off.
set_mode shift
set functional_inputs [get_ports {tri_valid tri_data[*] l2_credit cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
  rst_n cfg_rst_n}]
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
set_false_path -hold -from $functional_inputs -to $scan_data_pins
# Past each synchronizer's bypass the reset also reaches the clock gates' enables, which scan_en holds
# in shift. The sign-off timer finds no hold path there, and the check is dropped so that no repair
# pads the wire that the reset's assertion uses in function and capture (trial-05).
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] \
  -through [get_pins {u_gclk_reset_sync.u_bypass/Y u_cfg_reset_sync.u_bypass/Y}]
set_mode func
