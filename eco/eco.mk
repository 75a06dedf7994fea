# METAL-ONLY ECO
# Release 2.2 is release 2.1's routed database with STATUS bit 7 wired from the spare cells. The RTL and
# testbench changes are patches, applied here to a copy of the sources, and the layout change is a script on
# the final database that the frozen flow builds in PD_DIR. Paths are fixed, since the ECO's design files
# name them.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := eco/flush_writer.patch eco/config_regs.patch eco/knysna_bin.patch eco/testbench.patch
ECO_DESIGN := eco/design.json
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# PATCHED SOURCES
$(ECO_STAMPS)/src.hash: FORCE
	$(call content_stamp,$(RTL_FILES) tb/knysna_bin_tb.sv $(ECO_PATCHES) $(ECO_DESIGN))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) tb/knysna_bin_tb.sv $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence check compares the ECO's final netlist with this netlist.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.hash
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(SYNTH_SDC),$(ECO_RTL))

# LAYOUT
# The change starts from a copy of release 2.1's final database, parasitics and chain list, which the
# sign-off's frozen check also reads (as the DEF). It writes 7_eco in the ECO's folder, and the flow's own
# final stage and views follow there.
ECO_PD := $(ECO_DIR)/pd
ECO_BASE_DIR ?= $(PD_DIR)
ECO_SCRIPT := eco/saturation.tcl

$(ECO_PD)/stamps/eco.hash: $(ECO_BASE_DIR)/8_final.odb FORCE
	$(call content_stamp,$(ECO_BASE_DIR)/stamps/final.hash $(ECO_SCRIPT) flow/scan.tcl $(LAYOUT_SHARED))

$(ECO_PD)/7_eco.odb: $(ECO_PD)/stamps/eco.hash
	@mkdir -p $(ECO_PD)/logs
	cp $(ECO_BASE_DIR)/8_final.odb $(ECO_PD)/0_base.odb
	cp $(ECO_BASE_DIR)/8_final.def $(ECO_PD)/0_base.def
	cp $(ECO_BASE_DIR)/8_final.spef $(ECO_PD)/0_base.spef
	cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_PD)/scan_chains.txt
	cp $(ECO_BASE_DIR)/spares.csv $(ECO_PD)/spares.csv
	PD_DIR=$(abspath $(ECO_PD)) $(PIN) $(call run_layout,$(ECO_SCRIPT),$(ECO_PD)/logs/7_eco.log)

# The ECO's folder has no stages before 7_eco, so make takes it as it stands there.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_PD)/7_eco.odb PD_DIR=$(ECO_PD) ECO_BASE_DIR=$(ECO_BASE_DIR) \
  CHECK_DIR=$(ECO_DIR)/checks REPORT_DIR=$(ECO_DIR)/reports USED_SPARES=$(abspath $(ECO_PD))/used_spares.txt

.PHONY: eco-synth eco-layout eco-final
eco-synth: $(ECO_SYNTH)
eco-layout: $(ECO_PD)/7_eco.odb

eco-final: $(ECO_SRC)/patched $(ECO_SYNTH) $(ECO_PD)/7_eco.odb
	$(ECO_MAKE) layout-final layout-views

# CHECKS OF THE CHANGED LAYOUT
# Release 2.1's checks with the change's used spares, the floorplan and scan check on the final layout, the
# checks' failing demonstrations on a used spare, and the shift group check on the patched RTL. Each runs to
# its end, and the target fails if any of them did.
ECO_CHECKS := clock-tree slvt hold-buffers utilization shift-timing spares spares-faults reset-x scan-shift \
  floorplan-final spares-used-faults scan-used-faults

.PHONY: eco-checks eco-handoff
eco-checks: eco-final
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  $(ECO_MAKE) check-$$check || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory check-shift-groups RTL_DIR=$(ECO_SRC)/rtl CHECK_DIR=$(ECO_DIR)/checks \
	  || failed=$$((failed + 1)); \
	echo "project checks of the change: $$failed failed"; \
	test $$failed -eq 0

# The hand-off set of release 2.2 comes from the changed layout, with the change's power runs and its spare
# list marking the used spares.
eco-handoff: eco-final
	$(PYTHON) scripts/handoff.py --design $(DESIGN) --layout $(ECO_PD) --reports $(SIGNOFF_REPORTS) \
	  --variant _eco --used-spares $(ECO_PD)/used_spares.txt --out $(HANDOFF_DIR)

# PICTURE
# The changed layout as the README's picture, with the used spares and the new nets marked.
.PHONY: eco-image
eco-image: eco-final
	PD_DIR=$(abspath $(ECO_PD)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit eco/image.tcl
	convert $(ECO_PD)/8_final_eco.png -colors 16 -strip doc/layout.png

# TIMING OF THE CHANGED PATHS
# Every endpoint whose paths the change loads or creates, with its slack on release 2.1's layout and on the
# change: setup at SS at 909 and 833 ps, hold at FF in function and capture. One corner a session.
ECO_PATH_DIR := $(ECO_DIR)/reports/paths
ECO_PATH_RUNS := func:slow func_1200:slow func:fast capture:fast

.PHONY: eco-report-paths
eco-report-paths: eco-final
	@mkdir -p $(ECO_PATH_DIR)
	for run in $(ECO_PATH_RUNS); do \
	  sdc=$${run%:*}; corner=$${run#*:}; \
	  CHECK_DB=$(ECO_PD)/8_final.odb REPORT_SDC=constraints/$$sdc.sdc REPORT_CORNER=$$corner \
	    ECO_NETS=$(ECO_PD)/rerouted_nets.txt REPORT_FILE=$(ECO_PATH_DIR)/after_$${sdc}_$$corner.csv $(PIN) \
	    $(call run_layout,scripts/report_eco_paths.tcl,$(ECO_PATH_DIR)/after_$${sdc}_$$corner.log) || exit 1; \
	  tail -n +2 $(ECO_PATH_DIR)/after_$${sdc}_$$corner.csv | cut -d, -f1 > $(ECO_PATH_DIR)/endpoints.txt; \
	  CHECK_DB=$(ECO_BASE_DIR)/8_final.odb REPORT_SDC=constraints/$$sdc.sdc REPORT_CORNER=$$corner \
	    ECO_ENDPOINTS=$(ECO_PATH_DIR)/endpoints.txt REPORT_FILE=$(ECO_PATH_DIR)/before_$${sdc}_$$corner.csv $(PIN) \
	    $(call run_layout,scripts/report_eco_paths.tcl,$(ECO_PATH_DIR)/before_$${sdc}_$$corner.log) || exit 1; \
	done
	$(PYTHON) scripts/eco_paths_table.py --reports $(ECO_PATH_DIR) --out $(ECO_PATH_DIR)/eco_paths.csv

# CLOCK AND SLACK REPORT OF THE CHANGED LAYOUT
.PHONY: eco-report-clocks
eco-report-clocks: eco-final
	$(ECO_MAKE) report-clocks
