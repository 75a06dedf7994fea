set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design knysna_bin

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pd_dir [file normalize [env_or PD_DIR $root_dir/build/pd]]
set netlist [file normalize [env_or PD_NETLIST $root_dir/build/synth/$design.v]]
set func_sdc [file normalize [env_or PD_SDC $root_dir/constraints/func.sdc]]
file mkdir $pd_dir
set_thread_count [env_or PD_THREADS 8]

# TECHNOLOGY AND CELLS
# All three threshold flavours are read. The clock tree and the repairs take regular and low threshold
# cells, and super-low threshold cells enter only by the threshold swaps (vt_swap.tcl).
if {![file exists $netlist]} {
  error "netlist $netlist not found"
}
set flavours {R L SL}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# CORNERS
# The regfile has a single typical view; it stands in at both corners and
# the constraints derate it.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# DESIGN
# A stage after the floorplan names the database it starts from.
if {[info exists start_stage]} {
  read_db $pd_dir/$start_stage.odb
} else {
  read_verilog $netlist
  link_design $design
}
if {![file exists $func_sdc]} {
  error "constraints $func_sdc not found"
}
# A constraint whose object is missing is only a warning to the timer; the
# flow stops on it instead.
utl::teeStringBegin
read_sdc $func_sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]* not found[^\n]*} $sdc_messages]
if {$unmatched ne {}} {
  error "constraints name objects that do not exist: [join $unmatched {; }]"
}

# PARASITICS
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. Values are those of the kit's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# CELLS
# Repairs keep to the regular and low thresholds, so that super-low threshold cells enter only where the
# swaps put them, under their share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
source $flow_dir/vt_swap.tcl

# HOOKS
# Hold repair of the ends whose hold slack is under the margin, in OpenROAD's plain form. The layout
# tool in use also pads ends that meet the margin narrowly under this form (tools/README.rst), so the file
# that LAYOUT_HOOKS names replaces it with that tool's form that mends only the ends under the margin.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[env_or LAYOUT_HOOKS ""] ne ""} {
  source $::env(LAYOUT_HOOKS)
}
