source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# The two stages of every synchronizer, the wrappers' u_first and u_second, must stand under 5 um apart,
# centre to centre.
set distance_limit 5.0

run_check synchronizers {
  set db_file [read_layout]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.u_(first|second)$} [$inst getName] -> prefix stage]} {
      dict set stages [string map {\\ {}} $prefix] $stage $inst
    }
  }
  if {[dict size $stages] == 0} {
    error "no instance named *.u_first or *.u_second in $db_file"
  }

  set faults {}
  set pairs 0
  set farthest ""
  set farthest_distance -1.0
  foreach name [lsort [dict keys $stages]] {
    set pair [dict get $stages $name]
    set missing [lmap stage {first second} {expr {[dict exists $pair $stage] ? [continue] : "u_$stage"}}]
    if {$missing ne {}} {
      puts [format "  %-44s no %s" $name [join $missing " or "]]
      lappend faults "$name has no [join $missing { or }]"
      continue
    }
    set centres {}
    foreach stage {first second} {
      set inst [dict get $pair $stage]
      if {![$inst isPlaced]} {
        lappend faults "$name.u_$stage is not placed"
      }
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign $centres first_x first_y second_x second_y
    set distance [expr {hypot($first_x - $second_x, $first_y - $second_y)}]
    incr pairs
    puts [format "  %-44s %7.2f um  first (%.2f, %.2f), second (%.2f, %.2f)" $name $distance \
      $first_x $first_y $second_x $second_y]
    if {$distance >= $distance_limit} {
      lappend faults [format "%s %.1f um apart" $name $distance]
    }
    if {$distance > $farthest_distance} {
      set farthest $name
      set farthest_distance $distance
    }
  }

  if {$faults ne {}} {
    verdict synchronizers 0 [format "%s; %d pairs, limit under %.0f um" [join $faults {; }] $pairs $distance_limit]
  }
  verdict synchronizers 1 [format "%d pairs, farthest %s at %.2f um, limit under %.0f um" $pairs $farthest \
    $farthest_distance $distance_limit]
}
