# COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; eqcheck --version; poppy --version

# SYNTHESIS
# $(call synthesize,OUT_DIR,LANES,SDC,RTL_FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) 2>&1 | tee $(1)/synth.log

# $(call count_cells,NETLIST,REPORT)
count_cells = $(GATESYN) counts --top knysna_bin $(foreach lib,$(COUNT_LIBS),--lib $(lib)) -o $(2) $(1)
COUNT_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# LAYOUT
# The flow's hooks for the router's own commands.
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYPNR) -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# EQUIVALENCE
# $(call prove_equal,WORK_DIR,NETLIST,HINTS_DIR,LANES,RTL_FILES)
prove_equal = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# $(call write_netlist,DATABASE,NETLIST,SCRIPT_STEM)
write_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(3).tcl && \
  $(LAYPNR) -no_splash -exit -log $(3).log $(3).tcl
