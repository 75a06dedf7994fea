set root_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pd_dir [file normalize [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "$root_dir/build/eco/pd"}]]
set def_file $pd_dir/8_final.def

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

# USED SPARES AND NEW NETS
set handle [open $pd_dir/used_spares.txt]
set used [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|$)}]
close $handle
if {[llength $used] == 0} {
  error "no used spares listed in $pd_dir/used_spares.txt"
}

# LAYOUT VIEW
# As release 2.1's picture, with the tied spares in the first highlight colour, the used spares in the
# second and the nets that the change made in the third.
set image $pd_dir/8_final_eco.png
set selections {}
foreach name $used {
  append selections "select -type Inst -name $name -highlight 1\n"
}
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
  $selections
  select -type Net -name saturat* -highlight 2
  select -type Net -name status_* -highlight 2
  save_image -width 900 $image
}]
gui::show $views false
puts "Image: $image"
