source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Each session reads one corner and one mode, because the timer mixes corners that are loaded together.
# Run without REPORT_CORNER, the script starts those sessions itself and writes the report from them.
set script_file [file normalize [info script]]
set report_dir [file normalize [env_or REPORT_DIR $root_dir/build/reports]]
set db_file [file normalize [env_or CHECK_DB $root_dir/build/pd/8_final.odb]]
set spef_file [file normalize [env_or REPORT_SPEF [file rootname $db_file].spef]]
set sdc_dir [file normalize [env_or REPORT_SDC_DIR $root_dir/constraints]]

# Speed grade: empty for 1.1 GHz, _1200 for 1.2 GHz, whose function and capture constraints have files of
# their own. Shift has one file for both grades.
set grade [env_or REPORT_GRADE ""]
set session_dir $report_dir/sessions$grade
proc mode_sdc {mode} {
  if {$mode eq "shift"} {
    return $::sdc_dir/shift.sdc
  }
  return $::sdc_dir/$mode$::grade.sdc
}
set run_name [env_or REPORT_RUN [file tail [file dirname $db_file]]]

set mode_clocks {func {gclk cfg_clk} capture tclk shift tclk}
set corner_check {SS setup FF hold}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Early and late arrival of the rising edge, in ps
proc clock_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head [string map {( \\( ) \\) ^ \\^} "($clock_name ^)"]
  if {![regexp "$head r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

proc arrival_summary {arrivals} {
  set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
  set total 0.0
  foreach pair $arrivals {
    set total [expr {$total + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  }
  list [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

run_check report_clocks {
  if {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) ne ""} {
    set corner $::env(REPORT_CORNER)
    set mode [env_or REPORT_MODE func]
    if {![dict exists $corner_check $corner]} {
      error "corner $corner is not one of [dict keys $corner_check]"
    }
    if {![dict exists $mode_clocks $mode]} {
      error "mode $mode is not one of [dict keys $mode_clocks]"
    }

    # LAYOUT AND LIBRARIES
    if {![file exists $db_file]} {
      error "database $db_file not found"
    }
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
    # The register file has a typical view only, and the constraints derate it at both corners.
    read_liberty $lib_dir/fakeregfile_128x64.lib

    # PARASITICS
    if {![file exists $spef_file]} {
      error "parasitics $spef_file not found"
    }
    read_spef $spef_file
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated names partial]} {
      error "cannot read the parasitic annotation report"
    }
    if {$partial > 0} {
      error "$partial drivers are only partly annotated by $spef_file"
    }
    # Spare tie outputs and clock buffers with no load have no wire and no parasitics.
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set net [get_nets -of_objects [get_pins $name]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        error "[get_full_name $net] drives [llength $loads] pins but has no parasitics in $spef_file"
      }
    }

    # CONSTRAINTS
    # Port budgets are set against the tree's mean arrival, which the constraints read only once the tree is built.
    set ::clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]
    # scan_en holds every scan flop on SI in shift, so a functional input's hold at a D pin decides nothing there.
    if {$mode eq "shift"} {
      set functional_inputs [get_ports {tri_valid tri_data[*] l2_credit cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
      set_false_path -hold -from $functional_inputs -to [all_registers -data_pins]
    }

    set block [ord::get_db_block]
    set results [open $session_dir/${corner}_$mode.txt w]

    # INSERTION DELAY
    foreach clock_name [dict get $mode_clocks $mode] {
      set flops {}
      foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
          continue
        }
        set arrival [clock_arrival $pin $clock_name]
        if {$arrival ne {}} {
          lappend flops $arrival
        }
      }
      set macros {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
          if {[get_property $pin is_clock]} {
            set arrival [clock_arrival $pin $clock_name]
            if {$arrival ne {}} {
              lappend macros $arrival
            }
          }
        }
      }
      if {[llength $flops] == 0} {
        error "$clock_name reaches no flop in mode $mode"
      }
      puts $results [list insertion $clock_name flops {*}[arrival_summary $flops]]
      if {[llength $macros] > 0} {
        puts $results [list insertion $clock_name macros {*}[arrival_summary $macros]]
      } else {
        puts $results [list insertion $clock_name macros 0 {} {} {}]
      }
    }

    # WORST SLACK BY PATH CLASS
    set check [dict get $corner_check $corner]
    set side [dict get {setup max hold min} $check]
    set worst {}
    foreach {source startpoints} [list input [all_inputs] register [all_registers -clock_pins]] {
      foreach path_end [find_timing_paths -path_delay $side -from $startpoints -group_path_count 100000000 -endpoint_path_count 1] {
        set endpoint [$path_end pin]
        if {[$path_end check_role] in {recovery removal}} {
          set class reset
        } elseif {[$endpoint is_top_level_port]} {
          set class ${source}_to_output
        } else {
          set class ${source}_to_register
        }
        set slack [$path_end slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
          dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
        }
      }
    }
    foreach class {input_to_register register_to_output register_to_register} {
      if {![dict exists $worst $class]} {
        error "no $check path in the class $class in mode $mode"
      }
    }
    # Every path starts at a port or a register, so the classes must hold the design's worst slack.
    set design_worst [sta::worst_slack_cmd $side]
    set class_worst [tcl::mathfunc::min {*}[lmap {class entry} $worst {lindex $entry 0}]]
    if {abs($design_worst - $class_worst) > 1e-15} {
      error "worst $check slack [picoseconds $design_worst] ps lies outside the path classes ([picoseconds $class_worst] ps)"
    }
    foreach class {input_to_register register_to_register register_to_output input_to_output reset} {
      if {![dict exists $worst $class]} {
        continue
      }
      lassign [dict get $worst $class] slack startpoint endpoint
      puts $results [list slack $check $class [picoseconds $slack] $startpoint $endpoint]
    }
    close $results
    puts "report_clocks: $corner $mode written to $session_dir/${corner}_$mode.txt"
    exit 0
  }

  # SESSIONS
  if {![file exists $db_file]} {
    error "database $db_file not found"
  }
  if {![file exists $spef_file]} {
    error "parasitics $spef_file not found"
  }
  file mkdir $session_dir
  set records {}
  foreach corner [dict keys $corner_check] {
    foreach mode [dict keys $mode_clocks] {
      set log $session_dir/${corner}_$mode.log
      file delete $session_dir/${corner}_$mode.txt
      set ::env(REPORT_CORNER) $corner
      set ::env(REPORT_MODE) $mode
      set failed [catch {exec [info nameofexecutable] -no_splash -threads [thread_count] -exit $script_file >$log 2>@1}]
      set handle [open $log]
      set output [read $handle]
      close $handle
      if {$failed || ![regexp {report_clocks: \S+ \S+ written} $output]} {
        set reason "see $log"
        regexp {FAIL report_clocks: (?:cannot run: )?([^\n]*)} $output -> reason
        error "session $corner $mode: $reason"
      }
      set handle [open $session_dir/${corner}_$mode.txt]
      foreach line [split [string trim [read $handle]] \n] {
        lappend records [list $corner $mode {*}$line]
      }
      close $handle
    }
  }
  unset ::env(REPORT_CORNER) ::env(REPORT_MODE)

  # TEXT REPORT
  set lines {}
  lappend lines "Clock insertion delay and worst slack of run $run_name"
  lappend lines "database   $db_file"
  lappend lines "parasitics $spef_file"
  lappend lines "constraints [mode_sdc func], [mode_sdc capture], [mode_sdc shift], with their derates and port budgets"
  lappend lines "One corner a session, propagated clocks. In shift, hold from functional inputs to register"
  lappend lines "data pins is not timed, since scan_en holds every scan flop on SI."
  lappend lines ""
  lappend lines "CLOCK INSERTION DELAY (ps, earliest early arrival, mean of early and late, latest late arrival)"
  lappend lines [format "%-7s %-8s %-8s %-7s %7s %9s %9s %9s" corner mode clock sinks count earliest mean latest]
  foreach record $records {
    if {[lindex $record 2] ne "insertion"} {
      continue
    }
    lassign $record corner mode - clock_name sinks count earliest mean latest
    if {$count == 0} {
      lappend lines [format "%-7s %-8s %-8s %-7s %7d %9s %9s %9s" $corner $mode $clock_name $sinks 0 - - -]
    } else {
      lappend lines [format "%-7s %-8s %-8s %-7s %7d %9.1f %9.1f %9.1f" $corner $mode $clock_name $sinks $count $earliest $mean $latest]
    }
  }
  lappend lines ""
  lappend lines "WORST SLACK (ps, setup at SS, hold at FF)"
  lappend lines [format "%-7s %-8s %-6s %-22s %8s  %s" corner mode check class slack "endpoint (startpoint)"]
  foreach record $records {
    if {[lindex $record 2] ne "slack"} {
      continue
    }
    lassign $record corner mode - check class slack startpoint endpoint
    lappend lines [format "%-7s %-8s %-6s %-22s %8.1f  %s (%s)" $corner $mode $check [string map {_ " "} $class] $slack $endpoint $startpoint]
  }
  set handle [open $report_dir/clocks$grade.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]

  # MACHINE-READABLE REPORT
  set insertion {}
  set slacks {}
  foreach record $records {
    if {[lindex $record 2] eq "insertion"} {
      lassign $record corner mode - clock_name sinks count earliest mean latest
      set figures [expr {$count == 0 ? "" : [format {, "earliest_ps": %.1f, "mean_ps": %.1f, "latest_ps": %.1f} $earliest $mean $latest]}]
      lappend insertion [format {{"corner": "%s", "mode": "%s", "clock": "%s", "sinks": "%s", "count": %d%s}} \
        $corner $mode $clock_name $sinks $count $figures]
    } else {
      lassign $record corner mode - check class slack startpoint endpoint
      lappend slacks [format {{"corner": "%s", "mode": "%s", "check": "%s", "class": "%s", "slack_ps": %s, "startpoint": %s, "endpoint": %s}} \
        $corner $mode $check $class $slack [json_string $startpoint] [json_string $endpoint]]
    }
  }
  set handle [open $report_dir/clocks$grade.json w]
  puts $handle "\{\n  \"run\": [json_string $run_name],\n  \"database\": [json_string $db_file],\n  \"parasitics\": [json_string $spef_file],"
  puts $handle "  \"constraints\": [json_string $sdc_dir],"
  puts $handle "  \"insertion\": \[\n    [join $insertion ",\n    "]\n  \],"
  puts $handle "  \"slack\": \[\n    [join $slacks ",\n    "]\n  \]\n\}"
  close $handle
  puts "report_clocks: [llength $insertion] insertion and [llength $slacks] slack figures in $report_dir/clocks$grade.txt and clocks$grade.json"
  exit 0
}
