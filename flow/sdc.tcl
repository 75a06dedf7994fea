set start_stage 8_final
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# STANDALONE CONSTRAINTS OF ONE GRADE
# The port budgets are read off the routed tree's mean arrival, so the written files carry them as
# numbers and source nothing.
read_spef $pd_dir/8_final.spef
source $flow_dir/modes.tcl
set grade [env_or SDC_GRADE ""]
foreach mode {func capture shift} {
  write_sdc -mode $mode $pd_dir/8_final$grade.$mode.sdc
}
