source [file join [file dirname [file normalize [info script]]] .. .. .. scripts check_common.tcl]

# A copy of the final layout with the second stage of the first synchronizer by name moved 20 um along
# the row, towards the core's middle, for the synchronizer check to fail on.
set out_file [env_or BAD_DB ""]
if {$out_file eq ""} {
  error "BAD_DB is not set"
}
set shift_um 20.0

read_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seconds [lsort [lmap inst [$block getInsts] {
  expr {[string match *.u_second [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {$seconds eq {}} {
  error "the layout holds no synchronizer second stage"
}
set inst [$block findInst [lindex $seconds 0]]
set core [$block getCoreArea]
lassign [$inst getLocation] x y
set shift [expr {round($shift_um * $dbu)}]
if {$x > ([$core xMin] + [$core xMax]) / 2} {
  set shift [expr {-$shift}]
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus $status
puts [format "bad layout: %s moved %.1f um in x" [string map {\\ {}} [regsub {\.u_second$} [$inst getName] {}]] \
  [expr {$shift / double($dbu)}]]
write_db $out_file
