set start_stage 7_eco
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
  set start_stage $::env(FINISH_FROM)
}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/routing.tcl

set block [ord::get_db_block]
set final $pd_dir/8_final
write_db $final.odb
write_def $final.def

# NETLIST
# Taps, fill and decaps carry no logic and stay out of the netlist.
set physical_cells {}
foreach flavour $flavours {
  foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${cell}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical_cells $final.v

# SPARE LIST
# Name, cell and place of every spare, for the hand-off set.
set spare_file [open $final.spares.csv w]
puts $spare_file "name,cell,x_um,y_um,orient"
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
close $spare_file

# PARASITICS
# ASAP7 has one set of extraction rules, which serves both corners.
extract_routed $final.spef

# ABSTRACT
write_abstract_lef $final.lef

# GDS
# The register file ships with no layout, so its LEF abstract stands in for it in the stream. The merge
# needs a Python with the klayout module: PYTHON_EXE where it is set, else python3.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour $flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend lef_files $platform_dir/lef/fakeregfile_128x64.lef
set merge [list [env_or PYTHON_EXE python3] $flow_dir/merge_gds.py --def $final.def \
  --tech $platform_dir/KLayout/asap7.lyt --allow-missing fakeregfile_* --out $final.gds]
foreach file $lef_files {
  lappend merge --lef $file
}
foreach file $gds_files {
  lappend merge --gds $file
}
puts [exec {*}$merge 2>@1]
