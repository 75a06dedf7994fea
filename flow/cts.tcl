set start_stage 4_placed
source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc save_stage {name} {
  write_db $::pd_dir/$name.odb
  write_def $::pd_dir/$name.def
}

# CLOCK CELLS
# The tree takes the fastest flavour that the netlist already uses, never SLVT.
set clock_flavour R
if {"L" in $flavours} {
  set clock_flavour L
}
set clock_root BUFx24_ASAP7_75t_$clock_flavour
set clock_buffers [list BUFx12f_ASAP7_75t_$clock_flavour BUFx16f_ASAP7_75t_$clock_flavour]

# Clock wires are estimated on M5, where the trunks go, and not at the platform's slower mix.
set_wire_rc -clock -layer M5

# CLOCK MULTIPLEXERS
# Each multiplexer is the root of its clock's tree, so it moves to the middle of the registers that it
# clocks. Left to the placer, the gclk one sat by the test pins on the south edge, 120 um of wire from
# the gclk pin, which cost about 120 ps of insertion.
set block [ord::get_db_block]
set clock_muxes {}
foreach clock {gclk cfg_clk} {
  set net [[$block findBTerm $clock] getNet]
  set mux ""
  while {$mux eq ""} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
      error "$clock port does not lead to one clock multiplexer"
    }
    set inst [lindex $loads 0]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      set mux $inst
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $mux setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $mux setPlacementStatus PLACED
  dict set clock_muxes $clock $mux
  puts "[$mux getName] moved to the middle of $count registers of $clock"
}

# GATES ABOVE GATES
# A clock gate that clocks only other clock gates moves to the middle of them. The placer puts it by its
# enable logic, 20 to 44 um from them, and the tree built below it from there came about 5 ps later and
# left more hold to mend.
set moved_gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set gates [lmap load $loads {expr {[$load findITerm GCLK] ne "NULL" ? $load : [continue]}}]
  if {[llength $loads] == 0 || [llength $gates] < [llength $loads]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "$moved_gates clock gates that clock only gates moved to the middle of them"
detailed_placement

# TEST CLOCK
# tclk reaches every register through the two clock multiplexers and clocks the shift-phase ring directly.
# It is live while the trees are built, so that the ring is balanced with the registers behind the
# multiplexers. The mode constraints are read again once the trees stand.
unset_case_analysis [get_ports {test_mode tclk}]
create_clock -name tclk -period 2500 [get_ports tclk]
set_clock_groups -logically_exclusive -group gclk -group tclk
set_clock_groups -asynchronous -group cfg_clk -group {gclk tclk}

# TREE
# Each register file has a clock gate of its own, so its clock pins form a gated branch that the builder
# balances with the register branches, and they stay on for the build. Taken off and put back after it,
# as macros on a shared clock net need, they left each gate at the registers' level and its macro about
# 80 ps behind the flops.
clock_tree_synthesis \
  -root_buf $clock_root \
  -buf_list $clock_buffers \
  -sink_clustering_size 64 \
  -max_skew 60

# The shift-phase ring has four flops on the raw test clock, which the builder may leave without a tree.
set tclk_net [[$block findBTerm tclk] getNet]
set tclk_loads [llength [lmap iterm [$tclk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
if {$tclk_loads > 2} {
  insert_buffer -buffer_cell $clock_root -net [$tclk_net getName] -buffer_name tclk_root -net_name tclk_root
}

report_cts

# ROOT MULTIPLEXER
# The table gates put a second clock gate on the way to 77% of the flops, and the tree came 8.7 ps at SS
# after the mean arrival that the integration notes publish (pd-11). The gclk multiplexer lies on the way
# to every flop, so it takes the SLVT flavour: that moves every flop 6.3 ps earlier at SS in a trial tree
# and changes no skew. It is the only clock cell of that flavour.
set gclk_mux [$block findInst u_gclk_mux.u_and_or]
if {$gclk_mux eq "NULL"} {
  error "the gclk multiplexer u_gclk_mux.u_and_or is missing"
}
set mux_master [regsub {_ASAP7_75t_(R|L)$} [[$gclk_mux getMaster] getName] _ASAP7_75t_SL]
$gclk_mux swapMaster [[ord::get_db] findMaster $mux_master]
puts "[$gclk_mux getName] is now $mux_master"

# TREE ROOTS BESIDE THEIR MULTIPLEXERS
# The builder places a tree's root buffer at the centre of its first branches, which put the gclk one 30 um
# from its multiplexer. The multiplexer's AO22 gate then drove that wire with 46 ps of slew, and every
# sink came about 25 ps later. Each root buffer is moved next to its multiplexer, so that the strong
# buffer drives the long wire.
dict for {clock mux} $clock_muxes {
  set loads [lmap iterm [[[$mux findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  lassign [$mux getLocation] mux_x mux_y
  $root setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
  $root setPlacementStatus PLACED
  puts "[$root getName] moved beside [$mux getName]"
}
detailed_placement
check_placement

# The mode set-up drops the tree's constraints, tclk among them, and reads each mode's own.
source $flow_dir/modes.tcl
estimate_parasitics -placement

# MACRO CLOCKS
# The register files are to be clocked 5 to 40 ps ahead of the flops' mean, which keeps their 50 ps input
# hold cheap. The builder balances each one's gated branch with the flops, give or take 20 ps. A macro
# that comes later has its clock gate hung one level up its branch of the register tree, at most twice,
# and a move that overshoots is taken back. So is a move that leaves the latest flop more than 5 ps later
# than the tree as built: a gate hung on a trunk net drags up to 100 um of wire onto it, and with eight
# gates on one such net its slew reached 92 ps and the flops below it came 15 to 20 ps later. The flops
# are judged by every 16th.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(gclk \^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
    error "no gclk edge reaches [get_full_name $pin]"
  }
  return $time
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc flop_figures {} {
  set arrivals [lmap pin $::flop_sample {late_arrival $pin}]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}

proc macro_lead {clock_pins} {
  expr {$::flop_mean - [tcl::mathfunc::max {*}[lmap pin $clock_pins {late_arrival $pin}]]}
}

set flop_sample {}
set index 0
foreach pin [all_registers -clock gclk -rise_clock gclk -edge_triggered -clock_pins] {
  if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock] && [incr index] % 16 == 0} {
    lappend flop_sample $pin
  }
}
lassign [flop_figures] flop_mean built_latest
set flop_latest $built_latest

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && is_clock"]
  set gate [driver_of [[$macro findITerm [get_name [get_property [lindex $clock_pins 0] liberty_port]]] getNet]]
  while {[regexp {^BUF} [[$gate getMaster] getName]]} {
    set gate [driver_of [[$gate findITerm A] getNet]]
  }
  set clock_input [$gate findITerm CLK]
  set lead [macro_lead $clock_pins]
  for {set level 0} {$level < 2 && $lead < 5} {incr level} {
    set here [$clock_input getNet]
    set driver [driver_of $here]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    $clock_input disconnect
    $clock_input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    lassign [flop_figures] moved_mean moved_latest
    set moved_lead [expr {[macro_lead $clock_pins] + $moved_mean - $flop_mean}]
    if {$moved_lead > 40 || $moved_latest > $built_latest + 5} {
      $clock_input disconnect
      $clock_input connect $here
      estimate_parasitics -placement
      break
    }
    set flop_mean $moved_mean
    set flop_latest $moved_latest
    set lead $moved_lead
  }
  puts [format "%s clocked %.1f ps ahead of the flops' mean, latest flop %.1f ps" [$macro getName] $lead $flop_latest]
}

report_clock_latency -clock {gclk cfg_clk}
save_stage 5_1_cts_tree

# TIMING REPAIR
# Threshold swaps come ahead of the setup repair, since they keep every footprint. Hold is repaired in all
# three modes at both corners, the register files' 50 ps input hold included.
repair_design
swap_thresholds cts 15 27 12
repair_timing -setup -setup_margin 10
# Hold repair may take the kit's delay cells, which the general list bars with the other xp cells.
# They cost about half the buffers and area of plain buffers for the same delay.
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_*]
# Only the ends under the margin are mended. Padding those that met it as well took about 3,000 more hold
# cells in trial-05.
repair_hold_misses 5
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
report_clock_latency -clock {gclk cfg_clk}
report_design_area
save_stage 5_cts
