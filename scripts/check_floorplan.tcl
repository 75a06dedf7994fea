source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# The placed layout against the floorplan and scan rules of the specification and against the flow's
# own settings. Each miss is listed on its own line ahead of the verdict.
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "  miss: $message"
}
proc pass {message} {
  puts "  ok: $message"
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
               [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
proc pins_west {inst} {
  return [expr {[$inst getOrient] in {R0 MX}}]
}

run_check floorplan {
  set layout [file normalize [env_or CHECK_DB $root_dir/build/pd/4_placed.odb]]
  set chain_file [file normalize [env_or CHECK_CHAINS [file dirname $layout]/scan_chains.txt]]
  foreach file [list $layout $chain_file] {
    if {![file readable $file]} {
      error "$file not found"
    }
  }

  # LAYOUT
  # A database, or a DEF with the kit's LEFs.
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set def_text ""
  if {[file extension $layout] eq ".def"} {
    set handle [open $layout]
    set def_text [read $handle]
    close $handle
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      if {[regexp "_ASAP7_75t_${flavour} " $def_text]} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
      }
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    read_def $layout
  } else {
    read_db $layout
  }

  set block [ord::get_db_block]
  set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_y0 [expr {[$core yMin] / $dbu}]
  set core_x1 [expr {[$core xMax] / $dbu}]
  set core_y1 [expr {[$core yMax] / $dbu}]
  set core_width [expr {$core_x1 - $core_x0}]
  set tolerance 0.002

  # OUTLINE AND UTILIZATION
  # The specification's outline is 1.4:1 at 53% utilization of the routed
  # design; a placed design must stay under that share. Fill and decaps
  # are left out, so that a final layout is held to the routed figure.
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 1.4) > 0.01} {
    fail [format "die is %.3f:1, not 1.4:1" $aspect]
  } else {
    pass [format "die %.3f x %.3f um, %.3f:1" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
  }
  set used 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  if {$routed} {
    if {abs($utilization - 53.0) > 1.0} {
      fail [format "utilization %.1f%% of the routed core, not 53%% within 1" $utilization]
    } else {
      pass [format "utilization %.1f%% of the routed core, 53%% within 1" $utilization]
    }
  } elseif {$utilization > 53.0} {
    fail [format "utilization %.1f%% over 53%%" $utilization]
  } else {
    pass [format "utilization %.1f%% of the core, at most 53%%" $utilization]
  }

  # MACROS
  foreach inst $macros {
    if {[regexp {u_(bank|replay)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
      set macro($kind,$index) $inst
    } else {
      fail "macro [$inst getName] is neither a batch nor a replay macro"
    }
  }
  set macro_ok 1
  foreach key {bank,0 bank,1 bank,2 bank,3 bank,4 bank,5 bank,6 bank,7 replay,0 replay,1 replay,2 replay,3} {
    if {![info exists macro($key)]} {
      fail "no macro for $key"
      set macro_ok 0
    }
  }
  set count_before [llength $failures]
  if {$macro_ok} {
    set third [expr {$core_width / 3.0}]
    foreach {kind index} {bank 0 bank 1 bank 2 bank 3 bank 4 bank 5 bank 6 bank 7 replay 0 replay 1 replay 2 replay 3} {
      set inst $macro($kind,$index)
      lassign [box_um $inst] x0 y0 x1 y1
      set north [expr {($kind eq "bank" && $index < 4) || ($kind eq "replay" && $index < 2)}]
      if {$north && abs($y1 - $core_y1) > $tolerance} {
        fail "$kind $index is not flush with the north core edge"
      }
      if {!$north && abs($y0 - $core_y0) > $tolerance} {
        fail "$kind $index is not flush with the south core edge"
      }
      # Read data pins lie next to the central band in both rows.
      if {$north && [$inst getOrient] ni {R0 MY}} {
        fail "$kind $index in the north row is [$inst getOrient], not upright"
      }
      if {!$north && [$inst getOrient] ni {MX R180}} {
        fail "$kind $index in the south row is [$inst getOrient], not mirrored"
      }
      if {$kind eq "bank" && ($x0 < $core_x0 + $third - $tolerance || $x1 > $core_x0 + 2 * $third + $tolerance)} {
        fail "bank $index lies outside the middle third"
      }
      if {$kind eq "replay" && $x0 < $core_x0 + 2 * $third - $tolerance} {
        fail "replay $index lies outside the east third"
      }
      set pin [$inst findITerm "rdata_out\[0\]"]
      set pin_box [$pin getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set off_track [expr {fmod($pin_y - 0.012 + 1e-6, 0.048)}]
      if {$off_track > 2e-6} {
        fail "$kind $index pins are off the M4 tracks"
      }
    }
    foreach {west east} {0 1 2 3 4 5 6 7} {
      lassign [box_um $macro(bank,$west)] - - west_x1
      lassign [box_um $macro(bank,$east)] east_x0
      if {![pins_west $macro(bank,$west)] || [pins_west $macro(bank,$east)] || abs($west_x1 - $east_x0) > $tolerance} {
        fail "banks $west and $east are not a back-to-back pair with pins out"
      }
    }
    foreach {west east} {0 1 2 3} {
      lassign [box_um $macro(replay,$west)] - - west_x1
      lassign [box_um $macro(replay,$east)] east_x0
      if {[pins_west $macro(replay,$west)] || ![pins_west $macro(replay,$east)] || $west_x1 >= $east_x0} {
        fail "replay $west and $east do not face each other across their channel"
      }
    }
    lassign [box_um $macro(bank,1)] - - gap_x0
    lassign [box_um $macro(bank,2)] gap_x1
    set gclk_box [[lindex [[$block findBTerm gclk] getBPins] 0] getBBox]
    set gclk_x [expr {([$gclk_box xMin] + [$gclk_box xMax]) / 2.0 / $dbu}]
    if {$gclk_x <= $gap_x0 || $gclk_x >= $gap_x1} {
      fail "gclk is not over the gap in the north macro row"
    }
    if {[llength $failures] == $count_before} {
      pass "macros placed as the floorplan states"
    }
  }

  # KEEP-OUTS
  # No cell within the halo of a macro (4.32 um at its sides, 1.08 um above and below), and a soft
  # blockage along each pin edge.
  set halo_x 4.32
  set halo_y 1.08
  set count_before [llength $failures]
  set halo_boxes {}
  foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend halo_boxes [list [$inst getName] [expr {$x0 - $halo_x + $tolerance}] [expr {$y0 - $halo_y + $tolerance}] \
      [expr {$x1 + $halo_x - $tolerance}] [expr {$y1 + $halo_y - $tolerance}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um $inst] x0 y0 x1 y1
    foreach halo_box $halo_boxes {
      lassign $halo_box name hx0 hy0 hx1 hy1
      if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
        if {$intruders < 5} {
          fail "[$inst getName] lies in the halo of $name"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in macro halos in all"
  }
  foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    set edge [expr {[pins_west $inst] ? $x0 : $x1}]
    set covered 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      set bx0 [expr {[$box xMin] / $dbu}]
      set bx1 [expr {[$box xMax] / $dbu}]
      set by0 [expr {[$box yMin] / $dbu}]
      set by1 [expr {[$box yMax] / $dbu}]
      set near [expr {[pins_west $inst] ? abs($edge - $halo_x - $bx1) : abs($bx0 - $edge - $halo_x)}]
      if {$near < $tolerance && $by0 <= $y0 + $tolerance && $by1 >= $y1 - $tolerance} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no soft blockage along the pin edge of [$inst getName]"
    }
  }
  if {[llength $failures] == $count_before} {
    pass "halos clear and pin edges covered by soft blockages"
  }

  # PIN SIDES AND LAYERS
  set count_before [llength $failures]
  set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    switch -regexp -- $name {
      {^tri_} {set side west}
      {^l2_} {set side east}
      {^(gclk|rst_n)$} {set side north}
      {^(cfg_|scan_|test_mode$|tclk$)} {set side south}
      default {set side none}
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "port $name has no pin"
      continue
    }
    foreach bpin $bpins {
      set box [$bpin getBBox]
      foreach box_shape [$bpin getBoxes] {
        set layer [[$box_shape getTechLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order M7]} {
          fail "port $name is on $layer, above M7"
        }
      }
      set found none
      if {[$box xMin] == [$die xMin]} {set found west}
      if {[$box xMax] == [$die xMax]} {set found east}
      if {[$box yMin] == [$die yMin]} {set found south}
      if {[$box yMax] == [$die yMax]} {set found north}
      if {$found ne $side} {
        fail "port $name is on the $found edge, not $side"
      }
    }
  }
  if {[llength $failures] == $count_before} {
    pass "every port on its edge, on M7 or below"
  }

  # ROUTING LAYERS
  # Signals and clocks route on M7 at most, and M8 and M9 carry only supply.
  set count_before [llength $failures]
  set settings 0
  foreach file [glob -nocomplain $root_dir/flow/*.tcl] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
        incr settings
        foreach {option range} $arguments {
          set top [lindex [split $range -] end]
          if {[lsearch $layer_order $top] > [lsearch $layer_order M7]} {
            fail "[file tail $file] lets $option route up to $top"
          }
        }
      }
    }
    close $handle
  }
  if {$settings == 0} {
    fail "no set_routing_layers in the flow"
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9} && !$supply} {
          fail "special wire of [$net getName] on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  set nets_start [string first "\nNETS " $def_text]
  set nets_end [string first "\nEND NETS" $def_text]
  if {$nets_start >= 0 && [regexp {(ROUTED|NEW) M[89] } [string range $def_text $nets_start $nets_end]]} {
    fail "signal nets routed on M8 or M9"
  }
  foreach net_name {VDD VSS} {
    set layers {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no $net_name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
      if {![dict exists $layers $layer]} {
        fail "$net_name has no $layer straps"
      }
    }
  }
  if {[llength $failures] == $count_before} {
    pass "routing layers M7 and below for signals, M8 and M9 supply only"
  }

  # SCAN CHAINS
  # Repairs may have put repeaters into any scan net, so connections are
  # compared at the nets that the repeaters start from.
  source $root_dir/flow/scan.tcl

  # A metal-only change may pass a scan link through a spare gate for delay, with the gate's other input
  # on a tie cell. Returns the gate's inversion and its signal input's net, or "" for any other cell.
  proc tied_gate {inst} {
    if {![regexp {^(XOR2|XNOR2|NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName] -> kind]} {
      return ""
    }
    set signals {}
    set ties {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      set driver [driver_iterm $net]
      if {$driver ne "" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} {
        lappend ties [expr {$level eq "HI"}]
      } else {
        lappend signals $net
      }
    }
    if {[llength $signals] != 1 || [llength $ties] != 1} {
      return ""
    }
    set high [lindex $ties 0]
    switch $kind {
      XOR2 {set inversion $high}
      XNOR2 {set inversion [expr {!$high}]}
      NAND2 - AND2 {set inversion [expr {$kind eq "NAND2"}]}
      NOR2 - OR2 {set inversion [expr {$kind eq "NOR2"}]}
    }
    # A controlling value on the tie makes a constant, not a repeater.
    if {($kind in {NAND2 AND2} && !$high) || ($kind in {NOR2 OR2} && $high)} {
      return ""
    }
    return [list $inversion [lindex $signals 0]]
  }

  proc upstream {net} {
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[is_repeater [$inst getMaster]]} {
        if {[regexp {INV} [[$inst getMaster] getName]]} {
          incr inversions
        }
        set net [input_net $inst]
        continue
      }
      set tied [tied_gate $inst]
      if {$tied eq ""} {
        break
      }
      incr inversions [lindex $tied 0]
      set net [lindex $tied 1]
    }
    return [list $net [expr {$inversions % 2}]]
  }
  set count_before [llength $failures]
  # The test enables are matched to their groups by the timer's logic values, which need the cells'
  # functions.
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  set group_of_enable [shift_enable_nets]
  set handle [open $chain_file]
  set chains {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\d+) (\S+)$} $line -> chain group position name]} {
      fail "chain list line '$line' unreadable"
      continue
    }
    dict lappend chains $chain [list $group $position $name]
  }
  close $handle

  # Spare flops are tied and stay out of the chains, but for those on a change's list of used spares.
  set used_spares [read_used_spares]
  set scan_flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match spare_* $name] || [dict exists $used_spares $name]} {
      dict set scan_flops $name $inst
    }
  }
  foreach name [dict keys $used_spares] {
    if {[$block findInst $name] eq "NULL"} {
      fail "used spare $name is not in the layout"
    }
  }
  set flop_count [dict size $scan_flops]
  set uses {}
  if {[dict size $chains] != 16} {
    fail "[dict size $chains] chains, not 16"
  }
  set test_mode [[$block findBTerm test_mode] getNet]
  set lengths {}
  for {set g 0} {$g < 4} {incr g} {
    set group_count($g) 0
    set group_items($g) {}
    set tile_group($g) {}
  }
  dict for {chain members} $chains {
    lappend lengths [llength $members]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $chain has no scan ports"
      continue
    }
    # A chain is walked only when every flop that it lists is a scan flop, and the walk stops at the
    # first break. Every listed flop counts in its group either way.
    set expected_position 0
    set broken 0
    foreach member $members {
      lassign $member group position name
      if {$group != $chain / 4 || $position != $expected_position} {
        fail "chain $chain: $name listed as group $group position $position"
      }
      incr expected_position
      if {![dict exists $scan_flops $name]} {
        set note [expr {[string match spare_* $name] ? " (a spare not on the list of used spares)" : ""}]
        fail "chain $chain: $name is not a scan flop of the layout$note"
        set broken 1
        continue
      }
      set inst [dict get $scan_flops $name]
      dict incr uses $name
      incr group_count($group)
      lassign [inst_centre $inst] x y
      lappend group_items($group) [list $x $y]
    }
    if {$broken} {
      continue
    }
    set previous [lindex [upstream [$scan_in getNet]] 0]
    foreach member $members {
      lassign $member group position name
      set inst [dict get $scan_flops $name]
      set scan_source [upstream [[$inst findITerm SI] getNet]]
      if {$scan_source ne [list $previous 0]} {
        set scan_net [lindex $scan_source 0]
        set driver [expr {$scan_net eq "NULL" ? "" : [driver_iterm $scan_net]}]
        set source [expr {$driver eq "" ? "no cell" \
          : [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]}]
        fail "chain $chain breaks before $name, whose scan input comes from $source"
        set broken 1
        break
      }
      # The enable nets are found from the design's own gates, so a used spare gate on any other net
      # belongs to no group.
      set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
      if {$gate eq ""} {
        fail "chain $chain: $name is on an ungated clock"
      } else {
        set enable [[$gate findITerm SE] getNet]
        if {$enable eq "NULL"} {
          fail "chain $chain: $name is clocked by [$gate getName], whose test enable is open"
        } elseif {![dict exists $group_of_enable [repeater_root $enable]]} {
          fail "chain $chain: $name is clocked by [$gate getName], whose test enable [$enable getName] is no shift enable"
        } elseif {[lindex [upstream $enable] 1] || [dict get $group_of_enable [repeater_root $enable]] != $group} {
          fail "chain $chain: $name shifts with [$enable getName], not group $group"
        }
      }
      set source [driver_iterm [[$inst findITerm D] getNet]]
      if {$source ne "" && [is_flop [[$source getInst] getMaster]]} {
        set source_clock [[[$source getInst] findITerm CLK] getNet]
        if {[clock_root $source_clock] ne [clock_root [[$inst findITerm CLK] getNet]]} {
          fail "chain $chain: $name is a synchronizer's first stage"
        }
      }
      set previous [[$inst findITerm QN] getNet]
    }
    if {$broken} {
      continue
    }
    lassign [upstream [$scan_out getNet]] out_net out_inverted
    set gate_driver [driver_iterm $out_net]
    if {$gate_driver eq ""} {
      fail "scan_out\[$chain\] has no driver"
      continue
    }
    set gate_inst [$gate_driver getInst]
    set inputs {}
    foreach iterm [$gate_inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs [upstream [$iterm getNet]]
      }
    }
    set expected [list [list $previous 0] [upstream $test_mode]]
    if {![regexp {^AND2} [[$gate_inst getMaster] getName]] || $out_inverted || [lsort $inputs] ne [lsort $expected]} {
      fail "scan_out\[$chain\] is not the chain's last output gated by test_mode"
    }
  }
  # Used spare flops are named first.
  set unchained 0
  foreach name [lsort -command {apply {{a b} {
    expr {[string match spare_* $b] - [string match spare_* $a]}
  }}} [dict keys $scan_flops]] {
    set count [expr {[dict exists $uses $name] ? [dict get $uses $name] : 0}]
    if {$count != 1} {
      if {$unchained < 5} {
        fail "scan flop $name is in $count chains"
      }
      incr unchained
    }
  }
  if {$unchained > 5} {
    fail "$unchained scan flops in no chain or in several"
  }
  if {$lengths ne {}} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail "chain lengths differ by $spread flops: $lengths"
    }
  }
  for {set g 0} {$g < 4} {incr g} {
    set share [expr {$flop_count ? 100.0 * $group_count($g) / $flop_count : 0.0}]
    if {abs($share - 25.0) > 1.0} {
      fail [format "shift group %d holds %.2f%% of the scan flops" $g $share]
    }
  }

  # Each group is spread over the die: in every ninth of the core that holds
  # a twentieth of the scan flops, each group has between 15% and 35% of them.
  set tile_total {}
  for {set g 0} {$g < 4} {incr g} {
    foreach item $group_items($g) {
      lassign $item x y
      set tile [list [expr {min(2, int(3 * ($x - [$core xMin]) / [$core dx]))}] \
                     [expr {min(2, int(3 * ($y - [$core yMin]) / [$core dy]))}]]
      dict incr tile_total $tile
      dict incr tile_group($g) $tile
    }
  }
  dict for {tile total} $tile_total {
    if {$total < $flop_count / 20} {
      continue
    }
    for {set g 0} {$g < 4} {incr g} {
      set in_tile [expr {[dict exists $tile_group($g) $tile] ? [dict get $tile_group($g) $tile] : 0}]
      set share [expr {100.0 * $in_tile / $total}]
      if {$share < 15.0 || $share > 35.0} {
        fail [format "shift group %d holds %.1f%% of the scan flops in tile %s" $g $share $tile]
      }
    }
  }

  # Scan enable reaches every scan flop through a tree of buffers, or of
  # inverters in pairs.
  set scan_en [[$block findBTerm scan_en] getNet]
  set bad_enable 0
  dict for {name inst} $scan_flops {
    set net [[$inst findITerm SE] getNet]
    set inverters 0
    set depth 0
    while {$net ne "NULL" && $net ne $scan_en && $depth < 12} {
      if {[llength [$net getITerms]] > 65} {
        break
      }
      set driver [driver_iterm $net]
      if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
        break
      }
      if {[regexp {INV} [[[$driver getInst] getMaster] getName]]} {
        incr inverters
      }
      set net [input_net [$driver getInst]]
      incr depth
    }
    if {$net ne $scan_en || $inverters % 2} {
      incr bad_enable
    }
  }
  if {$bad_enable} {
    fail "$bad_enable scan flops not on the scan_en buffer tree"
  }
  if {[llength $failures] == $count_before} {
    pass [format "16 chains of %s flops, %d scan flops in four groups of 25%%, spread over the die" \
      [lsort -unique -integer $lengths] $flop_count]
  }

  set figure [format "die %.1f x %.1f um, utilization %.1f%%, %d scan flops in 16 chains" \
    [expr {[$die dx] / $::dbu}] [expr {[$die dy] / $::dbu}] $utilization $flop_count]
  if {[llength $failures]} {
    set figure "[llength $failures] misses in [file tail $layout], first: [lindex $failures 0]"
  }
  verdict floorplan [expr {[llength $failures] == 0}] $figure
}
