set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design knysna_bin

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pd_dir [file normalize [env_or PD_DIR $root_dir/build/pd]]
set mode [env_or VIEW_MODE func]
set mode_sdc [dict create \
  func [env_or PD_SDC $root_dir/constraints/func.sdc] \
  capture [env_or PD_SDC_CAPTURE $root_dir/constraints/capture.sdc] \
  shift [env_or PD_SDC_SHIFT $root_dir/constraints/shift.sdc]]
if {![dict exists $mode_sdc $mode]} {
  error "unknown mode $mode, expected one of [dict keys $mode_sdc]"
}
set sdc [file normalize [dict get $mode_sdc $mode]]
if {![file exists $sdc]} {
  error "constraints $sdc for mode $mode not found"
}
set corner [env_or VIEW_CORNER slow]
set tag [dict get {slow SS fast FF} $corner]
set view ${design}_${mode}_$tag
set final $pd_dir/8_final
set_thread_count [env_or PD_THREADS 8]

# LIBRARIES OF THE CORNER
# The session loads one corner alone: with both loaded, the fast view takes the slow clock-to-output and
# hides hold at the top.
set handle [open $final.v]
set netlist [read $handle]
close $handle
set lib_dir $platform_dir/lib/NLDM
foreach flavour {R L SL} {
  if {![regexp "_ASAP7_75t_${flavour}\[ (\]" $netlist]} {
    continue
  }
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
unset netlist

read_db $final.odb

# CONSTRAINTS WITHOUT THE DRIVING CELL
# write_timing_model would count the ports' driving cell into every arc. Each view gets its own copy,
# so that sessions of one mode at both corners can run side by side.
set view_dir $pd_dir/views
file mkdir $view_dir
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $view_dir/${view}_no_driver.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_dir/${view}_no_driver.sdc
set_propagated_clock [all_clocks]
read_spef $final.spef

# SHIFT EXCEPTION
# In shift every scan flop takes SI and nothing captures a functional input, yet this timer checks their
# D pins, and the view asked up to 210 ps of hold at SS of those inputs. The view drops that hold check as
# the layout does, without the -to, which write_timing_model would ignore.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_ports {tri_valid tri_data[*] l2_credit cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
}

write_timing_model -library_name $view -cell_name $design $pd_dir/$view.lib
report_checks -path_delay min_max -format end -group_path_count 1
