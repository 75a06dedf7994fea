set start_stage 1_floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set report_dir $pd_dir/reports
file mkdir $report_dir

# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

proc save_stage {name} {
  global pd_dir
  write_db $pd_dir/$name.odb
  write_def $pd_dir/$name.def
}

# FIRST PLACEMENT AND SCAN
# A quick wire-length placement orders the chains and spreads the shift
# groups; the placement that follows is timing driven with the chains in.
# The densest bank logic left two gcell edges of bank 3 over their capacity by a track each at the first
# global route at 0.60 (pd-13), the same two with a routability-driven placement (pd-13b).
set density 0.58
global_placement -density $density
stitch_scan_chains $pd_dir/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density -skip_initial_place

# SYNCHRONIZER STAGES
# Both stages of every synchronizer are fixed side by side once the timing-driven placement has put the
# logic that they serve. The spare groups beside the crossings come after them, so that they take room
# beside the pair rather than on it, and legalization and every later stage place around the pair.
source $flow_dir/synchronizers.tcl

# SPARE CELLS BESIDE THE CLOCK-CROSSING LOGIC
# These groups follow the logic that they serve, which moves by tens of microns in the timing-driven
# placement, so they are placed after it; legalization then moves the few cells that they cover.
set spare_step crossings
source $flow_dir/spares.tcl
save_stage 2_global_place

# FLOW CHECKS
# The flow stops on an unconstrained endpoint, an unplaced or overlapping
# macro, or a cell pin without its supply.
utl::teeStringBegin
check_setup -unconstrained_endpoints
set setup_report [utl::teeStringEnd]
if {[regexp -nocase {unconstrained} $setup_report]} {
  error "unconstrained endpoints after global placement"
}

set macro_boxes {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

global_connect
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$iterm getName]
    }
  }
}
if {$unpowered ne {}} {
  error "[llength $unpowered] supply pins unconnected: [lrange $unpowered 0 9]"
}

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
save_stage 3_repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# THRESHOLD SWAPS
estimate_parasitics -placement
swap_thresholds place 20 27 12
save_stage 4_placed

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area
report_worst_slack -max
report_wns -max
report_tns -max
report_worst_slack -min
