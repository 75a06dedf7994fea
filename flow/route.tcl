set start_stage 5_cts
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/modes.tcl
source $flow_dir/routing.tcl

proc save_stage {name} {
  write_db $::pd_dir/$name.odb
  write_def $::pd_dir/$name.def
}

# GLOBAL ROUTE
route_globally global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 6_1_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
swap_thresholds global_route 10 27 12
repair_timing -setup -setup_margin 5
# Hold repair may take the kit's delay cells, which the general list bars with the other xp cells.
# They cost about half the buffers and area of plain buffers for the same delay.
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
# Only the ends under the margin are mended. Padding those that met it as well took about 3,000 more hold
# cells in trial-05.
repair_hold_misses 5
detailed_placement
check_placement
route_globally repair -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and its library no diode, so bridges are the only cure.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/detailed_route_drc.rpt \
  -verbose 1

fill_rows
check_placement

# CHECKS
set open_count [check_wiring]
set violation_count [count_router_violations route]
puts "route: $violation_count router violations, $open_count wiring faults"
report_design_area
save_stage 6_route
