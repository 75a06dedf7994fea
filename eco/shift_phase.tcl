set start_stage 0_base
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/modes.tcl
source $flow_dir/routing.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SNAPSHOT
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

proc gate_enable_report {label} {
  set pins [get_pins -quiet *u_icg/SE]
  if {[llength $pins] == 0} {
    error "no clock gate test enable found"
  }
  foreach mode {capture shift} {
    set_mode $mode
    foreach {corner side} {slow max fast min} {
      puts "$label: $mode ${corner}, worst [dict get {max setup min hold} $side] at the clock gates' test enables"
      report_checks -path_delay $side -scenes ${mode}_$corner -to $pins -format end -group_path_count 1
    }
  }
  set_mode func
}
read_spef $pd_dir/0_base.spef
gate_enable_report "release 1.0"
global_route -start_incremental

# THE RING OF RELEASE 1.0
# Four flops named u_shift_phase.ring, each QN read by one NOR2 with the inverted scan enable, which drives
# the root of its group's test enable tree; a NAND2 of scan_en and the last bit loads the first.
set ring {}
foreach inst [$block getInsts] {
  if {[regexp {^u_shift_phase\.ring\\\[(\d)\\\]} [$inst getName] -> bit]} {
    dict set ring $bit $inst
  }
}
if {[lsort [dict keys $ring]] ne {0 1 2 3}} {
  error "expected the four ring flops of release 1.0, found {[dict keys $ring]}"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output net"
}

set enable_roots {}
set scan_en_net ""
set removed {}
dict for {bit flop} $ring {
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $flop} {
      continue
    }
    set master [[$gate getMaster] getName]
    if {[string match NOR2x* $master]} {
      dict set enable_roots $bit [output_net $gate]
    } elseif {[string match NAND2x* $master] && $bit == 3} {
      set scan_en_net [[$gate findITerm A] getNet]
    } else {
      error "unexpected load $master [$gate getName] on ring bit $bit"
    }
    lappend removed $gate
  }
  lappend removed $flop
}
if {[lsort [dict keys $enable_roots]] ne {0 1 2 3} || $scan_en_net eq ""} {
  error "the ring's enables or its scan enable were not found"
}
dict for {bit net} $enable_roots {
  puts "eco: group $bit test enable root [$net getName]"
}
puts "eco: scan enable [$scan_en_net getName]"

# The new cells take the place of ring bits 0 and 3, whose flops and gates sit together.
set anchors {}
foreach bit {0 3} {
  lappend anchors [[dict get $ring $bit] getLocation]
}
set clock_net [[[dict get $ring 0] findITerm CLK] getNet]
set ring_clock_nets {}
dict for {bit flop} $ring {
  dict set ring_clock_nets [[[$flop findITerm CLK] getNet] getName] 1
}
set old_nets {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ne [$clock_net getName]} {
      dict set old_nets [$net getName] $net
    }
  }
}
set removed_names {}
foreach inst $removed {
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: removed [llength $removed_names] cells: [lsort $removed_names]"

# Nets that only the old cells used go with them.
dict for {name net} $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# PHASE COUNT
# phase advances on every tclk edge with scan_en high and clears with scan_en low. The flops have only QN,
# so the decode reads both polarities: group g is enabled when scan_en is high and phase equals g.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
proc new_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_R] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set phase_n0 [new_net eco_phase_n0]
set phase_n1 [new_net eco_phase_n1]
set phase_0 [new_net eco_phase_0]
set phase_1 [new_net eco_phase_1]
set next_0 [new_net eco_phase_d0]
set next_1 [new_net eco_phase_d1]

set added {}
lappend added [new_cell DFFHQNx1 u_shift_phase.phase\\\[0\\\]\$_SDFF_PP0_ [list CLK $clock_net D $next_0 QN $phase_n0]]
lappend added [new_cell DFFHQNx1 u_shift_phase.phase\\\[1\\\]\$_SDFF_PP0_ [list CLK $clock_net D $next_1 QN $phase_n1]]
lappend added [new_cell INVx1 eco_phase_inv_0 [list A $phase_n0 Y $phase_0]]
lappend added [new_cell INVx1 eco_phase_inv_1 [list A $phase_n1 Y $phase_1]]
lappend added [new_cell AND3x2 eco_phase_decode_0 [list A $scan_en_net B $phase_n1 C $phase_n0 Y [dict get $enable_roots 0]]]
lappend added [new_cell AND3x1 eco_phase_decode_1 [list A $scan_en_net B $phase_n1 C $phase_0 Y [dict get $enable_roots 1]]]
lappend added [new_cell AND3x1 eco_phase_decode_2 [list A $scan_en_net B $phase_1 C $phase_n0 Y [dict get $enable_roots 2]]]
lappend added [new_cell AND3x1 eco_phase_decode_3 [list A $scan_en_net B $phase_1 C $phase_0 Y [dict get $enable_roots 3]]]
lappend added [new_cell AND2x2 eco_phase_next_0 [list A $scan_en_net B $phase_n0 Y $next_0]]
# From phase 1 or 2 the next count has bit 1 set, which are the decodes of groups 1 and 2.
lappend added [new_cell OR2x2 eco_phase_next_1 [list A [dict get $enable_roots 1] B [dict get $enable_roots 2] Y $next_1]]
# A clock tree leaf that fed ring bits alone is left without sinks, and goes with its net.
foreach name [dict keys $ring_clock_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match clkbuf_leaf_* [$buffer getName]]} {
    error "clock net $name has no sink left, and its driver [$buffer getName] is no leaf buffer"
  }
  puts "eco: removed the clock buffer [$buffer getName], whose sinks were all ring bits"
  lappend removed_names [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
puts "eco: added [llength $added] cells: $added_names"

# PLACEMENT
# Every cell of release 1.0 stays where it is. Fill and decap cells next to the old bits 0 and 3 give way,
# so that the new cells fit beside them; the rows are filled again afterwards.
set x_sum 0
set y_sum 0
foreach point $anchors {
  incr x_sum [lindex $point 0]
  incr y_sum [lindex $point 1]
}
set centre_x [expr {$x_sum / [llength $anchors]}]
set centre_y [expr {$y_sum / [llength $anchors]}]
set half_width 2500
set half_height 600
set freed {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $centre_x - $half_width && [$box xMin] < $centre_x + $half_width
      && [$box yMax] > $centre_y - $half_height && [$box yMin] < $centre_y + $half_height} {
    lappend freed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $freed] fill cells taken out around ($centre_x, $centre_y): [lsort $freed]"

foreach inst $added {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set location [$inst getLocation]
  puts "eco: [$inst getName] at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
}
fill_rows
check_placement

# WIRES OF TOUCHED NETS
set after [net_pins]
set touched {}
dict for {name ends} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets rerouted: [lsort $touched]"
route_globally func_eco -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/func_eco_detailed_route_drc.rpt \
  -verbose 1

check_placement
set open_count [check_wiring]
set violation_count [count_router_violations func_eco]
puts "eco: $violation_count router violations, $open_count wiring faults"
write_db $pd_dir/7_func_eco.odb
write_def $pd_dir/7_func_eco.def

# CELL COUNTS AGAINST RELEASE 1.0
set moved 0
set resized 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $new)}]
puts "eco: against release 1.0, $new cells added (fill included), $gone removed (fill included), $resized resized, $moved moved"

# FIGURES AFTER THE ECO
extract_routed $pd_dir/7_func_eco.spef
gate_enable_report "release 1.1"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
