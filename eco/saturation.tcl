set start_stage 0_base
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/modes.tcl
source $flow_dir/routing.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SNAPSHOT
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name not found"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return $net
}

# A logic net named in the netlist, held to the cell type that drives it.
proc logic_net {name driver_pattern} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match $driver_pattern [[[$driver getInst] getMaster] getName]]} {
    error "net $name is not driven by a $driver_pattern cell"
  }
  return $net
}

proc centre_um {inst} {
  lassign [inst_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# The net's pin nearest to a point, in um.
proc net_distance {net point} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [centre_um [$iterm getInst]] $point])}]
  }
  return $best
}

# Spare groups by name: spare_<column>_<row>[suffix]_<cell>.
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+[a-z]?)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set spare_groups $group $kind $inst
  }
}
puts "eco: [dict size $spare_groups] spare groups"

proc group_centre {group} {
  set x 0.0
  set y 0.0
  set cells [dict values [dict get $::spare_groups $group]]
  foreach inst $cells {
    lassign [centre_um $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc nearest_group {point kinds} {
  set best ""
  set best_distance 1e9
  dict for {group cells} $::spare_groups {
    set complete 1
    foreach kind $kinds {
      if {![dict exists $cells $kind]} {
        set complete 0
      }
    }
    set d [distance [group_centre $group] $point]
    if {$complete && $d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare group with {$kinds}"
  }
  return $best
}

# Checks a net's logic value under case analysis on the given pins.
proc expect_logic {net cases expected} {
  set driver [driver_iterm $net]
  set pin [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  set pins {}
  foreach {name value} $cases {
    set object [get_ports -quiet $name]
    if {[llength $object] == 0} {
      set object [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    set_case_analysis $value $object
    lappend pins $object
  }
  set value [sta::pin_sim_logic_value $pin]
  foreach object $pins {
    unset_case_analysis $object
  }
  if {$value ne $expected} {
    error "net [$net getName] reads $value, not $expected, with {$cases}"
  }
}

# LOGIC NETS THAT THE NETLIST CARRIES
# Flush writer, update stage: the stage-b valid and descriptor flags and the batch count's all-ones
# condition, the term that holds the batch count at 32,767. Synthesis names these nets by number, so each
# is held to its driver and to its logic values before it is used. With the bypass off and the low half
# selected, the all-ones net follows bits 14:0 of the registered read word.
set valid_n [pin_net {u_flush_writer.b_valid$_DFF_P_} QN]
set descriptor_n [pin_net {u_flush_writer.b_descriptor$_DFF_P_} QN]
set batch_full [logic_net _020740_ AND4x*]
set low_half {u_flush_writer.b_newer$_DFF_P_/QN 1 u_flush_writer.b_older$_DFF_P_/QN 1 u_flush_writer.b_half$_DFF_P_/QN 1}
set full_count $low_half
for {set bit 0} {$bit < 15} {incr bit} {
  lappend full_count "u_flush_writer.b_replay\[$bit\]\$_DFF_P_/QN" 0
}
expect_logic $batch_full $full_count 1
expect_logic $batch_full [concat $low_half {u_flush_writer.b_replay[14]$_DFF_P_/QN 1}] 0

# Config registers: the STATUS write (inverted), the write data's bit 7 (inverted), a CONTROL write of
# START_PASS while idle and write data bit 0, the port's write flag, the STATUS address (inverted) and the
# read data register's bit 7 with its input. The start pulse register's own input is not used, since it
# also takes the domain reset, which arrives late in the config registers.
set status_write_n [logic_net _021273_ OR3x*]
set write_data_7_n [pin_net {u_cfg_port.request_wdata[7]$_DFF_P_} QN]
set start_write [logic_net _027316_ AND3x*]
set write_data_0 [logic_net _020980_ INVx*]
expect_logic $write_data_0 {u_cfg_port.request_wdata[0]$_DFF_P_/QN 0} 1
set request_write [logic_net _020981_ INVx*]
set status_address_n [logic_net _021272_ NAND2x*]
set read_register [find_inst {u_config_regs.response_rdata[7]$_DFF_P_}]
set read_bit_7 [[$read_register findITerm D] getNet]
expect_logic $request_write {u_cfg_port.request_write$_DFF_P_/QN 0} 1
expect_logic $request_write {u_cfg_port.request_write$_DFF_P_/QN 1} 0
expect_logic $status_address_n {u_cfg_port.request_addr[0]$_DFF_P_/QN 0 u_cfg_port.request_addr[1]$_DFF_P_/QN 1
  u_cfg_port.request_addr[2]$_DFF_P_/QN 1 u_cfg_port.request_addr[3]$_DFF_P_/QN 1
  u_cfg_port.request_addr[4]$_DFF_P_/QN 1 u_cfg_port.request_addr[5]$_DFF_P_/QN 1} 0
expect_logic $status_address_n {u_cfg_port.request_addr[0]$_DFF_P_/QN 1} 1
expect_logic $status_write_n {u_cfg_port.request_write$_DFF_P_/QN 1} 1

# SPARE GROUPS
# The flag's group is the one with a clock gate nearest the all-ones condition, the read group the one
# nearest the read register.
set flag_group [nearest_group [centre_um [[driver_iterm $batch_full] getInst]] {icg flop nand0 nand1 nor0 nor1 inv0 inv1 ao22 buf xor2}]
set read_group [nearest_group [centre_um $read_register] {nor0 nor1 aoi22 ao22 buf}]
puts "eco: flag group $flag_group at [group_centre $flag_group], read group $read_group at [group_centre $read_group]"
proc spare {group kind} {
  return [dict get $::spare_groups $group $kind]
}
set flag_point [centre_um [spare $flag_group flop]]

# Domain reset, its complement and the complement of scan_en beside the flag's group, recognised by the
# timer's logic values. The functional constraints hold test_mode and scan_en at 0, so the reset counter's
# holding flag is the domain reset.
proc driver_pin {net} {
  set driver [driver_iterm $net]
  return [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
}

proc logic_values {nets} {
  set values {}
  foreach net $nets {
    dict set values $net [sta::pin_sim_logic_value [driver_pin $net]]
  }
  return $values
}

set nearby {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_distance $net $flag_point] > 25} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
    lappend nearby $net
  }
}
set holding [get_pins {u_reset_hold.holding$_SDFF_PP1_/QN}]
set_case_analysis 0 $holding
set in_reset [logic_values $nearby]
set_case_analysis 1 $holding
set out_of_reset [logic_values $nearby]
unset_case_analysis $holding
set_case_analysis 1 [get_ports scan_en]
set in_shift [logic_values $nearby]
set_case_analysis 0 [get_ports scan_en]
set out_of_shift [logic_values $nearby]

set reset_nets {}
set reset_n_nets {}
set scan_en_n_nets {}
foreach net $nearby {
  set pair "[dict get $in_reset $net][dict get $out_of_reset $net]"
  if {$pair eq "10"} {
    lappend reset_nets $net
  } elseif {$pair eq "01"} {
    lappend reset_n_nets $net
  }
  if {"[dict get $in_shift $net][dict get $out_of_shift $net]" eq "01"} {
    lappend scan_en_n_nets $net
  }
}
proc nearest_net {nets point what} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set d [net_distance $net $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no $what net found"
  }
  puts [format "eco: %s %s, %.1f um from the flag" $what [$best getName] $best_distance]
  return $best
}
set reset [nearest_net $reset_nets $flag_point "domain reset"]
set reset_n [nearest_net $reset_n_nets $flag_point "inverted domain reset"]
set scan_en_n [nearest_net $scan_en_n_nets $flag_point "inverted scan enable"]

# CLOCK, SHIFT ENABLE AND SCAN ENABLE
# The flag's clock gate hangs on the ungated gclk tree net nearest to it that feeds clock gates, among
# those whose gates clock their registers directly, as this one will. A net whose gates drive gated
# subtrees is balanced for them and reaches the flop about 60 ps early, past the 80 ps skew limit. The
# gate's test enable joins the nearest leaf of group 3's shift enable, and the flop's scan enable the
# nearest leaf of the scan enable tree.
set gate_point [centre_um [spare $flag_group icg]]
set tree_root [clock_root [pin_net {u_flush_writer.u_cg_b.u_icg} CLK]]
set shift_groups [shift_enable_nets]
set tree_nets {}
set shift_nets {}
set scan_en_nets {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  set master [$inst getMaster]
  if {[is_clock_gate $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set direct 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_flop [[$iterm getInst] getMaster]]} {
        set direct 0
      }
    }
    if {$direct && $clock ne "NULL" && [clock_gate_of $clock] eq "" && [clock_root $clock] eq $tree_root} {
      dict set tree_nets $clock 1
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
      set root [repeater_root $enable]
      if {[dict exists $shift_groups $root] && [dict get $shift_groups $root] == 3} {
        dict set shift_nets $enable 1
      }
    }
  } elseif {[regexp {^SDFH} [$master getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && [string match scan_en_tree_0_* [$enable getName]]} {
      dict set scan_en_nets $enable 1
    }
  }
}
set tree_net [nearest_net [dict keys $tree_nets] $gate_point "gclk tree net"]
set shift_net [nearest_net [dict keys $shift_nets] $gate_point "group 3 shift enable"]
set scan_en_net [nearest_net [dict keys $scan_en_nets] $flag_point "scan enable leaf"]

# SCAN CHAIN
# The flop joins group 3, the one group with 4,316 flops against 4,317, so that every group holds 4,317
# after it. Group 3's four chains hold 1,079 flops each, so none is longer than the others. Its clock comes
# straight from a clock gate on a leaf, ahead of flops that sit below a gated subtree, so the flop after it
# in the chain must be one that its clock gate drives directly, or hold on that link fails (-19.6 ps at FF
# behind a two-buffer subtree in the first trial). Among those places it goes where it adds the least wire.
set chain_file $pd_dir/scan_chains.txt
set handle [open $chain_file]
set header {}
set chains {}
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  if {[string match #* $line]} {
    lappend header $line
    continue
  }
  lassign $line chain group position name
  dict lappend chains $chain [list $group $name]
}
close $handle
set group_sizes {}
dict for {chain flops} $chains {
  dict incr group_sizes [lindex $flops 0 0] [llength $flops]
}
puts "eco: scan flops by group before the change: $group_sizes"
set best_cost 1e9
dict for {chain flops} $chains {
  if {[lindex $flops 0 0] != 3} {
    continue
  }
  for {set k 0} {$k < [llength $flops] - 1} {incr k} {
    set following [find_inst [lindex $flops [expr {$k + 1}] 1]]
    set clock_driver [driver_iterm [[$following findITerm CLK] getNet]]
    if {![is_clock_gate [[$clock_driver getInst] getMaster]]} {
      continue
    }
    set a [centre_um [find_inst [lindex $flops $k 1]]]
    set b [centre_um $following]
    set cost [expr {[distance $a $flag_point] + [distance $flag_point $b] - [distance $a $b]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set stitch [list $chain $k]
    }
  }
}
lassign $stitch stitch_chain stitch_index
set chain_flops [dict get $chains $stitch_chain]
set previous_flop [find_inst [lindex $chain_flops $stitch_index 1]]
set next_flop [find_inst [lindex $chain_flops [expr {$stitch_index + 1}] 1]]
puts [format "eco: the flag joins chain %d after position %d, between %s and %s (%.1f um more wire)" \
  $stitch_chain $stitch_index [$previous_flop getName] [$next_flop getName] $best_cost]
set previous_output [[$previous_flop findITerm QN] getNet]

# CONNECTIONS
# Each used spare input leaves its group's tie net for a logic net, and each output gets a net of its own.
# The spares and their tie nets are kept from the repairs by dont_touch, which is lifted around the edits
# and set again after them.
set used {}
set untouched_nets {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}
proc lift_dont_touch {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::untouched_nets $net
  }
}
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lift_dont_touch $old
  lift_dont_touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc use_spare {group kind pins} {
  set inst [spare $group $kind]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  dict set ::used [$inst getName] [list $inst $pins]
  foreach {pin net} $pins {
    wire_pin $inst $pin $net
  }
  return $inst
}

set update_n [new_net saturation_update_n]
set set_term [new_net saturation_set]
set set_term_n [new_net saturation_set_n]
set next_state [new_net saturation_next]
set clear_or_reset [new_net saturation_clear_or_reset]
set enable [new_net saturation_enable]
set gated_clock [new_net saturation_clock]
set flag_n [new_net saturated_n]
set scan_link [new_net saturation_scan_link]
set flag [new_net saturated]
set flag_far [new_net saturated_repeated]
set write_clear [new_net saturation_write_clear]
set clear_n [new_net saturation_clear_n]
set clear_far [new_net saturation_clear_repeated]
set status_read [new_net status_read]
set status_bit_7 [new_net status_bit_7]

# Set term: b_valid and not b_descriptor and the batch count at 32,767.
use_spare $flag_group nand0 [list A $descriptor_n B $batch_full Y $update_n]
use_spare $flag_group nor0 [list A $valid_n B $update_n Y $set_term]
use_spare $flag_group inv0 [list A $set_term Y $set_term_n]

# Next state and clock gate enable, as the clock gate wrapper builds them: the gate opens on a set, a
# clear or the domain reset, never in shift, and the flag then takes the set term unless in reset.
use_spare $flag_group nor1 [list A $reset B $set_term_n Y $next_state]
use_spare $flag_group nand1 [list A $clear_far B $reset_n Y $clear_or_reset]
use_spare $flag_group ao22 [list A1 $scan_en_n A2 $set_term B1 $scan_en_n B2 $clear_or_reset Y $enable]
use_spare $flag_group icg [list CLK $tree_net ENA $enable SE $shift_net GCLK $gated_clock]

# Flag register, stitched into its chain.
use_spare $flag_group flop [list CLK $gated_clock D $next_state SE $scan_en_net SI $previous_output QN $flag_n]

# The next flop's clock comes through a larger gate about 20 ps after the flag's, and the link missed hold
# by 1.2 ps at FF without delay. The group's XOR2, its other input on the group's tie low, passes the flag
# on as a buffer.
use_spare $flag_group xor2 [list A $flag_n Y $scan_link]
wire_pin $next_flop SI $scan_link
use_spare $flag_group inv1 [list A $flag_n Y $flag]
use_spare $flag_group buf [list A $flag Y $flag_far]

# Clear terms at the config registers: an accepted START_PASS, or a STATUS write with bit 7 set.
use_spare $read_group nor0 [list A $status_write_n B $write_data_7_n Y $write_clear]
use_spare $read_group aoi22 [list A1 $start_write A2 $write_data_0 B1 $write_clear Y $clear_n]
use_spare $read_group buf [list A $clear_n Y $clear_far]

# Read data bit 7: the flag on a STATUS read, or what the other registers give.
use_spare $read_group nor1 [list A $request_write B $status_address_n Y $status_read]
use_spare $read_group ao22 [list A1 $flag_far A2 $status_read B1 $read_bit_7 Y $status_bit_7]
wire_pin $read_register D $status_bit_7

foreach net [lsort -unique $untouched_nets] {
  $net setDoNotTouch 1
}
dict for {name entry} $used {
  lassign $entry inst pins
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [dict size $used] spares used: [lsort [dict keys $used]]"

# Every input of a used spare is on a logic net or its own group's tie net.
dict for {name entry} $used {
  lassign $entry inst pins
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "$name/[$mterm getName] is open"
    }
  }
}

# WIRES OF TOUCHED NETS
set after [net_pins]
set touched {}
dict for {name ends} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets rerouted: [lsort $touched]"
set handle [open $pd_dir/rerouted_nets.txt w]
puts $handle "# nets whose pins the saturation flag changed, rerouted"
puts $handle [join [lsort $touched] "\n"]
close $handle
route_globally saturation -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/saturation_detailed_route_drc.rpt \
  -verbose 1

check_placement
set open_count [check_wiring]
set violation_count [count_router_violations saturation]
set antenna_count [check_antennas]
puts "eco: $violation_count router violations, $open_count wiring faults, $antenna_count antenna violations"
write_db $pd_dir/7_eco.odb
write_def $pd_dir/7_eco.def

# CHAIN FILE AND USED SPARES
set chain_flops [linsert $chain_flops [expr {$stitch_index + 1}] [list 3 [[spare $flag_group flop] getName]]]
dict set chains $stitch_chain $chain_flops
set handle [open $chain_file w]
puts $handle [join $header "\n"]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry group name
    puts $handle "$chain $group $position $name"
    incr position
  }
}
close $handle
set handle [open $pd_dir/used_spares.txt w]
puts $handle "# spare cells that the saturation flag uses"
foreach name [lsort [dict keys $used]] {
  puts $handle $name
}
close $handle

# CELL COUNTS AGAINST RELEASE 2.1
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: against release 2.1, $added cells added, $removed removed, $resized resized, $moved moved"
if {$added + $removed + $resized + $moved > 0} {
  error "the change must leave every cell as it was"
}
