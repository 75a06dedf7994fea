source [file join [file dirname [file normalize [info script]]] .. .. .. scripts check_common.tcl]

# A copy of the final layout with one fault of the kind that SPARE_FAULT names, for the spare-cell check
# to fail on: moved (the first listed spare two sites to the east), joined (the output of the first
# spare inverter onto the net of the first logic cell's output), resized (that inverter to INVx3) or
# removed (the first spare buffer).
set fault [env_or SPARE_FAULT ""]
set out_file [env_or BAD_DB ""]
if {$out_file eq ""} {
  error "BAD_DB is not set"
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
  default {
    error "SPARE_FAULT must be moved, joined, resized or removed, not '$fault'"
  }
}
write_db $out_file
