# ROUTING SETTINGS
# Signals and clocks stay below M8, which with M9 carries only the supply mesh. M1 serves pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
# A fifth of each layer's tracks is held back for detailed routing. At a quarter, pd-15's first global
# route went one track over on two gcell edges south of the centre, both with free tracks.
set_global_routing_layer_adjustment M2-M7 0.20
set_wire_rc -clock -layer M5

set report_dir $pd_dir/reports
file mkdir $report_dir

# A global route that overflows stops the flow: any gcell edge used over its adjusted capacity is listed
# in the congestion report, and a crowded route only gets worse in detailed routing.
proc route_globally {name args} {
  set report $::report_dir/${name}_congestion.rpt
  file delete -force $report
  if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
    puts "$name: global route failed: $message"
    exit 1
  }
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  if {$overflow > 0} {
    puts "$name: global route overflows on $overflow gcell edges, listed in $report"
    exit 1
  }
  puts "$name: global route without overflow"
}

# The router's own check of the finished wiring; returns the count of violations.
proc count_router_violations {name} {
  set report $::report_dir/${name}_drc.rpt
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Every row is filled, with decaps where they fit, in the flavours that the design already uses.
proc fill_rows {} {
  set cells {}
  foreach flavour $::flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $cells
  global_connect
}

# A layout with shorts or opens is still extracted, with a warning, so that its timing can be read. The
# timer takes extracted parasitics only through a SPEF file.
proc extract_routed {spef} {
  set rules $::platform_dir/rcx_patterns.rules
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    puts "WARNING: extraction found faults in the layout ($message); extracting past them"
    extract_parasitics -ext_model_file $rules -allow_connection_faults
  }
  write_spef $spef
  read_spef $spef
}
