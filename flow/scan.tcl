set scan_chain_count 16
set scan_group_count 4
set scan_en_fanout 24
set scan_en_delay_stages 4

# NETLIST WALKING
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICGx} [$master getName]]
}

# Spare cells stay out of the chains and the enable trees while they are tied.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The clock gate that drives a register clock net, through repeaters, or "".
proc clock_gate_of {net} {
  while {$net ne "" && $net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      return $inst
    }
    if {![is_repeater $master]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

# The net at the top of a clock path, above gates and repeaters.
proc clock_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [input_net $inst]
    } else {
      return $net
    }
  }
}

proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items {x y payload} in a serpentine over vertical columns.
proc serpentine {items column_width} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The net at the start of a run of repeaters.
proc repeater_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  return $net
}

# Synthesis renames the shift enables, so each net that drives clock gate test
# enables is matched to its group by the timer's logic values: with scan_en at 1
# and the two-bit phase count held at g, only group g's enable is 1. Test enables
# tied low (the macro gates) are left out, and so are those on scan_en itself, of
# the gates that clock only gates and stay open in shift. Returns a dict of net
# and group.
proc shift_enable_nets {} {
  set block [ord::get_db_block]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set nets {}
  set phase_outputs {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      continue
    }
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set root [repeater_root $net]
      if {$root eq $scan_en_net} {
        continue
      }
      set driver [driver_iterm $root]
      if {$driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        dict set nets $root 1
      }
    } elseif {[is_flop [$inst getMaster]]
              && [regexp {shift_phase\.phase\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      set pattern [string map {[ \\[ ] \\]} [$inst getName]]
      dict set phase_outputs $bit [get_pins $pattern/QN]
    }
  }
  if {[lsort [dict keys $phase_outputs]] ne {0 1}} {
    error "expected the two flops of the shift-phase count, found bits {[dict keys $phase_outputs]}"
  }

  set groups {}
  set scan_en [get_ports scan_en]
  for {set g 0} {$g < 4} {incr g} {
    set_case_analysis 1 $scan_en
    dict for {bit pin} $phase_outputs {
      # QN holds the complement of the count bit
      set_case_analysis [expr {(($g >> $bit) & 1) ? 0 : 1}] $pin
    }
    foreach net [dict keys $nets] {
      set driver [driver_iterm $net]
      set pin [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        dict lappend groups $net $g
      }
    }
  }
  dict for {bit pin} $phase_outputs {
    unset_case_analysis $pin
  }
  set_case_analysis 0 $scan_en

  set result {}
  foreach net [dict keys $nets] {
    set found [expr {[dict exists $groups $net] ? [dict get $groups $net] : {}}]
    if {[llength $found] != 1} {
      error "clock gate test enable [$net getName] is 1 for phase counts {$found}, not one"
    }
    dict set result $net [lindex $found 0]
  }
  return $result
}

# SWAP TO SCAN FLOPS
# Registers behind a clock gate become SDFH of the same drive. Registers on
# an ungated clock (synchronizers, reset synchronizers and the shift-phase
# count) are left out, since they would shift on every tclk edge. So is any
# register whose D comes straight from a register of another clock, as a
# synchronizer's first stage does, so that no chain ends on one.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set ungated 0
  set first_stages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[clock_gate_of $clock_net] eq ""} {
      incr ungated
      continue
    }
    set data_net [[$inst findITerm D] getNet]
    set source [driver_iterm $data_net]
    if {$source ne "" && [is_flop [[$source getInst] getMaster]]} {
      set source_clock [[[$source getInst] findITerm CLK] getNet]
      if {[clock_root $source_clock] ne [clock_root $clock_net]} {
        lappend first_stages [$inst getName]
        continue
      }
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
    incr swapped
  }
  puts "Scan: $swapped registers swapped to scan flops, $ungated on ungated clocks left"
  if {$first_stages ne {}} {
    puts "Scan: [llength $first_stages] synchronizer first stages left: [lrange $first_stages 0 9]"
  }
}

# SHIFT GROUPS, CHAINS AND SCAN ENABLE
proc stitch_scan_chains {chain_file} {
  global scan_chain_count scan_group_count scan_en_fanout scan_en_delay_stages
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx]}]
  set core_height [expr {[$core dy]}]

  # Scan flops by clock gate
  set gates {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
      error "scan flop [$inst getName] is not behind a clock gate"
    }
    dict lappend gates [$gate getName] $inst
    incr flop_count
  }
  if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops"
  }

  # Shift enable nets of the shift-phase unit
  for {set g 0} {$g < $scan_group_count} {incr g} {
    set shift_net($g) ""
  }
  dict for {net g} [shift_enable_nets] {
    if {$shift_net($g) eq ""} {
      set shift_net($g) $net
    }
  }
  for {set g 0} {$g < $scan_group_count} {incr g} {
    if {$shift_net($g) eq ""} {
      error "no shift enable net for group $g"
    }
  }

  # Clock gates go to groups largest first, each to the group that has the
  # fewest flops so far in the ninths of the core where its own flops lie, and
  # among equals to the group with the fewest flops overall. So every group
  # is spread over the die, the front end's large gates included.
  set core_height [expr {[$core dy]}]
  set weights {}
  dict for {gate flops} $gates {
    set tiles {}
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      set column [expr {min(2, int(3 * ($x - [$core xMin]) / $core_width))}]
      set row [expr {min(2, int(3 * ($y - [$core yMin]) / $core_height))}]
      dict incr tiles "$column,$row"
    }
    set tiles_of($gate) $tiles
    lappend weights [list $gate [llength $flops]]
  }
  for {set g 0} {$g < $scan_group_count} {incr g} {
    set load($g) 0
  }
  foreach entry [lsort -integer -decreasing -index 1 $weights] {
    set gate [lindex $entry 0]
    set best ""
    foreach g [lsort -integer [array names load]] {
      set crowding 0
      dict for {tile count} $tiles_of($gate) {
        if {[info exists tile_load($g,$tile)]} {
          incr crowding [expr {$count * $tile_load($g,$tile)}]
        }
      }
      if {$best eq "" || $crowding < $best_crowding \
          || ($crowding == $best_crowding && $load($g) < $load($best))} {
        set best $g
        set best_crowding $crowding
      }
    }
    set group_of($gate) $best
    incr load($best) [lindex $entry 1]
    dict for {tile count} $tiles_of($gate) {
      incr tile_load($best,$tile) $count
    }
  }

  # Even the groups out by moving or swapping single gates between the
  # fullest and the emptiest group, until they differ by one flop at most.
  for {set round 0} {$round < 2000} {incr round} {
    set full 0
    set empty 0
    for {set g 1} {$g < $scan_group_count} {incr g} {
      if {$load($g) > $load($full)} {set full $g}
      if {$load($g) < $load($empty)} {set empty $g}
    }
    set gap [expr {$load($full) - $load($empty)}]
    if {$gap <= 1} {
      break
    }
    set best_change 0
    set best_move {}
    foreach {gate flops} $gates {
      if {$group_of($gate) != $full} {
        continue
      }
      set weight [llength $flops]
      if {$weight < $gap && abs($gap - 2 * $weight) < abs($gap - 2 * $best_change)} {
        set best_change $weight
        set best_move [list $gate]
      }
    }
    if {abs($gap - 2 * $best_change) > 1} {
      set empty_gates {}
      foreach {gate flops} $gates {
        if {$group_of($gate) == $empty} {
          dict lappend empty_gates [llength $flops] $gate
        }
      }
      foreach {gate flops} $gates {
        if {$group_of($gate) != $full} {
          continue
        }
        set weight [llength $flops]
        dict for {other_weight others} $empty_gates {
          set change [expr {$weight - $other_weight}]
          if {$change > 0 && $change < $gap \
              && abs($gap - 2 * $change) < abs($gap - 2 * $best_change)} {
            set best_change $change
            set best_move [list $gate [lindex $others 0]]
          }
        }
      }
    }
    if {$best_move eq {}} {
      break
    }
    set moved [lindex $best_move 0]
    set group_of($moved) $empty
    set weight [llength [dict get $gates $moved]]
    incr load($full) -$weight
    incr load($empty) $weight
    if {[llength $best_move] == 2} {
      set back [lindex $best_move 1]
      set group_of($back) $full
      set weight [llength [dict get $gates $back]]
      incr load($empty) -$weight
      incr load($full) $weight
    }
  }

  set summary {}
  for {set g 0} {$g < $scan_group_count} {incr g} {
    lappend summary [format "%d (%.2f%%)" $load($g) [expr {100.0 * $load($g) / $flop_count}]]
  }
  puts "Scan: $flop_count flops behind [dict size $gates] clock gates, groups [join $summary {, }]"

  foreach {gate flops} $gates {
    set se [[$block findInst $gate] findITerm SE]
    $se disconnect
    $se connect $shift_net($group_of($gate))
  }

  # Chains: each group's clock gates in a serpentine over the die, each gate's
  # flops in a serpentine among themselves, cut into four chains whose lengths
  # differ by one flop at most. A link between flops of two gates carries the
  # skew between their branches, and ordered by flop alone such links took most
  # of the scan hold buffers.
  set test_mode [[$block findBTerm test_mode] getNet]
  set first_flop [lindex [dict values $gates] 0 0]
  regexp {_ASAP7_75t_(\w+)$} [[$first_flop getMaster] getName] -> flavour
  set and_master [$db findMaster AND2x2_ASAP7_75t_$flavour]
  set chains_per_group [expr {$scan_chain_count / $scan_group_count}]
  set listing [open $chain_file w]
  puts $listing "# chain group position instance"
  puts $listing "# Scan data enters at SI and leaves at QN, so each flop inverts the data;"
  puts $listing "# scan_out\[chain\] is the last QN and test_mode."
  for {set g 0} {$g < $scan_group_count} {incr g} {
    set column [expr {$core_width / 16.0}]
    set gate_items {}
    foreach {gate flops} $gates {
      if {$group_of($gate) != $g} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        lassign [inst_centre $flop] x y
        set sum_x [expr {$sum_x + $x - [$core xMin]}]
        set sum_y [expr {$sum_y + $y - [$core yMin]}]
      }
      lappend gate_items [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $gate]
    }
    set ordered {}
    foreach gate_item [serpentine $gate_items $column] {
      set items {}
      foreach flop [dict get $gates [lindex $gate_item 2]] {
        lassign [inst_centre $flop] x y
        lappend items [list [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}] $flop]
      }
      lappend ordered {*}[serpentine $items $column]
    }
    set total [llength $ordered]
    set start 0
    for {set c 0} {$c < $chains_per_group} {incr c} {
      set chain [expr {$g * $chains_per_group + $c}]
      set length [expr {$total / $chains_per_group + ($c < $total % $chains_per_group ? 1 : 0)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
      }
      set position 0
      foreach item $members {
        set flop [lindex $item 2]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
          $output connect $previous
        }
        puts $listing "$chain $g $position [string map {\\ {}} [$flop getName]]"
        incr position
      }

      # The RTL ties scan_out low. Its tie and buffers give way to an AND
      # with test_mode, so the output stays constant in function.
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set out_net [$scan_out getNet]
      set old_driver [driver_iterm $out_net]
      if {$old_driver ne ""} {
        $old_driver disconnect
        remove_dangling [$old_driver getInst]
      }
      set gate_inst [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
      [$gate_inst findITerm A] connect $previous
      [$gate_inst findITerm B] connect $test_mode
      [$gate_inst findITerm Y] connect $out_net
      set pin_box [$scan_out getBBox]
      $gate_inst setLocation [$pin_box xMin] [expr {[$core yMin] + $dbu}]
      $gate_inst setPlacementStatus PLACED
      puts "Scan: chain $chain in group $g, $length flops"
    }
  }
  close $listing

  # Scan enable trees
  # Placement repairs would rebuild the trees into long chains of buffers, since scan_en is constant in
  # function, so their cells and nets are kept. Synthesis' repeaters on scan_en give way to two trees,
  # one for the loads that take scan_en, the scan flops' SE pins among them, and one behind an inverter
  # for the loads that take its complement.
  set scan_en [[$block findBTerm scan_en] getNet]
  set true_loads {}
  foreach {gate flops} $gates {
    foreach flop $flops {
      lappend true_loads [$flop findITerm SE]
    }
  }
  set inverted_loads {}
  set repeaters {}
  set pending [list [list $scan_en 0]]
  while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend repeaters $inst
        set odd [regexp {INV} [[$inst getMaster] getName]]
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ $odd}]]
        }
      } elseif {$inverted} {
        lappend inverted_loads $iterm
      } else {
        lappend true_loads $iterm
      }
    }
  }
  foreach iterm [concat $true_loads $inverted_loads] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach inst $repeaters {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "Scan: [llength $repeaters] repeaters of synthesis removed from scan_en, [llength $true_loads] loads\
    take it and [llength $inverted_loads] its complement"

  # The tester may change scan_en as early as the tclk edge at the pin, and its loads are clocked about
  # 200 ps after that edge at FF, so the trees hang on a chain of delay cells at the pin, ended by a strong
  # buffer for the long wires to the trees' tops. The setup budget of 1.4 ns leaves room for it.
  set pin_box [[$block findBTerm scan_en] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set kept {}
  set root $scan_en
  for {set stage 0} {$stage <= $scan_en_delay_stages} {incr stage} {
    set cell_name [expr {$stage < $scan_en_delay_stages ? "HB4xp67" : "BUFx12f"}]
    set cell [odb::dbInst_create $block [$db findMaster ${cell_name}_ASAP7_75t_$flavour] "scan_en_delay_$stage"]
    set net [odb::dbNet_create $block "scan_en_delayed_$stage"]
    [$cell findITerm A] connect $root
    [$cell findITerm Y] connect $net
    $cell setLocation $pin_x [expr {[$core yMin] + $stage * $dbu}]
    $cell setPlacementStatus PLACED
    lappend kept $cell $net
    set root $net
  }
  set inverter [odb::dbInst_create $block [$db findMaster INVx8_ASAP7_75t_$flavour] "scan_en_inverter"]
  set inverted_root [odb::dbNet_create $block "scan_en_inverted"]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted_root
  $inverter setLocation $pin_x [expr {[$core yMin] + ($scan_en_delay_stages + 1) * $dbu}]
  $inverter setPlacementStatus PLACED
  lappend kept $inverter $inverted_root

  foreach {loads tree_root prefix} [list $true_loads $root scan_en $inverted_loads $inverted_root scan_en_inverted] {
    set level 0
    while {[llength $loads] > $scan_en_fanout} {
      set items {}
      foreach iterm $loads {
        lassign [inst_centre [$iterm getInst]] x y
        lappend items [list [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}] $iterm]
      }
      set ordered [serpentine $items [expr {$core_width / sqrt([llength $loads] / $scan_en_fanout)}]]
      # A top-level BUFx4 drove up to 24 buffers across the die with 0.39 ns of slew against 0.32, so the
      # top level takes the x12 drive.
      set count [expr {([llength $ordered] + $scan_en_fanout - 1) / $scan_en_fanout}]
      set drive [expr {$count <= $scan_en_fanout ? "BUFx12f" : "BUFx4"}]
      set buffer_master [$db findMaster ${drive}_ASAP7_75t_$flavour]
      set next {}
      set index 0
      for {set start 0} {$start < [llength $ordered]} {incr start $scan_en_fanout} {
        set cluster [lrange $ordered $start [expr {$start + $scan_en_fanout - 1}]]
        set buffer [odb::dbInst_create $block $buffer_master "${prefix}_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "${prefix}_tree_${level}_$index"]
        lappend kept $buffer $net
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $cluster {
          [lindex $item 2] connect $net
          set sum_x [expr {$sum_x + [lindex $item 0]}]
          set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set count [llength $cluster]
        $buffer setLocation [expr {[$core xMin] + $sum_x / $count}] [expr {[$core yMin] + $sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr index
      }
      puts "Scan: $prefix tree level $level, $index buffers"
      set loads $next
      incr level
    }
    foreach iterm $loads {
      $iterm connect $tree_root
    }
  }
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Removes a cell whose outputs drive nothing, then its drivers if they are
# left driving nothing too.
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_iterm $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_dangling [$driver getInst]
    }
  }
}
