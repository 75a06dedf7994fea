source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}

# The outline is frozen at RTL freeze. It was first sized from the first full pass, whose routed design
# used 11,210 um2 of cells, buffers, clock tree and taps for 8,703 um2 of synthesized cells (a growth of
# 1.288), beside 3,371 um2 of macros: 524 rows and 3,684 sites inside margins of 4 rows and 20 sites, the
# nearest 1.4:1 die whose core top lies on the M4 track grid. The second pass needed less hold repair
# after the clock tree was rebuilt, and its routed design filled only 51.6% of that core. The outline is
# therefore the next smaller 1.4:1 die on the grid, 516 rows and 3,628 sites (27,295 um2 of core), which
# puts the second pass's routed cells and macros at 53.2%.
set row_height 0.27
set site_width 0.054
set margin 1.08
set rows 516
set sites 3628
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Outline: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %.1f um2, %.1f%% now" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Batch macros stand in back-to-back pairs against the north and south edges
# of the middle third, so that each pin edge faces its own bank's logic. The
# gap between the pairs is centred on the die and lets the gclk root in.
# Replay macros face each other across one channel in the east third. All
# four belong to the flush writer, whose replay read, update and write-back
# with its bypass sit at both pin edges of a row at once. The channel opens
# onto the central band, where the flush writer takes the batch words and
# drives the L2 pins. The east macro of each row is flush with the core edge,
# so no short row is left beside it.
foreach inst $macros {
  if {![regexp {u_(bank|replay)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    error "macro [$inst getName] is neither a batch nor a replay macro"
  }
  set macro_of($kind,$index) [$inst getName]
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set third [expr {($core_x1 - $core_x0) / 3.0}]
set north_y [expr {$core_y1 - $macro_height}]
set south_y $core_y0
set pair_west [expr {ceil(($core_x0 + $third) / $site_width) * $site_width}]
set pair_east [expr {floor(($core_x0 + 2.0 * $third - 2.0 * $macro_width) / $site_width) * $site_width}]
set replay_channel 23.0
set replay_east [expr {$core_x1 - $macro_width}]
set replay_west [expr {floor(($replay_east - $replay_channel - $macro_width) / $site_width) * $site_width}]

# North rows stand upright and south rows are mirrored, so that read data
# pins are next to the central band in both rows.
set macro_places [list \
  bank,0   $pair_west                          $north_y R0 \
  bank,1   [expr {$pair_west + $macro_width}]  $north_y MY \
  bank,2   $pair_east                          $north_y R0 \
  bank,3   [expr {$pair_east + $macro_width}]  $north_y MY \
  bank,4   $pair_west                          $south_y MX \
  bank,5   [expr {$pair_west + $macro_width}]  $south_y R180 \
  bank,6   $pair_east                          $south_y MX \
  bank,7   [expr {$pair_east + $macro_width}]  $south_y R180 \
  replay,0 $replay_west                        $north_y MY \
  replay,1 $replay_east                        $north_y R0 \
  replay,2 $replay_west                        $south_y R180 \
  replay,3 $replay_east                        $south_y MX]
foreach {key x y orient} $macro_places {
  if {![info exists macro_of($key)]} {
    error "no macro for $key"
  }
  place_macro -macro_name $macro_of($key) -location [list $x $y] -orientation $orient -exact
}

# The router reaches the regfiles' M4 pins only from the side, and each write mask net joins 16 adjacent
# pins. With cells, rails and straps up to a micron from the pin edge it ran those joins along the edge
# inside the macro's pin strip, against its supply bars. The halo on the sides of a macro is therefore
# 4.32 um, clear of rows, rails and straps. Row pieces under 14 um beside a macro get no tap, so every
# channel must be wider than that after the halos.
set halo_x 4.32
set halo_y 1.08
set channels [list \
  "gclk gap" [expr {$pair_east - $pair_west - 2.0 * $macro_width}] \
  "bank 3 and 7 channel" [expr {$replay_west - $pair_east - 2.0 * $macro_width}] \
  "replay channel" [expr {$replay_east - $replay_west - $macro_width}]]
foreach {name width} $channels {
  puts [format "Channel: %s %.2f um" $name $width]
  if {$width - 2.0 * $halo_x < 14.0} {
    error [format "%s is %.2f um wide, too narrow for tapped rows" $name $width]
  }
}

# KEEP-OUTS
# A soft blockage along each pin edge keeps logic out of the pin channel
# mouth but lets repair put hold and repeater buffers there.
set pin_strip 3.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {$x0 - $halo_x - $pin_strip}] $y0 [expr {$x0 - $halo_x}] $y1]
  } else {
    set region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $pin_strip}] $y1]
  }
  create_blockage -region $region -soft
}

# The regfile's M4 pins stand 0.076 um from its M4 obstruction, so a via dropped onto a pin from M5
# reaches into that gap and breaks the spacing to the obstruction. After the halos were widened, the
# router still did so at the bank pins it reached from above (1,170 of 1,284 markers after four passes).
# An M5 obstruction over each pin strip makes it reach the pins on M4 from the side, as it already did
# at the replay macros.
set pin_depth 0.1
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + round($pin_depth * $dbu)}]
  } else {
    set x0 [expr {[$box xMax] - round($pin_depth * $dbu)}]
    set x1 [$box xMax]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_[lindex $flavours 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

set tap_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tap_rows $y $x
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend untapped [$row getName]
  }
}
if {$untapped ne {}} {
  error "rows without a tap: [lrange $untapped 0 9]"
}

# PINS
# Pins are spread evenly, in bus order, over the part of each edge that the
# macros leave free: M4 on the west and east edges, M5 on the north and south.
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set track [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  {set layer M4; set location [list 0.096 $track]; set size {0.192 0.024}}
      east  {set layer M4; set location [list [expr {$die_x1 - 0.096}] $track]; set size {0.192 0.024}}
      south {set layer M5; set location [list $track 0.096]; set size {0.024 0.192}}
      north {set layer M5; set location [list $track [expr {$die_y1 - 0.096}]]; set size {0.024 0.192}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}
proc ports {args} {
  set names {}
  set all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
  }
  return $names
}

set west_pins [ports tri_valid tri_ready tri_data*]
spread_pins $west_pins west $core_y0 $core_y1

set east_pins [ports l2_credit l2_link_up l2_wr_valid l2_wr_addr* l2_wr_data*]
spread_pins $east_pins east [expr {$south_y + $macro_height + $halo_y}] [expr {$north_y - $halo_y}]

set scan_pins {}
foreach scan_in [ports scan_in*] scan_out [ports scan_out*] {
  lappend scan_pins $scan_in $scan_out
}
set south_pins [concat [ports cfg_clk cfg_rst_n cfg_req cfg_ack cfg_err cfg_write cfg_addr* cfg_wdata* cfg_rdata*] \
  [ports tclk test_mode scan_en] $scan_pins]
spread_pins $south_pins south $core_x0 [expr {$core_x0 + $third}]

set gap_centre [expr {($pair_west + 2.0 * $macro_width + $pair_east) / 2.0}]
spread_pins {rst_n gclk} north [expr {$gap_centre - 2.4}] [expr {$gap_centre + 2.4}]

set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed_pins
  } elseif {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no edge"
  }
}
puts "Pins: $placed_pins placed"

# SCAN FLOPS
source $flow_dir/scan.tcl
swap_scan_flops

# POWER GRID
source $flow_dir/pdn.tcl

# SPARE CELLS
# Fixed groups of tied gates for metal-only changes. No later stage sizes, swaps, buffers or moves them.
set spare_step tiles
source $flow_dir/spares.tcl

write_db $pd_dir/1_floorplan.odb
write_def $pd_dir/1_floorplan.def
