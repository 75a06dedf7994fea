set start_stage 6_route
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/modes.tcl
source $flow_dir/routing.tcl

set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DESIGN
extract_routed $pd_dir/7_eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# MEAN CLOCK ARRIVAL
# The neighbours balance to the flops' mean gclk arrival that the integration notes publish, 260.4 ps at
# SS and 157.9 ps at FF, each to be held within 5 ps, and the tree's latency moves by 10 to 20 ps between
# placements (pd-12 +2.5 ps, pd-13c +13.9 ps, trial-05's t4 +22.6 ps at SS). The clock buffers take the
# SLVT flavour one tree level at a time from the top, the root buffer, then the port buffer, then each
# level of buffers below the root, while the larger of the two misses shrinks. The flavour gains about
# twice as much at SS as at FF, so the step that overshoots at SS keeps only the share of its cells that
# brings both misses level. A flavour keeps the footprint and the pins, so nothing moves and no wire
# changes. The mean is taken over every fourth flop, as the mean of early and late arrival.
set published_arrival [dict create slow 260.4 fast 157.9]
proc mean_gclk_arrival {} {
  set means {}
  foreach scene {slow fast} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock gclk -rise_clock gclk -edge_triggered -clock_pins] {
      if {[incr index] % 4} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\(gclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "no gclk arrival at any flop"
    }
    dict set means $scene [expr {$total / $count}]
  }
  return $means
}

proc arrival_miss {means} {
  global published_arrival
  return [expr {max(abs([dict get $means slow] - [dict get $published_arrival slow]),
                    abs([dict get $means fast] - [dict get $published_arrival fast]))}]
}

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc buffer_loads {insts} {
  set loads {}
  foreach inst $insts {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

set gclk_net [[$block findBTerm gclk] getNet]
set port_buffer [single_load $gclk_net]
set gclk_mux [$block findInst u_gclk_mux.u_and_or]
set root_buffer [single_load [[$gclk_mux findITerm Y] getNet]]
if {$port_buffer eq "" || $root_buffer eq "" || ![regexp {^BUF} [[$root_buffer getMaster] getName]]} {
  error "the gclk root path is not port buffer, multiplexer and root buffer"
}
set means [mean_gclk_arrival]
puts [format "eco: mean gclk arrival %.1f ps at SS and %.1f ps at FF, against %.1f and %.1f" \
  [dict get $means slow] [dict get $means fast] [dict get $published_arrival slow] [dict get $published_arrival fast]]
set steps [list [list $root_buffer] [list $port_buffer]]
set level [list $root_buffer]
while {[arrival_miss $means] > 1.0} {
  if {$steps eq {}} {
    set level [buffer_loads $level]
    if {$level eq {}} {
      break
    }
    lappend steps $level
  }
  set steps [lassign $steps step]
  set original {}
  foreach inst $step {
    set master [[$inst getMaster] getName]
    lappend original $master
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
  }
  set before $means
  set means [mean_gclk_arrival]
  set kept [llength $step]
  if {[arrival_miss $means] >= [arrival_miss $before]} {
    set gain 0.0
    set miss 0.0
    foreach scene {slow fast} {
      set gain [expr {$gain + [dict get $before $scene] - [dict get $means $scene]}]
      set miss [expr {$miss + [dict get $before $scene] - [dict get $published_arrival $scene]}]
    }
    set kept [expr {$gain > 0 ? max(0, min($kept, round($kept * $miss / $gain))) : 0}]
    for {set index $kept} {$index < [llength $step]} {incr index} {
      [lindex $step $index] swapMaster [[ord::get_db] findMaster [lindex $original $index]]
    }
    set means [mean_gclk_arrival]
    set steps {}
    set level {}
  }
  puts [format "eco: %d of %d clock buffers to SLVT (%s), mean gclk arrival %.1f ps at SS and %.1f ps at FF" \
    $kept [llength $step] [[lindex $step 0] getName] [dict get $means slow] [dict get $means fast]]
}

# SNAPSHOT
# Pins, masters and places are recorded, to find the nets whose wiring must go after the repair. A
# threshold swap keeps the footprint and the pins, so its nets keep their wires.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental

# Every port that switches sees a buffer of its own, so that the block's pin timing does not hang on
# the logic behind it. The credit input and the scan outputs were wired straight to their logic.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(l2_credit|scan_out\[\d+\])$} $port]} {
    set name port_[regsub -all {[][]} $port _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name
  }
}

# Repair can leave an input port wired straight to logic (three such ports in pd-02), or put a delay cell
# beside the logic on a port's net (tri_data[172] in pd-03). Each data input whose net reaches more than
# one cell, or a cell other than a buffer or delay cell, gets a buffer of its own at the pin, once ahead
# of the repairs and again after them. Clocks and the inputs that case analysis holds are left alone.
proc buffer_bare_ports {round} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [regexp {^(gclk|cfg_clk|tclk|test_mode|scan_en)$} $port]} {
      continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 0} {
      continue
    }
    set master [[[lindex $sinks 0] getInst] getMaster]
    if {[llength $sinks] > 1 || ![regexp {^(BUF|HB)} [$master getName]]} {
      set name port_${round}_[regsub -all {[][]} $port _]
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name
      incr count
    }
  }
  return $count
}
puts "eco: buffers put at [buffer_bare_ports before] ports ahead of the repairs"

repair_design
swap_thresholds eco 5 27 12

# The register file has a typical view only. Its paths are swapped until they also meet with its delays and
# setup checks slowed by the kit's SS-to-TT ratio of a scan flop, so that a slow part's macro still leaves
# them positive.
set lib_dir $platform_dir/lib/NLDM
set macro_ratio [exec [env_or PYTHON python3] $root_dir/scripts/flop_ratio.py \
  --slow $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --typical $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late [expr {1.10 * $macro_ratio}] -cell_delay $macro_cells
set_timing_derate -late $macro_ratio -cell_check $macro_cells
swap_thresholds register_file 0 27 8
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.0 -cell_check $macro_cells
repair_timing -setup -setup_margin 2
# Hold repair may take the kit's delay cells, which the general list bars with the other xp cells.
# They cost about half the buffers and area of plain buffers for the same delay.
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
# The parasitics are extracted here and the 2 ps margin is the reserve, so only ends under it are mended.
# Padding the ends that met hold put 1,153 delay cells into pd-07 with no miss left.
repair_hold_misses 2

# Hold repair can leave a few ends in every round. Each one that misses by less than a delay cell and has
# setup slack to spare gets such a cell right at its pin; the others stay for the report.
set hold_cell [get_name [lindex [get_lib_cells */HB4xp67_ASAP7_75t_[lindex $flavours 0]] 0]]
set hold_cell_delay 40
utl::teeStringBegin
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end
set hold_report [utl::teeStringEnd]
set mended {}
set left {}
foreach line [split $hold_report \n] {
  if {![regexp {^(\S+/\S+) .* (-[0-9.]+) \(VIOLATED\)} $line -> pin_name slack]} {
    continue
  }
  if {[dict exists $mended $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || $slack < -$hold_cell_delay || [get_property $pin slack_max] < 2 * $hold_cell_delay} {
    dict set left $pin_name $slack
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco
  dict set mended $pin_name $slack
}
puts "eco: delay cells put at [dict size $mended] hold ends, [dict size $left] left to the report"

puts "eco: buffers put at [buffer_bare_ports after] ports after the repairs"

# Unchanged cells are locked while the new and resized ones are legalized, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its wiring and is routed again.
set after [net_pins]
set touched 0
dict for {name ends} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
route_globally eco -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/eco_detailed_route_drc.rpt \
  -verbose 1

fill_rows
check_placement
set open_count [check_wiring]
set violation_count [count_router_violations eco]
puts "eco: $violation_count router violations, $open_count wiring faults"
write_db $pd_dir/7_eco.odb
write_def $pd_dir/7_eco.def

# FIGURES AFTER THE ECO
extract_routed $pd_dir/7_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
