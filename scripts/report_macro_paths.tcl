source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Register-file paths at SS on the routed layout, apart from the rest, since they rest on the macro's
# typical-only view: reads start at the macro, writes end at its inputs. The what-if slows the macro's
# delays (on top of the constraints' 10% derate) and its setup checks by the kit's SS-to-TT ratio of a scan
# flop's clock-to-output (MACRO_RATIO).
set db_file [file normalize [env_or CHECK_DB $root_dir/build/pd/8_final.odb]]
set spef_file [file normalize [env_or REPORT_SPEF [file rootname $db_file].spef]]
set sdc_file [file normalize [env_or REPORT_SDC $root_dir/constraints/func_1200.sdc]]
set report_dir [file normalize [env_or REPORT_DIR $root_dir/build/reports]]
set report_name [env_or REPORT_NAME macro_paths]

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

run_check report_macro_paths {
  if {![info exists ::env(MACRO_RATIO)] || ![string is double -strict $::env(MACRO_RATIO)]
      || $::env(MACRO_RATIO) < 1.0} {
    error "MACRO_RATIO must give the SS-to-TT ratio, at least 1"
  }
  set ratio $::env(MACRO_RATIO)
  foreach file [list $db_file $spef_file $sdc_file] {
    if {![file exists $file]} {
      error "$file not found"
    }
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
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file
  set_propagated_clock [all_clocks]

  set clock_pins {}
  set data_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      } else {
        lappend data_inputs $pin
      }
    }
  }
  if {[llength $clock_pins] == 0 || [llength $data_inputs] == 0} {
    error "no register file pins found"
  }

  set results {}
  foreach case {nominal what_if} {
    if {$case eq "what_if"} {
      set macro [get_lib_cells */fakeregfile_128x64]
      set_timing_derate -late [expr {1.10 * $ratio}] -cell_delay $macro
      set_timing_derate -late $ratio -cell_check $macro
    }
    dict set results $case read [worst_path -from $clock_pins]
    dict set results $case write [worst_path -to $data_inputs]
  }

  file mkdir $report_dir
  set handle [open $report_dir/$report_name.txt w]
  puts $handle "# $db_file, $sdc_file, SS setup; register-file view typical only, figures are estimates"
  puts $handle "# what-if: macro delays slowed by $ratio on top of the 10% derate, its setup checks by $ratio"
  foreach case {nominal what_if} {
    foreach direction {read write} {
      lassign [dict get $results $case $direction] slack start end
      set line [format "%-8s %-5s %7.1f ps  %s -> %s" $case $direction $slack $start $end]
      puts $handle $line
      puts $line
    }
  }
  close $handle
  exit 0
}
