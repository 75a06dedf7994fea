source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Setup endpoints under a slack threshold at SS, one path each, sorted into the classes that closing a
# faster clock deals with. A placed database is timed with placement parasitics and ideal clocks, a
# routed one with its SPEF and propagated clocks.
set db_file [file normalize [env_or CHECK_DB $root_dir/build/pd/8_final.odb]]
set sdc_file [file normalize [env_or REPORT_SDC $root_dir/constraints/func_1200.sdc]]
set threshold [env_or REPORT_THRESHOLD 0]
set report_dir [file normalize [env_or REPORT_DIR $root_dir/build/reports]]
set report_name [env_or REPORT_NAME endpoints]

proc endpoint_class {start end} {
  # Ports
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  set start_cell [file dirname $start]
  set end_cell [file dirname $end]
  foreach cell [list $start_cell $end_cell] {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return register_file
    }
  }
  # One bank's decision logic feeding its own registers and clock gates
  if {[regexp {^(g_append\\?\[\d+\\?\]\.u_append_bank)\.} $start -> start_bank]
      && [regexp {^(g_append\\?\[\d+\\?\]\.u_append_bank)\.} $end -> end_bank]
      && $start_bank eq $end_bank} {
    return bank_loop
  }
  if {[regexp {/(ENA|SE)$} $end]} {
    return clock_gate_enable
  }
  return pipeline
}

run_check report_endpoints {
  if {![file exists $db_file]} {
    error "database $db_file not found"
  }
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file not found"
  }
  read_db $db_file
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib

  # PARASITICS AND CLOCKS
  set spef_file [file rootname $db_file].spef
  set routed [file exists $spef_file]
  if {$routed} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {$routed} {
    read_spef $spef_file
    set_propagated_clock [all_clocks]
    set basis "routed, $spef_file, propagated clocks"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set basis "placed, placement parasitics, ideal clocks"
  }

  # ENDPOINTS
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
  set classes {bank_loop register_file clock_gate_enable port pipeline}
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set example($class) ""
  }
  file mkdir $report_dir
  set listing [open $report_dir/$report_name.txt w]
  puts $listing "# $db_file, $sdc_file, SS, $basis; setup endpoints under $threshold ps"
  puts $listing "# slack_ps class startpoint endpoint"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [endpoint_class $start $end]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
      set example($class) "$start -> $end"
    }
    puts $listing [format "%.1f %s %s %s" $slack $class $start $end]
  }
  close $listing

  puts "endpoints under $threshold ps at SS ($basis): [llength $paths]"
  foreach class $classes {
    if {$count($class) == 0} {
      puts [format "  %-18s %5d" $class 0]
    } else {
      puts [format "  %-18s %5d  worst %7.1f ps  %s" $class $count($class) $worst($class) $example($class)]
    }
  }
  puts "listing: $report_dir/$report_name.txt"
  exit 0
}
