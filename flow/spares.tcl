set spare_flavour L
set spare_group {
  inv0 INVx2 inv1 INVx2 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
  aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 ao22 AO22x1 buf BUFx4
}
set spare_sequential {flop SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
set spare_gate {icg ICGx1}

# Inputs of the NAND, AOI and AO gates go high and all others low, so that every tie cell drives about
# half of its group's inputs. The flop's clock, data, scan data and scan enable are low, so it draws no
# clock power, and so are the clock gate's clock and enables.
set spare_tied_high {nand0 nand1 aoi22 ao22}

set tile_width_target 15.1
set tile_height_target 15.5
# A tile with less free row area than this share gets no group; a group in a partly covered tile goes
# to the nearest free place, at the halo's edge.
set tile_free_share 0.10
# Groups keep off the core's edge, where the ports' wires come in.
set edge_keepout 2.0
# Room on each side of a supply strap, so that no spare pin lies under a via stack of the grid. The
# straps stand 1.35 um apart, less than a flop's width, so the cells may straddle them but their pins
# may not.
set strap_keepout 0.054

set spare_dbu [$block getDbUnitsPerMicron]
proc spare_um {value} {
  expr {$value / double($::spare_dbu)}
}

# FREE ROW SPANS
# Each row's free spans in microns, after fixed cells, placement blockages and the core's edge are taken
# out. The rows themselves end at the macros' halos.
set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED PLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [spare_um [$box xMin]]
  set y0 [spare_um [$box yMin]]
  set x1 [spare_um [$box xMax]]
  set y1 [spare_um [$box yMax]]
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
set soft_obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend soft_obstacles [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend straps [list [expr {[spare_um [$sbox xMin]] - $strap_keepout}] \
        [expr {[spare_um [$sbox xMax]] + $strap_keepout}]]
    }
  }
}
set straps [lsort -real -index 0 [lsort -unique $straps]]
if {$straps eq {}} {
  error "spares: no M5 supply straps found"
}

proc subtract_span {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set row_spans {}
set row_orients {}
set first_site [[lindex [$block getRows] 0] getSite]
set row_height [spare_um [$first_site getHeight]]
set site_width [spare_um [$first_site getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [spare_um [$box yMin]]
  set key [format %.3f $y]
  set spans [expr {[dict exists $row_spans $key] ? [dict get $row_spans $key] : {}}]
  lappend spans [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
  dict set row_spans $key $spans
  dict set row_orients $key [$row getOrient]
}
set row_keys [lsort -real [dict keys $row_spans]]
set logic_spans {}
set row_bottom [lindex $row_keys 0]
set row_obstacles {}
foreach box $obstacles {
  lassign $box bx0 by0 bx1 by1
  set first [expr {max(0, int(floor(($by0 - $row_bottom) / $row_height)))}]
  set last [expr {int(ceil(($by1 - $row_bottom) / $row_height))}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_obstacles $index $box
  }
}
foreach key $row_keys {
  set y0 $key
  set y1 [expr {$key + $row_height}]
  set spans [dict get $row_spans $key]
  set index [expr {round(($key - $row_bottom) / $row_height)}]
  set obstacles [expr {[dict exists $row_obstacles $index] ? [dict get $row_obstacles $index] : {}}]
  set spans [subtract_span $spans -1e9 [expr {[lindex $core_box 0] + $edge_keepout}]]
  set spans [subtract_span $spans [expr {[lindex $core_box 2] - $edge_keepout}] 1e9]
  if {$y0 < [lindex $core_box 1] + $edge_keepout || $y1 > [lindex $core_box 3] - $edge_keepout} {
    set spans {}
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y0 + 0.001 && $by0 < $y1 - 0.001} {
      set spans [subtract_span $spans $bx0 $bx1]
    }
  }
  # Repair may put cells under a soft blockage, so it counts as a row that carries logic, but no spare
  # goes there.
  dict set logic_spans $key $spans
  foreach box $soft_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y0 + 0.001 && $by0 < $y1 - 0.001} {
      set spans [subtract_span $spans $bx0 $bx1]
    }
  }
  dict set row_spans $key $spans
}

# PACKING
# A group takes two neighbouring rows: the flop, tie cells and clock gate in one and the logic gates in
# the other. Each cell goes to the first free, site-aligned place at or after the one before it, and a
# group that spreads over more than span_limit um is refused at that start.
set span_limit 7.0
set site_origin [lindex $core_box 0]

# Signal pins of a cell on M1, where the router drops its vias, as x spans from its origin. The M2
# shapes of the flop's pins are a micron long and can't all keep off the straps.
proc pin_spans {cell} {
  global spare_flavour pin_span_cache
  if {![info exists pin_span_cache($cell)]} {
    set spans {}
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} {
            continue
          }
          lappend spans [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
        }
      }
    }
    set pin_span_cache($cell) $spans
  }
  return $pin_span_cache($cell)
}

proc pins_clear {cell x} {
  global straps
  foreach span [pin_spans $cell] {
    lassign $span a b
    set a [expr {$x + $a}]
    set b [expr {$x + $b}]
    foreach strap $straps {
      lassign $strap s0 s1
      if {$s0 >= $b} {
        break
      }
      if {$s1 > $a} {
        return 0
      }
    }
  }
  return 1
}

proc fit_row {key start_x cells widths} {
  global row_spans site_width site_origin span_limit
  set places {}
  set cursor $start_x
  foreach cell $cells width $widths {
    set placed 0
    foreach span [dict get $row_spans $key] {
      lassign $span a b
      set x [expr {max($cursor, $a)}]
      set x [expr {$site_origin + ceil(($x - $site_origin) / $site_width - 1e-6) * $site_width}]
      while {$x + $width <= $b + 1e-6 && $x - $start_x <= $span_limit} {
        if {[pins_clear $cell $x]} {
          lappend places $x
          set cursor [expr {$x + $width}]
          set placed 1
          break
        }
        set x [expr {$x + $site_width}]
      }
      if {$placed} {
        break
      }
    }
    if {!$placed || $cursor - $start_x > $span_limit} {
      return {}
    }
  }
  return $places
}

proc claim_row {key places widths} {
  global row_spans
  foreach x $places width $widths {
    dict set row_spans $key [subtract_span [dict get $row_spans $key] $x [expr {$x + $width}]]
  }
}

proc cell_width {cell} {
  global spare_flavour
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$spare_flavour"
  }
  spare_um [$master getWidth]
}

# The nearest start to (x, y) where both rows of the group fit, searched outward row pair by row pair
# and site by site, or {} when none lies within reach.
proc find_place {x y logic_cells logic_widths other_cells other_widths} {
  global row_keys row_height site_width
  set reach 20.0
  set pairs {}
  for {set index 0} {$index < [llength $row_keys] - 1} {incr index} {
    set low [lindex $row_keys $index]
    set distance [expr {abs($low + $row_height - $y)}]
    if {$distance <= $reach} {
      lappend pairs [list $distance $index]
    }
  }
  set best {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair dy index
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    set low [lindex $row_keys $index]
    set high [lindex $row_keys [expr {$index + 1}]]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      set found 0
      foreach sign {-1 1} {
        set start [expr {$x - 3.0 + $sign * $step * $site_width}]
        set logic [fit_row $low $start $logic_cells $logic_widths]
        if {$logic eq {}} {
          continue
        }
        set other [fit_row $high $start $other_cells $other_widths]
        if {$logic ne {} && $other ne {}} {
          set distance [expr {hypot($dy, $step * $site_width)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $low $logic $high $other]
          }
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# GROUP CREATION
set spare_nets {}
proc make_group {name x y with_gate} {
  global block spare_group spare_sequential spare_gate spare_flavour spare_tied_high row_orients spare_dbu
  set logic [dict create {*}$spare_group]
  set other [dict create {*}$spare_sequential]
  if {$with_gate} {
    set other [dict merge $other [dict create {*}$spare_gate]]
  }
  set logic_widths [lmap cell [dict values $logic] {cell_width $cell}]
  set other_widths [lmap cell [dict values $other] {cell_width $cell}]
  set place [find_place $x $y [dict values $logic] $logic_widths [dict values $other] $other_widths]
  if {$place eq {}} {
    return 0
  }
  lassign $place distance low logic_places high other_places
  claim_row $low $logic_places $logic_widths
  claim_row $high $other_places $other_widths

  set tie_low [odb::dbNet_create $block ${name}_tie_low]
  set tie_high [odb::dbNet_create $block ${name}_tie_high]
  foreach {key row places} [list $logic $low $logic_places $other $high $other_places] {
    foreach {kind cell} $key x $places {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient [dict get $row_orients $row]
      $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($row * $spare_dbu)}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [expr {$kind in $spare_tied_high ? $tie_high : $tie_low}]
        } elseif {$kind eq "tielo"} {
          $iterm connect $tie_low
        } elseif {$kind eq "tiehi"} {
          $iterm connect $tie_high
        }
      }
      # The tree builder stops on a flop or clock gate that may not be touched, so only the gates are
      # marked; no repair reaches the others, which have no timing path.
      if {$kind ni {flop icg}} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
  return 1
}

# Share of a tile's area in rows that carry logic.
proc free_share {x0 y0 x1 y1} {
  global logic_spans row_keys row_height
  set free 0.0
  foreach key $row_keys {
    if {$key < $y0 || $key + $row_height > $y1} {
      continue
    }
    foreach span [dict get $logic_spans $key] {
      lassign $span a b
      set free [expr {$free + max(0.0, min($b, $x1) - max($a, $x0)) * $row_height}]
    }
  }
  expr {$free / (($x1 - $x0) * ($y1 - $y0))}
}

# TILES
# The floorplan stage places one group on each tile once the macros, taps and grid stand.
if {$spare_step eq "tiles"} {
  lassign $core_box core_left core_bottom core_right core_top
  set columns [expr {round(($core_right - $core_left) / $tile_width_target)}]
  set tile_rows [expr {round(($core_top - $core_bottom) / $tile_height_target)}]
  set tile_width [expr {($core_right - $core_left) / $columns}]
  set tile_height [expr {($core_top - $core_bottom) / $tile_rows}]

  set group_count 0
  set skipped {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {$core_left + $column * $tile_width}]
      set y0 [expr {$core_bottom + $row * $tile_height}]
      set x1 [expr {$x0 + $tile_width}]
      set y1 [expr {$y0 + $tile_height}]
      if {[free_share $x0 $y0 $x1 $y1] < $tile_free_share} {
        lappend skipped ${column}_$row
        continue
      }
      set name [format spare_%02d_%02d $column $row]
      if {![make_group $name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$group_count % 2 == 0}]]} {
        error "spares: no room for group $name"
      }
      incr group_count
    }
  }
  puts "Spares: $group_count groups on $columns x $tile_rows tiles of [format %.2f $tile_width] x [format %.2f $tile_height] um, tiles left out: $skipped"
}

# GROUPS BESIDE THE CLOCK-CROSSING LOGIC
# Two groups stand beside the register port's cfg_clk registers, one beside the shift-phase count and
# one beside the gclk reset synchronizer, where global placement put them. Each is named by the tile
# that holds it and a letter.
if {$spare_step eq "crossings"} {
  set columns [expr {round(([lindex $core_box 2] - [lindex $core_box 0]) / $tile_width_target)}]
  set tile_rows [expr {round(([lindex $core_box 3] - [lindex $core_box 1]) / $tile_height_target)}]
  set tile_width [expr {([lindex $core_box 2] - [lindex $core_box 0]) / $columns}]
  set tile_height [expr {([lindex $core_box 3] - [lindex $core_box 1]) / $tile_rows}]
  set group_count 0
  set crossing_sets [list \
    cfg_clk 2 [lmap pin [all_registers -clock cfg_clk -clock_pins] {get_full_name [$pin instance]}] \
    shift_phase 1 [lmap inst [$block getInsts] {
      expr {[string match u_shift_phase.* [$inst getName]] ? [$inst getName] : [continue]}
    }] \
    gclk_reset_sync 1 [lmap inst [$block getInsts] {
      expr {[string match u_gclk_reset_sync.* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
  foreach {set_name wanted names} $crossing_sets {
    if {[llength $names] == 0} {
      error "spares: no cells of $set_name found"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "spares: $name is not placed"
      }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + [spare_um $x]}]
      set sum_y [expr {$sum_y + [spare_um $y]}]
    }
    set x [expr {$sum_x / [llength $names]}]
    set y [expr {$sum_y / [llength $names]}]
    set column [expr {min($columns - 1, int(($x - [lindex $core_box 0]) / $tile_width))}]
    set row [expr {min($tile_rows - 1, int(($y - [lindex $core_box 1]) / $tile_height))}]
    set letter a
    for {set count 0} {$count < $wanted} {incr count} {
      set name [format spare_%02d_%02d%s $column $row $letter]
      while {[$block findInst ${name}_inv0] ne "NULL"} {
        set letter [format %c [expr {[scan $letter %c] + 1}]]
        set name [format spare_%02d_%02d%s $column $row $letter]
      }
      if {![make_group $name $x $y 1]} {
        error "spares: no room for group $name beside the $set_name logic"
      }
      incr group_count
    }
    puts [format "Spares: %d groups beside %d cells of %s at (%.1f, %.1f)" $wanted [llength $names] $set_name $x $y]
  }
}

global_connect

set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
}
puts [format "Spares: %d cells, %.1f um2 in all" $spare_cells $spare_area]

# SPARE LIST
# The places as built, which the spare-cell check holds every later stage to.
if {$spare_step eq "crossings"} {
  set list_file [open $pd_dir/spares.csv w]
  puts $list_file "name,cell,x_um,y_um,orient,group"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^(spare_[0-9]+_[0-9]+[a-z]?)_} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $list_file [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
      [spare_um $x] [spare_um $y] [$inst getOrient] $group]
  }
  close $list_file
}
