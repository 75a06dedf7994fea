source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Setup at SS and hold at FF in shift mode, with every scan flop on tclk. The sign-off timer holds each
# clock gate's output at 0 once the functional enable is constant, although the test enable toggles,
# so it times only the ungated registers in shift. This check times the chains with the layout's timer.
set script_file [file normalize [info script]]
set db_file [file normalize [env_or CHECK_DB $root_dir/build/pd/8_final.odb]]
set spef_file [file normalize [env_or CHECK_SPEF [file rootname $db_file].spef]]
set sdc_file [file normalize [env_or CHECK_SDC $root_dir/constraints/shift.sdc]]
set chains_file [file normalize [env_or CHECK_CHAINS [file dirname $db_file]/scan_chains.txt]]
set work_dir [file normalize [env_or CHECK_WORK_DIR $root_dir/build/checks]]
set corner_side {SS max FF min}

proc picoseconds {seconds} {
  format %+.1f [expr {$seconds * 1e12}]
}

run_check shift_timing {
  foreach file [list $db_file $spef_file $sdc_file $chains_file] {
    if {![file exists $file]} {
      error "$file not found"
    }
  }

  # SESSIONS
  # One corner a session, since the timer mixes corners that are loaded together.
  if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) eq ""} {
    set figures {}
    set pass 1
    foreach corner [dict keys $corner_side] {
      set log $work_dir/shift_timing_$corner.log
      set ::env(CHECK_CORNER) $corner
      catch {exec [info nameofexecutable] -no_splash -threads [thread_count] -exit $script_file >$log 2>@1}
      set handle [open $log]
      set output [read $handle]
      close $handle
      if {![regexp {SESSION (PASS|FAIL) ([^\n]*)} $output -> result figure]} {
        set reason "see $log"
        regexp {FAIL shift_timing: (?:cannot run: )?([^\n]*)} $output -> reason
        error "session $corner: $reason"
      }
      lappend figures $figure
      if {$result ne "PASS"} {
        set pass 0
      }
    }
    verdict shift_timing $pass [join $figures "; "]
  }

  set corner $::env(CHECK_CORNER)
  if {![dict exists $corner_side $corner]} {
    error "corner $corner is not one of [dict keys $corner_side]"
  }
  set side [dict get $corner_side $corner]

  # LAYOUT AND LIBRARIES
  read_db $db_file
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib

  # PARASITICS
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    error "$partial drivers are only partly annotated by $spef_file"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # scan_en holds every scan flop on SI, so a functional input's hold at a D pin decides nothing, as in
  # the layout's own shift mode.
  set functional_inputs [get_ports {tri_valid tri_data[*] l2_credit cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
  set_false_path -hold -from $functional_inputs -to [all_registers -data_pins]

  # CHAINS ON TCLK
  set clocked {}
  foreach pin [all_registers -clock tclk -rise_clock tclk -edge_triggered -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] 1
  }
  set handle [open $chains_file]
  set listed 0
  set missing {}
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "unparsed line in $chains_file: $line"
    }
    incr listed
    if {![dict exists $clocked [lindex $line 3]]} {
      lappend missing [lindex $line 3]
    }
  }
  close $handle
  if {$listed == 0} {
    error "$chains_file lists no scan flop"
  }
  if {[llength $missing] > 0} {
    puts "SESSION FAIL $corner: [llength $missing] of $listed scan flops get no tclk edge, first [lindex $missing 0]"
    exit 1
  }

  # WORST SLACK
  set check [dict get {max setup min hold} $side]
  # One path a group, so the worst is the least of them.
  set path_end ""
  foreach candidate [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$path_end eq "" || [$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  if {$path_end eq ""} {
    error "no $check path in shift mode"
  }
  set slack [$path_end slack]
  if {abs($slack - [sta::worst_slack_cmd $side]) > 1e-15} {
    error "the worst $check path found differs from the design's worst slack"
  }
  set endpoints [llength [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]]
  set figure "$corner $check [picoseconds $slack] ps at [get_full_name [$path_end pin]] over $endpoints endpoints,\
$listed of $listed scan flops on tclk"
  puts "SESSION [expr {$slack >= 0 ? "PASS" : "FAIL"}] $figure"
  exit 0
}
