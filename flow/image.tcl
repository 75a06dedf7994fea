set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pd_dir [file normalize [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "$root_dir/build/pd"}]]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "8_final"}]
set def_file $pd_dir/$stage.def

# The picture is drawn from the DEF, so any placer's result can be shown.
set handle [open $def_file]
set def_text [read $handle]
close $handle
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  if {[regexp "_ASAP7_75t_${flavour} " $def_text]} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}
unset def_text
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

# LAYOUT VIEW
# Cells, macros and the upper signal layers, without the supply mesh, which would cover everything. The
# spare cells are highlighted.
set image $pd_dir/$stage.png
set views [subst -nocommands {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  save_image -width 900 $image
}]
gui::show $views false
puts "Image: $image"
