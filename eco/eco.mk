# FUNCTIONAL ECO
# Release 1.1 is release 1.0's routed database with a new shift-phase logic. The RTL and testbench changes
# are patches, applied here to a copy of the sources, and the layout change is a script on the final
# database that the frozen flow builds in PD_DIR. Paths are fixed, since the ECO's design file names them.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PD := $(ECO_DIR)/pd
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := eco/shift_phase.patch eco/testbench.patch
ECO_DESIGN := eco/design.json
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_REPORTS := $(ECO_DIR)/signoff
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_BASE_DIR ?= $(BUILD)/pd

# PATCHED SOURCES
$(ECO_STAMPS)/src.hash: FORCE
	$(call content_stamp,$(RTL_FILES) tb/knysna_bin_tb.sv $(ECO_PATCHES) $(ECO_DESIGN))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) tb/knysna_bin_tb.sv $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence check compares the ECO's final netlist with this netlist.
$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.hash
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(SDC_FUNC),$(ECO_RTL))

# LAYOUT
# The ECO starts from a copy of release 1.0's final database, parasitics and chain list, which the
# sign-off's frozen check also reads.
$(ECO_PD)/stamps/func_eco.hash: $(ECO_BASE_DIR)/8_final.odb FORCE
	$(call content_stamp,$(ECO_BASE_DIR)/stamps/final.hash eco/shift_phase.tcl $(LAYOUT_SHARED))

$(ECO_PD)/7_func_eco.odb: $(ECO_PD)/stamps/func_eco.hash
	@mkdir -p $(ECO_PD)/logs
	cp $(ECO_BASE_DIR)/8_final.odb $(ECO_PD)/0_base.odb
	cp $(ECO_BASE_DIR)/8_final.def $(ECO_PD)/0_base.def
	cp $(ECO_BASE_DIR)/8_final.spef $(ECO_PD)/0_base.spef
	cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_PD)/scan_chains.txt
	PD_DIR=$(abspath $(ECO_PD)) $(PIN) $(call run_layout,eco/shift_phase.tcl,$(ECO_PD)/logs/7_func_eco.log)

# The stages after the ECO are the flow's own, run in the ECO's folder.
ECO_MAKE = $(MAKE) --no-print-directory PD_DIR=$(ECO_PD) ECO_BASE_DIR=$(ECO_BASE_DIR) FINAL_FROM=7_func_eco FINAL_FROM_STAMP=func_eco \
  CHECK_DIR=$(ECO_CHECK_DIR) REPORT_DIR=$(ECO_DIR)/reports

.PHONY: eco-src eco-synth eco-layout eco-final eco-checks eco-report-clocks eco-handoff eco-signoff
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)
eco-layout: $(ECO_PD)/7_func_eco.odb

eco-final: $(ECO_SRC)/patched $(ECO_SYNTH) $(ECO_PD)/7_func_eco.odb
	$(ECO_MAKE) layout-final layout-views

# The layout checks on the ECO's final layout, and the shift group check on its RTL.
eco-checks: eco-final
	@failed=0; \
	$(ECO_MAKE) checks || failed=$$((failed + 1)); \
	$(ECO_MAKE) check-shift-groups || failed=$$((failed + 1)); \
	test $$failed -eq 0

eco-report-clocks: eco-final
	$(ECO_MAKE) report-clocks

eco-handoff: eco-final
	$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF) SIGNOFF_REPORTS=$(ECO_REPORTS)

# The ECO's sign-off, with both power variants beside it, the project's checks and the hand-off set.
eco-signoff:
	@failed=0; \
	step() { \
	  echo "=== $$1"; shift; \
	  if "$$@"; then :; else failed=$$((failed + 1)); echo "=== FAILED: $$*"; fi; \
	}; \
	finish() { \
	  wait $$1; local status=$$?; cat $$2; return $$status; \
	}; \
	step "ECO layout and views" $(MAKE) --no-print-directory eco-final; \
	mkdir -p $(ECO_REPORTS); \
	signoff run signoff/power_func_eco.toml --only power,ir --out $(ECO_REPORTS)/power_func \
	  > $(ECO_REPORTS)/power_func.log 2>&1 & func_pid=$$!; \
	signoff run signoff/power_shift_eco.toml --only power,ir --out $(ECO_REPORTS)/power_shift \
	  > $(ECO_REPORTS)/power_shift.log 2>&1 & shift_pid=$$!; \
	step "sign-off" signoff run signoff/$(DESIGN)_eco.toml $(ECO_SIGNOFF_FLAGS); \
	step "power in function" finish $$func_pid $(ECO_REPORTS)/power_func.log; \
	step "power in shift" finish $$shift_pid $(ECO_REPORTS)/power_shift.log; \
	step "project checks" $(MAKE) --no-print-directory eco-checks; \
	step "hand-off" $(MAKE) --no-print-directory eco-handoff; \
	echo "ECO sign-off: $$failed failed"; \
	test $$failed -eq 0
