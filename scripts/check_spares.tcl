source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Spare cells of the layout against the list that the floorplan stage wrote. A spare passes when it stands
# where the list puts it, as the same cell, fixed, and is either tied to its own group's tie cells with
# its outputs open, or named in the list of used spares (USED_SPARES) with every input on a logic net or
# on its own group's tie cells. The report gives the groups and cells by type and by unit region, the
# used spares and their nets, the largest distance from a logic cell to the nearest group, and the spare
# area.
# The plan asks for about 11 um, the half diagonal of a tile; a group stands up to a micron off its
# tile's centre and 2 um inside the core's edge.
set reach_limit 12.0
set unit_pattern {^(u_[a-z_]+|g_append\\?\[[0-9]+\\?\])}

proc read_csv {path} {
  set rows {}
  set file [open $path]
  set header [split [string trim [gets $file]] ,]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line] ,]
    if {[llength $fields] != [llength $header]} {
      close $file
      error "$path: line with [llength $fields] fields, the header has [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc unit_of {name} {
  if {[regexp $::unit_pattern $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  return ""
}

run_check spares {
  set db_file [read_layout]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set list_file [file normalize [env_or SPARE_LIST [file dirname $db_file]/spares.csv]]
  if {![file exists $list_file]} {
    error "spare list $list_file not found"
  }
  set used [read_used_spares]
  set report_file [file normalize [env_or CHECK_REPORT [env_or CHECK_WORK_DIR [file dirname $db_file]]/spares.rpt]]

  # LISTED SPARES
  set faults {}
  set listed {}
  set groups {}
  set cells_by_type {}
  set area 0.0
  foreach row [read_csv $list_file] {
    set name [dict get $row name]
    set group [dict get $row group]
    dict set listed $name $group
    dict lappend groups $group $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $row cell]} {
      lappend faults "$name is a $master, listed as [dict get $row cell]"
    }
    lassign [$inst getLocation] x y
    set place [format "%.3f %.3f %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    set listed_place [format "%.3f %.3f %s" [dict get $row x_um] [dict get $row y_um] [dict get $row orient]]
    if {$place ne $listed_place} {
      lappend faults "$name stands at $place, listed at $listed_place"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    dict incr cells_by_type [regsub {_ASAP7_75t_\w+$} $master {}]
    set area [expr {$area + [master_area [$inst getMaster]] / $dbu / $dbu}]
  }
  if {[dict size $listed] == 0} {
    error "spare list $list_file holds no spares"
  }
  dict for {name flag} $used {
    if {![dict exists $listed $name]} {
      lappend faults "used spare $name is not on the spare list"
    }
  }

  # USED SPARES
  # Every input of a used spare is on a logic net, driven by a port or by a cell that is not an unused
  # spare, or on its own group's tie cell. Its outputs are reported, and may share a net with no other
  # driver.
  set used_lines {}
  foreach name [lsort [dict keys $used]] {
    if {![dict exists $listed $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set group [dict get $listed $name]
    lappend used_lines "$name ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$name/[$mterm getName]"
      set net [$iterm getNet]
      set input [expr {[$mterm getIoType] eq "INPUT"}]
      if {$net eq "NULL"} {
        if {$input} {
          lappend faults "$pin is open"
        }
        lappend used_lines [format "  %-6s %-6s open" [$mterm getName] [expr {$input ? "in" : "out"}]]
        continue
      }
      set drivers {}
      set driver_cells {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && $other ne $iterm} {
          lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]"
          lappend driver_cells [[$other getInst] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          lappend drivers "port [$bterm getName]"
          lappend driver_cells ""
        }
      }
      if {!$input} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$drivers ne {}} {
          lappend faults "$pin shares net [$net getName] with [lindex $drivers 0]"
        }
        lappend used_lines [format "  %-6s out    net %s, %d loads" [$mterm getName] [$net getName] $loads]
        continue
      }
      if {$drivers eq {}} {
        lappend faults "$pin is open (net [$net getName] has no driver)"
        lappend used_lines [format "  %-6s in     net %s, no driver" [$mterm getName] [$net getName]]
        continue
      }
      set driver [lindex $drivers 0]
      set driver_name [lindex $driver_cells 0]
      set kind logic
      if {$driver_name eq ""} {
        set kind port
      } elseif {[dict exists $listed $driver_name]} {
        if {[regexp {_(tielo|tiehi)$} $driver_name]} {
          if {[dict get $listed $driver_name] eq $group} {
            set kind "own tie"
          } else {
            lappend faults "$pin is on another group's tie cell $driver_name"
            set kind "other group's tie"
          }
        } elseif {[dict exists $used $driver_name]} {
          set kind "used spare"
        } else {
          lappend faults "$pin is on the output of unused spare $driver_name"
          set kind "unused spare"
        }
      }
      lappend used_lines [format "  %-6s in     net %s, driven by %s (%s)" [$mterm getName] [$net getName] $driver $kind]
    }
  }

  # CONNECTIONS
  # A tied spare's inputs go to a net that its group's tie cell drives and that holds only that group's
  # cells. Its outputs are open, or drive only such a tie net (the tie cells). A used spare of the same
  # group may share the tie net with its inputs.
  set tied 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![dict exists $listed $name]} {
      lappend faults "$name carries the spare prefix but is not on the spare list"
      continue
    }
    if {[dict exists $used $name]} {
      continue
    }
    set group [dict get $listed $name]
    set ok 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[$mterm getName]"
      if {$net eq "NULL"} {
        if {[$mterm getIoType] eq "INPUT"} {
          lappend faults "$pin is unconnected"
          set ok 0
        }
        continue
      }
      set others {}
      set driver ""
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $listed $other_name] && [dict get $listed $other_name] eq $group} {
          if {![dict exists $used $other_name]} {
            if {[$other isOutputSignal]} {
              set driver $other_name
            }
            continue
          }
          if {[$other isInputSignal]} {
            continue
          }
        }
        lappend others "$other_name/[[$other getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
      }
      if {$others ne {}} {
        lappend faults "$pin is joined to [lrange $others 0 2] on net [$net getName]"
        set ok 0
      } elseif {[$mterm getIoType] eq "INPUT" && ![regexp {_(tielo|tiehi)$} $driver]} {
        lappend faults "$pin is not driven by its group's tie cells"
        set ok 0
      } elseif {[$mterm getIoType] eq "OUTPUT" && ![regexp {_(tielo|tiehi)$} $name]
                && [llength [$net getITerms]] > 1} {
        lappend faults "$pin drives [llength [$net getITerms]] pins on net [$net getName]"
        set ok 0
      }
    }
    incr tied $ok
  }

  # REACH AND UNITS
  set centres {}
  dict for {group names} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
    if {$count > 0} {
      dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  # Groups by 20 um bins, so that each logic cell is held against the groups near it.
  set bin 20.0
  set bins {}
  dict for {group centre} $centres {
    lassign $centre x y
    dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $group
  }
  set farthest 0.0
  set farthest_cell ""
  set beyond {}
  set logic_count 0
  set unit_counts {}
  set crossing_sets {cfg_clk {} shift_phase {} gclk_reset_sync {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_filler $master] || [is_tap $master] || [string match spare_* $name]} {
      continue
    }
    incr logic_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    set nearest_group ""
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach group [dict get $bins $key] {
          lassign [dict get $centres $group] gx gy
          set distance [expr {hypot($x - $gx, $y - $gy)}]
          if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
          }
        }
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $name
    }
    if {$nearest > $reach_limit} {
      lappend beyond [list $nearest $name $x $y]
    }
    set unit [unit_of $name]
    if {$unit ne "" && $nearest_group ne ""} {
      dict incr unit_counts "$nearest_group $unit"
    }
    if {[regexp {^u_cfg_port\.|^u_cfg_reset_sync\.} $name]} {
      dict lappend crossing_sets cfg_clk [list $x $y]
    } elseif {[string match u_shift_phase.* $name]} {
      dict lappend crossing_sets shift_phase [list $x $y]
    } elseif {[string match u_gclk_reset_sync.* $name]} {
      dict lappend crossing_sets gclk_reset_sync [list $x $y]
    }
  }
  if {$logic_count == 0} {
    error "the database holds no logic cells"
  }

  # A group's unit region is the unit with the most named cells nearest to it.
  set region_of {}
  set best {}
  dict for {key count} $unit_counts {
    lassign $key group unit
    if {![dict exists $best $group] || $count > [lindex [dict get $best $group] 1]} {
      dict set best $group [list $unit $count]
    }
  }
  set regions {}
  dict for {group centre} $centres {
    set unit [expr {[dict exists $best $group] ? [lindex [dict get $best $group] 0] : "none"}]
    dict set region_of $group $unit
    dict lappend regions $unit $group
  }

  # The two nearest groups to the middle of each set of clock-crossing cells. The register port needs two
  # within reach, the shift-phase count and the reset synchronizer one each.
  set crossing_lines {}
  set crossing_wanted {cfg_clk 2 shift_phase 1 gclk_reset_sync 1}
  dict for {set_name points} $crossing_sets {
    if {$points eq {}} {
      error "no cells of the $set_name logic found"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mx [expr {$sum_x / [llength $points]}]
    set my [expr {$sum_y / [llength $points]}]
    set distances {}
    dict for {group centre} $centres {
      lappend distances [list [expr {hypot($mx - [lindex $centre 0], $my - [lindex $centre 1])}] $group]
    }
    set two [lrange [lsort -real -index 0 $distances] 0 1]
    set wanted [dict get $crossing_wanted $set_name]
    if {[lindex $two [expr {$wanted - 1}] 0] > $reach_limit} {
      lappend faults [format "%s logic has %d groups within %.0f um, needs %d" $set_name \
        [llength [lmap pair $two {expr {[lindex $pair 0] <= $reach_limit ? 1 : [continue]}}]] $reach_limit $wanted]
    }
    lappend crossing_lines [format "%-10s %3d cells around (%.1f, %.1f): %s at %.1f um, %s at %.1f um" \
      $set_name [llength $points] $mx $my [lindex $two 0 1] [lindex $two 0 0] [lindex $two 1 1] [lindex $two 1 0]]
  }

  # REPORT
  set out [open $report_file w]
  puts $out "Spare cells of $db_file"
  puts $out "List: $list_file ([dict size $listed] cells), used spares: [dict size $used]"
  puts $out [format "Groups %d, cells %d, area %.1f um2, tied %d" [dict size $groups] [dict size $listed] $area $tied]
  puts $out ""
  puts $out "Used spares: [dict size $used]"
  foreach line $used_lines {
    puts $out "  $line"
  }
  puts $out ""
  puts $out "Cells by type"
  foreach type [lsort [dict keys $cells_by_type]] {
    puts $out [format "  %-10s %5d" $type [dict get $cells_by_type $type]]
  }
  puts $out ""
  puts $out "Groups by unit region (the unit with most cells nearest the group)"
  foreach unit [lsort [dict keys $regions]] {
    set members [lsort [dict get $regions $unit]]
    puts $out [format "  %-22s %3d  %s" $unit [llength $members] [join $members { }]]
  }
  puts $out ""
  puts $out "Groups beside the clock-crossing logic"
  foreach line $crossing_lines {
    puts $out "  $line"
  }
  puts $out ""
  puts $out [format "Largest distance from a logic cell to its nearest group: %.1f um (%s), %d logic cells" \
    $farthest $farthest_cell $logic_count]
  puts $out [format "Logic cells beyond %.0f um: %d" $reach_limit [llength $beyond]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $beyond] 0 19] {
    lassign $entry distance name x y
    puts $out [format "  %5.1f um  %-60s (%.1f, %.1f)" $distance $name $x $y]
  }
  puts $out ""
  puts $out "Faults: [llength $faults]"
  foreach fault $faults {
    puts $out "  $fault"
  }
  close $out
  puts "Spare report: $report_file"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }

  verdict spares [expr {$faults eq {} && $farthest <= $reach_limit}] \
    [format "%d groups, %d cells, %.1f um2, %d tied, %d used, farthest logic cell %.1f um from a group (limit %.0f), %d faults" \
      [dict size $groups] [dict size $listed] $area $tied [dict size $used] $farthest $reach_limit [llength $faults]]
}
