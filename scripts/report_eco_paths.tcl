source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Worst slack at each endpoint whose paths a metal-only change loads or creates, in one corner a session.
# The endpoints are found on the changed layout from the nets that it rerouted; the same names are then
# looked up in the layout before the change, where the new ones do not exist.
set db_file [file normalize [env_or CHECK_DB $root_dir/build/eco/pd/8_final.odb]]
set sdc_file [file normalize [env_or REPORT_SDC $root_dir/constraints/func_1200.sdc]]
set corner [env_or REPORT_CORNER slow]
set nets_file [env_or ECO_NETS ""]
set endpoints_file [env_or ECO_ENDPOINTS ""]
set report_file [file normalize [env_or REPORT_FILE $root_dir/build/eco/reports/eco_paths.csv]]

# Names from the database or the timer may carry escaped brackets already.
proc sta_pattern {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

run_check report_eco_paths {
  foreach file [list $db_file $sdc_file] {
    if {![file exists $file]} {
      error "$file not found"
    }
  }
  read_db $db_file
  set tag [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set spef_file [file rootname $db_file].spef
  if {![file exists $spef_file]} {
    error "parasitics $spef_file not found"
  }
  read_spef $spef_file
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # ENDPOINTS
  # From each rerouted net: the endpoints in its fanout, and for a clock net the registers that it
  # clocks, with the endpoints that they feed.
  set via {}
  if {$endpoints_file ne ""} {
    set handle [open $endpoints_file]
    set names [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
    close $handle
  } else {
    if {$nets_file eq "" || ![file exists $nets_file]} {
      error "no list of rerouted nets"
    }
    set handle [open $nets_file]
    set net_names [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|$)}]
    close $handle
    set names {}
    set via {}
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name not found"
      }
      # Tie nets reach only spare inputs.
      set driver [lsearch -inline -regexp [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [[[$iterm getInst] getMaster] getName] : ""}
      }] {^TIE}]
      if {$driver ne ""} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set pin [get_pins [sta_pattern [$inst getName]]/[$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          foreach end [get_fanout -flat -from $pin -endpoints_only] {
            lappend names [get_full_name $end]
            dict lappend via [get_full_name $end] $name
          }
        } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
          if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            set cell [get_cells [sta_pattern [$inst getName]]]
            foreach end [get_fanout -flat -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only] {
              lappend names [get_full_name $end]
              dict lappend via [get_full_name $end] $name
            }
            foreach data [get_pins -of_objects $cell -filter "direction==input"] {
              lappend names [get_full_name $data]
              dict lappend via [get_full_name $data] $name
            }
          }
        } elseif {[$mterm getIoType] eq "INPUT"
                  && ([regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock])} {
          lappend names [get_full_name $pin]
          dict lappend via [get_full_name $pin] $name
        }
      }
    }
    set names [lsort -unique $names]
  }

  # SLACK
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle "endpoint,setup_ps,hold_ps,nets"
  set found 0
  foreach name $names {
    set pin [get_pins -quiet [sta_pattern $name]]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      puts $handle "$name,absent,absent,"
      continue
    }
    if {[llength $pin] != 1} {
      error "$name matches [llength $pin] pins"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set cells {}
    foreach value [list $setup $hold] {
      lappend cells [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "untimed"}]
    }
    set nets [expr {[dict exists $via $name] ? [join [lsort -unique [dict get $via $name]] " "] : ""}]
    puts $handle "$name,[join $cells ,],$nets"
    incr found
  }
  close $handle
  puts "report_eco_paths: $found of [llength $names] endpoints timed in $db_file ($corner, [file tail $sdc_file]), $report_file"
  exit 0
}
