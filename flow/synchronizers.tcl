set sync_dbu [$block getDbUnitsPerMicron]
proc sync_um {value} {
  expr {$value / double($::sync_dbu)}
}

proc sync_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# PAIRS THAT THE RTL INSTANTIATES
# One pair for each bit of a sync_2ff and one for each reset_sync. Every unit that holds a synchronizer
# is instantiated once, so the count in the sources is the netlist's, and a unit instantiated twice stops
# the flow here.
set design_handle [open $root_dir/design.json]
set design_text [read $design_handle]
close $design_handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> rtl_list]} {
  error "synchronizers: design.json lists no files"
}
set rtl_pairs 0
foreach {match path} [regexp -all -inline {"([^"]+)"} $rtl_list] {
  set rtl_handle [open $root_dir/$path]
  set rtl_text [read $rtl_handle]
  close $rtl_handle
  regsub -all {//[^\n]*} $rtl_text {} rtl_text
  regsub -all {/\*.*?\*/} $rtl_text {} rtl_text
  regsub -all {\mmodule\s+\w+} $rtl_text {module} rtl_text
  foreach {match parameters} [regexp -all -inline {\msync_2ff\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\w+\s*\(} $rtl_text] {
    set width 1
    if {[regexp {\.WIDTH\s*\(([^()]*)\)} $parameters -> width] && ![string is integer -strict [string trim $width]]} {
      error "synchronizers: $path: a sync_2ff of width '$width' can't be counted"
    }
    incr rtl_pairs [string trim $width]
  }
  incr rtl_pairs [llength [regexp -all -inline {\mreset_sync\s+\w+\s*\(} $rtl_text]]
}

# PAIRS IN THE NETLIST
# The wrappers name their two flops u_first and u_second, so a pair is the two instances that share the
# path before those names.
set sync_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.u_(first|second)$} [$inst getName] -> prefix stage]} {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      error "synchronizers: [$inst getName] is a [[$inst getMaster] getName], not a flop"
    }
    dict set sync_stages $prefix $stage $inst
  }
}
if {[dict size $sync_stages] == 0} {
  error "synchronizers: no instance named *.u_first or *.u_second"
}
dict for {prefix stages} $sync_stages {
  foreach stage {first second} {
    if {![dict exists $stages $stage]} {
      error "synchronizers: [string map {\\ {}} $prefix] has no u_$stage"
    }
  }
}
if {[dict size $sync_stages] != $rtl_pairs} {
  error "synchronizers: [dict size $sync_stages] pairs in the netlist, the RTL instantiates $rtl_pairs"
}

# ROWS, FIXED CELLS AND STRAPS
set sync_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  dict lappend sync_rows $origin_y [list [$box xMin] [$box xMax] $origin_x [[$row getSite] getWidth] [$row getOrient]]
}
set sync_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set sync_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend sync_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend sync_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A fixed cell never moves off a via stack of the grid later, so its M1 pins keep a site's width clear
# of the M5 straps, as the spares' do.
set sync_strap_keepout [expr {round(0.054 * $sync_dbu)}]
set sync_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend sync_straps [list [expr {[$sbox xMin] - $sync_strap_keepout}] [expr {[$sbox xMax] + $sync_strap_keepout}]]
      }
    }
  }
}
set sync_straps [lsort -integer -index 0 [lsort -unique $sync_straps]]
if {$sync_straps eq {}} {
  error "synchronizers: no M5 supply straps found"
}

proc sync_pin_spans {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

# Whether a cell of this width and pin spans fits at (x, y): inside a row, clear of every fixed cell and
# blockage in the window, and with its pins off the straps.
proc sync_fits {x y width pins obstacles} {
  global sync_rows sync_straps sync_row_height
  if {![dict exists $sync_rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $sync_rows $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x + $width && $x < $bx1 && $by0 < $y + $sync_row_height && $y < $by1} {
      return 0
    }
  }
  foreach span $pins {
    set a [expr {$x + [lindex $span 0]}]
    set b [expr {$x + [lindex $span 1]}]
    foreach strap $sync_straps {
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

# SIDE BY SIDE
# Each pair goes where the timing-driven placement put its second stage, whose output feeds timed logic
# of its own clock. The first stage comes to it, since its input is a crossing bounded only to one gclk
# period. The two stand in neighbouring rows at one x, so that either may be resized later without
# running into the other, and both are fixed at legal sites.
set sync_reach [expr {20 * $sync_dbu}]
set sync_failed {}
foreach prefix [lsort [dict keys $sync_stages]] {
  set first [dict get $sync_stages $prefix first]
  set second [dict get $sync_stages $prefix second]
  set name [string map {\\ {}} $prefix]
  set first_master [$first getMaster]
  set second_master [$second getMaster]
  set first_pins [sync_pin_spans $first_master]
  set second_pins [sync_pin_spans $second_master]
  set first_width [$first_master getWidth]
  set second_width [$second_master getWidth]
  lassign [sync_centre $first] first_x first_y
  lassign [sync_centre $second] anchor_x anchor_y

  set window {}
  foreach box $sync_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $anchor_x - $sync_reach - 2 * $sync_dbu && $bx0 < $anchor_x + $sync_reach + 2 * $sync_dbu
        && $by1 > $anchor_y - $sync_reach - $sync_row_height && $by0 < $anchor_y + $sync_reach + $sync_row_height} {
      lappend window $box
    }
  }

  # Rows nearest first; in each row the nearest site outward from the anchor that takes the second stage
  # with the first in the row above or below.
  set row_order {}
  foreach y [dict keys $sync_rows] {
    set dy [expr {abs($y + $sync_row_height / 2.0 - $anchor_y)}]
    if {$dy <= $sync_reach} {
      lappend row_order [list $dy $y]
    }
  }
  set best {}
  foreach entry [lsort -real -index 0 $row_order] {
    lassign $entry dy y
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    foreach segment [dict get $sync_rows $y] {
      lassign $segment x0 x1 origin_x site_width orient
      set centre_site [expr {round(($anchor_x - $second_width / 2.0 - $origin_x) / double($site_width))}]
      for {set step 0} {$step * $site_width <= $sync_reach} {incr step} {
        set found 0
        foreach sign {1 -1} {
          set x [expr {$origin_x + ($centre_site + $sign * $step) * $site_width}]
          if {![sync_fits $x $y $second_width $second_pins $window]} {
            continue
          }
          foreach first_row [list [expr {$y + $sync_row_height}] [expr {$y - $sync_row_height}]] {
            if {[sync_fits $x $first_row $first_width $first_pins $window]} {
              set cost [expr {hypot($x + $second_width / 2.0 - $anchor_x, $dy)}]
              if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $first_row]
              }
              set found 1
              break
            }
          }
          if {$found} {
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
  }
  if {$best eq {}} {
    lappend sync_failed $name
    puts [format "Synchronizer %s: no free sites within %.0f um of its second stage" $name [sync_um $sync_reach]]
    continue
  }

  lassign $best cost x second_row first_row
  foreach {inst row} [list $second $second_row $first $first_row] {
    set orient [lindex [dict get $sync_rows $row] 0 4]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $row
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend sync_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [sync_centre $first] placed_x placed_y
  lassign [sync_centre $second] second_x second_y
  set first_moved [expr {hypot($placed_x - $first_x, $placed_y - $first_y)}]
  set distance [expr {hypot($placed_x - $second_x, $placed_y - $second_y)}]
  puts [format "Synchronizer %s: second stage at (%.3f, %.3f) um, %.2f um from its global place; first stage moved %.2f um; stages %.2f um apart" \
    $name [sync_um $x] [sync_um $second_row] [sync_um $cost] [sync_um $first_moved] [sync_um $distance]]
}
if {$sync_failed ne {}} {
  error "synchronizers: no room for [join $sync_failed {, }]"
}
puts "Synchronizers: [dict size $sync_stages] pairs fixed side by side, as the RTL instantiates"
