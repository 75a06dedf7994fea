# THRESHOLD SWAPS
# Cells on paths under the target slack move to a faster threshold flavour of the same footprint, so no
# cell moves and no wire changes. Regular cells go to low threshold first, which costs no share; low
# threshold cells then go to super-low under the share cap. Flops, clock gates, clock cells, hold delay
# cells, held cells and cells that drive a register file's input stay as they are, because a faster
# clock-to-output or a shorter path into a macro costs hold margin that only a repair in every mode
# could buy back.

proc vt_logic_cells {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $total $slvt
}

proc vt_eligible {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || ![regexp {_ASAP7_75t_(R|L)$} $name]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB|TIE|FILLER|DECAP|TAPCELL)} $name]
      || [regexp {^(clk|spare_)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}

# $(swap_thresholds STAGE TARGET_PS SHARE_PCT ROUNDS)
proc swap_thresholds {stage target share_cap rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [vt_logic_cells] total slvt
  set to_low 0
  set to_slvt 0
  set stop_reason "no path under $target ps"
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max $target]
    if {[llength $paths] == 0} {
      set stop_reason "no path under $target ps"
      break
    }

    # Each cell is weighted by the delay it adds, summed over the paths that it lies on.
    set weight [dict create]
    foreach path $paths {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst_name [get_full_name [get_cells -of_objects $pin]]
          set sum [expr {[dict exists $weight $inst_name] ? [dict get $weight $inst_name] : 0.0}]
          dict set weight $inst_name [expr {$sum + $arrival - $previous}]
        }
        set previous $arrival
      }
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $weight]

    set budget [expr {int(floor($share_cap / 100.0 * $total)) - $slvt}]
    set swapped 0
    set quota [expr {max(200, [llength $paths])}]
    foreach {inst_name cost} $ranked {
      if {$swapped >= $quota} {
        break
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![vt_eligible $inst]} {
        continue
      }
      set name [[$inst getMaster] getName]
      regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour
      set flavour_next [expr {$flavour eq "R" ? "L" : "SL"}]
      if {$flavour_next eq "SL" && $budget <= 0} {
        continue
      }
      set master [$db findMaster ${base}_ASAP7_75t_$flavour_next]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      replace_cell [get_cells $inst_name] [get_lib_cells ${base}_ASAP7_75t_$flavour_next]
      incr swapped
      if {$flavour_next eq "SL"} {
        incr slvt
        incr budget -1
        incr to_slvt
      } else {
        incr to_low
      }
    }
    puts [format "vt_swap %s round %d: %d paths under %s ps, worst %.1f ps, %d cells swapped" $stage $round \
      [llength $paths] $target [get_property [lindex $paths 0] slack] $swapped]
    if {$swapped == 0} {
      set stop_reason [expr {$budget <= 0 ? "share cap of $share_cap% reached" : "no eligible cell left on those paths"}]
      break
    }
    set stop_reason "round limit"
  }
  puts [format "vt_swap %s: %d cells to LVT, %d to SLVT; SLVT share %.2f%% (%d of %d cells), cap %s%%; stopped: %s" \
    $stage $to_low $to_slvt [expr {100.0 * $slvt / $total}] $slvt $total $share_cap $stop_reason]
}
