SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# DESIGN
DESIGN := knysna_bin
LANES ?= 16
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc
SDC_ALL := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/func_1200.sdc \
  constraints/capture_1200.sdc

# BUILD TREE
BUILD := build
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk

# The layout scripts take their thread count from the environment, so that THREADS pins it too.
export PD_THREADS := $(THREADS)

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stage's inputs and
# settings are hashed into a stamp, which is rewritten only when the hash differs.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(SYNTH_SDC),$(RTL_FILES))
	$(call count_cells,$@,$(SYNTH_DIR)/reports/counts.txt)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# The floorplan and placement scripts start from the netlist and the previous stage's database in PD_DIR.
# Placement writes 2_global_place, 3_repair_design and 4_placed. The stages after it are in flow/stages.mk.
# One layout serves both speed grades. It is built against the 1.2 GHz constraints, which are tighter
# at every port and crossing. Shift has one set of constraints for both grades.
LAYOUT_SDC_FUNC := constraints/func_1200.sdc
LAYOUT_SDC_CAPTURE := constraints/capture_1200.sdc
LAYOUT_SDC_SHIFT := constraints/shift.sdc
LAYOUT_SDC := $(sort $(LAYOUT_SDC_FUNC) $(LAYOUT_SDC_CAPTURE) $(LAYOUT_SDC_SHIFT) $(SDC_ALL))
export PD_NETLIST := $(abspath $(SYNTH_NETLIST))
export PD_SDC := $(abspath $(LAYOUT_SDC_FUNC))
export PD_SDC_CAPTURE := $(abspath $(LAYOUT_SDC_CAPTURE))
export PD_SDC_SHIFT := $(abspath $(LAYOUT_SDC_SHIFT))

include flow/stages.mk

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/setup.tcl flow/scan.tcl flow/pdn.tcl flow/spares.tcl $(LAYOUT_SDC)
PLACE_INPUTS := flow/place.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/synchronizers.tcl $(LAYOUT_SDC)
PLACED := $(PD_DIR)/4_placed

# The layout's stamps live in PD_DIR, so that each layout folder keeps its own.
$(PD_STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS))

$(PD_DIR)/1_floorplan.odb: $(PD_STAMPS)/floorplan.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/floorplan.tcl,$(PD_LOGS)/1_floorplan.log)

$(PD_STAMPS)/place.hash: $(PD_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(PLACED).odb: $(PD_STAMPS)/place.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/place.tcl,$(PD_LOGS)/4_placed.log)

# The equivalence proof reads the placed design as a netlist.
$(PLACED).v: $(PLACED).odb
	$(call write_netlist,$(PLACED).odb,$@,$(PD_DIR)/write_netlist)

.PHONY: floorplan place cts route eco final views
floorplan: $(PD_DIR)/1_floorplan.odb
place: $(PLACED).odb
cts: layout-cts
route: layout-route
eco: layout-eco
final: layout-final
views: layout-views

# CHECKS
EQ_DIR := $(BUILD)/equivalence
EARLY_DIR := $(BUILD)/signoff-early
GRADES := $(DESIGN) $(DESIGN)_1200

.PHONY: equivalence-synth equivalence early early-synth check-floorplan
equivalence-synth: $(SYNTH_NETLIST)
	$(call prove_equal,$(EQ_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(LANES),$(RTL_FILES))

equivalence: $(PLACED).v
	$(call prove_equal,$(EQ_DIR)/place,$(PLACED).v,$(SYNTH_DIR)/stages,$(LANES),$(RTL_FILES))

# Each grade's constraints are held to that grade's limits, both on the one placed layout.
early: $(PLACED).odb
	@failed=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --early $(PLACED).def --out $(EARLY_DIR)/$$grade || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

early-synth: $(SYNTH_NETLIST)
	@failed=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR)-synth/$$grade || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The placed layout is held to the floorplan and scan rules, and its spare cells to their list. A change's
# list of used spares (USED_SPARES) makes its spare flops scan flops.
check-floorplan: $(PLACED).odb
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	CHECK_DB=$(PLACED).odb USED_SPARES=$(USED_SPARES) $(PIN) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan.log) || status=1; \
	CHECK_DB=$(PLACED).odb USED_SPARES=$(USED_SPARES) CHECK_REPORT=$(CHECK_DIR)/spares_placed.rpt $(PIN) \
	  $(call run_layout,scripts/check_spares.tcl,$(CHECK_DIR)/spares_placed.log) || status=1; \
	exit $$status

include scripts/checks.mk

# SIGN-OFF
# The hand-off set goes to integration in one folder: GDS, abstract, final netlist, SPEF and Liberty views
# of each mode at both corners for both grades, the SDC of each mode for each grade, the power figures of
# both grades and a manifest. It reads the power runs' reports, so they must exist for the final layout.
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_REPORTS := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: handoff signoff
handoff: layout-final layout-views
	$(PYTHON) scripts/handoff.py --design $(DESIGN) --layout $(PD_DIR) --reports $(SIGNOFF_REPORTS) \
	  --out $(HANDOFF_DIR)

# The layout is signed off at 1.1 GHz, then at 1.2 GHz, each grade with its power variants beside it.
# The next grade starts only when the last one's runs have ended, because two whole sign-offs do not fit
# in memory together. Every step runs, and the target fails if any step failed.
# SIGNOFF_FLAGS=--release gives the release run.
signoff:
	@failed=0; \
	step() { \
	  echo "=== $$1"; shift; \
	  if "$$@"; then :; else failed=$$((failed + 1)); echo "=== FAILED: $$*"; fi; \
	}; \
	finish() { \
	  wait $$1; local status=$$?; cat $$2; return $$status; \
	}; \
	grade() { \
	  local config=$$1 func_power=$$2 shift_power=$$3; \
	  signoff run signoff/$$func_power.toml --only power,ir --out $(SIGNOFF_REPORTS)/$$func_power \
	    > $(SIGNOFF_REPORTS)/$$func_power.log 2>&1 & local func_pid=$$!; \
	  signoff run signoff/$$shift_power.toml --only power,ir --out $(SIGNOFF_REPORTS)/$$shift_power \
	    > $(SIGNOFF_REPORTS)/$$shift_power.log 2>&1 & local shift_pid=$$!; \
	  step "sign-off $$config" signoff run signoff/$$config.toml $(SIGNOFF_FLAGS); \
	  step "power in function, $$config" finish $$func_pid $(SIGNOFF_REPORTS)/$$func_power.log; \
	  step "power in shift, $$config" finish $$shift_pid $(SIGNOFF_REPORTS)/$$shift_power.log; \
	}; \
	step "layout and views" $(MAKE) --no-print-directory layout-final layout-views; \
	mkdir -p $(SIGNOFF_REPORTS); \
	grade $(DESIGN) power_func power_shift; \
	grade $(DESIGN)_1200 power_func_1200 power_shift_1200; \
	step "project checks" $(MAKE) --no-print-directory checks; \
	step "shift group check" $(MAKE) --no-print-directory check-shift-groups; \
	step "hand-off" $(MAKE) --no-print-directory handoff; \
	echo "sign-off: $$failed failed"; \
	test $$failed -eq 0

# PROTOCOL MODELS
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing" >&2
	@exit 1
endif

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, so that one landing shows all that is broken.
CI_SIGNOFF_DIR := $(BUILD)/signoff-ci
# The faster grade differs from the first only in its period, so CI runs its bench alone; the whole
# sign-off runs every function check at both grades.
CI_FUNCTION := lock,design,bench,coverage,mutants,faults
CI_FUNCTION_1200 := lock,design,bench

.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { \
	  local name=$$1; shift; \
	  echo "=== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "=== $$name: passed"; \
	  else failed=$$((failed + 1)); echo "=== $$name: FAILED"; fi; \
	}; \
	step function signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION) --out $(CI_SIGNOFF_DIR)/$(DESIGN); \
	step function-1200 signoff run signoff/$(DESIGN)_1200.toml --only $(CI_FUNCTION_1200) \
	  --out $(CI_SIGNOFF_DIR)/$(DESIGN)_1200; \
	step shift-groups $(MAKE) --no-print-directory check-shift-groups CHECK_DIR=$(BUILD)/checks; \
	step edges $(MAKE) --no-print-directory check-edges CHECK_DIR=$(BUILD)/checks; \
	step synthesis $(MAKE) --no-print-directory synth; \
	step placement $(MAKE) --no-print-directory place; \
	step equivalence $(MAKE) --no-print-directory equivalence; \
	step early-signoff $(MAKE) --no-print-directory early; \
	step floorplan-check $(MAKE) --no-print-directory check-floorplan; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HOUSEKEEPING
.PHONY: versions clean
versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(PD_DIR) $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/signoff-* $(CHECK_DIR) \
	  $(HANDOFF_DIR) $(HANDOFF_DIR).partial
