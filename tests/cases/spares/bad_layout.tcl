source [file join [file dirname [file normalize [info script]]] .. .. .. scripts check_common.tcl]

# A copy of the final layout with one fault of the kind that SPARE_FAULT names, for the spare-cell check
# to fail on: moved (the first listed spare two sites to the east), joined (the output of the first
# spare inverter onto the net of the first logic cell's output), resized (that inverter to INVx3),
# removed (the first spare buffer), or one input on a logic net of a used spare (USED_SPARES) left open
# (open), moved onto another group's TIELO (foreign_tie) or onto the output of an unused inverter of its
# own group (unused_output).
set fault [env_or SPARE_FAULT ""]
set out_file [env_or BAD_DB ""]
if {$out_file eq ""} {
  error "BAD_DB is not set"
}

# The first input on a logic net of the first used spare that has one.
proc used_input {block} {
  set used [read_used_spares]
  if {[dict size $used] == 0} {
    error "SPARE_FAULT $::fault needs a used spare, and USED_SPARES names none"
  }
  foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {![regexp {^spare_.*_tie(lo|hi)$} $driver]} {
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        return $iterm
      }
    }
  }
  error "no used spare has an input on a logic net"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc spare_group {name} {
  if {![regexp {^(spare_\d+_\d+[a-z]?)_} $name -> group]} {
    error "$name is not named as a spare"
  }
  return $group
}

read_layout
set block [ord::get_db_block]
set spares [lsort [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {$spares eq {}} {
  error "the layout holds no spare cells"
}
switch $fault {
  moved {
    set inst [$block findInst [lindex $spares 0]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 108}] $y
    $inst setPlacementStatus FIRM
    puts "bad layout: [$inst getName] moved from $x to [expr {$x + 108}]"
  }
  joined {
    set spare [$block findInst [lindex [lsearch -all -inline $spares *_inv0] 0]]
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
      if {$output ne ""} {
        break
      }
    }
    set net [$output getNet]
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $net
    puts "bad layout: [$spare getName]/Y joined to [$net getName], the output of [$inst getName]"
  }
  resized {
    set inst [$block findInst [lindex [lsearch -all -inline $spares *_inv0] 0]]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
    puts "bad layout: [$inst getName] resized to INVx3"
  }
  removed {
    set inst [$block findInst [lindex [lsearch -all -inline $spares *_buf] 0]]
    set name [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    puts "bad layout: $name removed"
  }
  open {
    set pin [used_input $block]
    set net [$pin getNet]
    $pin disconnect
    puts "bad layout: [pin_name $pin] taken off [$net getName]"
  }
  foreign_tie {
    set pin [used_input $block]
    set group [spare_group [[$pin getInst] getName]]
    set tie ""
    foreach name $spares {
      if {[regexp {^(spare_\d+_\d+[a-z]?)_tielo$} $name -> other] && $other ne $group} {
        set tie [$block findInst $name]
        break
      }
    }
    if {$tie eq ""} {
      error "no tie cell of another group found"
    }
    set net [[$tie findITerm L] getNet]
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    puts "bad layout: [pin_name $pin] moved onto [$net getName], the tie net of [$tie getName]"
  }
  unused_output {
    set pin [used_input $block]
    set group [spare_group [[$pin getInst] getName]]
    set used [read_used_spares]
    set spare ""
    foreach suffix {inv0 inv1} {
      set inst [$block findInst ${group}_$suffix]
      if {$inst ne "NULL" && ![dict exists $used [$inst getName]]} {
        set spare $inst
        break
      }
    }
    if {$spare eq ""} {
      error "$group has no unused inverter"
    }
    $spare setDoNotTouch 0
    set net [odb::dbNet_create $block bad_layout_unused_output]
    [$spare findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    puts "bad layout: [pin_name $pin] moved onto the output of [$spare getName]"
  }
  default {
    error "SPARE_FAULT must be moved, joined, resized, removed, open, foreign_tie or unused_output, not '$fault'"
  }
}
write_db $out_file
