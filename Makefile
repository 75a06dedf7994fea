SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# DESIGN
DESIGN := knysna_bin
LANES ?= 16
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_ALL := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc

# BUILD TREE
BUILD := build
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk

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
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(SDC_FUNC),$(RTL_FILES))
	$(call count_cells,$@,$(SYNTH_DIR)/reports/counts.txt)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# The floorplan and placement scripts start from the netlist and the previous stage's database in PD_DIR.
# Placement writes 2_global_place, 3_repair_design and 4_placed; the stages after it are in flow/stages.mk.
include flow/stages.mk
include eco/eco.mk

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/setup.tcl flow/scan.tcl flow/pdn.tcl $(SDC_FUNC)
PLACE_INPUTS := flow/place.tcl flow/setup.tcl flow/scan.tcl $(SDC_FUNC)
PLACED := $(PD_DIR)/4_placed
export PD_NETLIST := $(abspath $(SYNTH_NETLIST))
export PD_SDC := $(abspath $(SDC_FUNC))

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

.PHONY: equivalence-synth equivalence early early-synth check-floorplan
equivalence-synth: $(SYNTH_NETLIST)
	$(call prove_equal,$(EQ_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(LANES),$(RTL_FILES))

equivalence: $(PLACED).v
	$(call prove_equal,$(EQ_DIR)/place,$(PLACED).v,$(SYNTH_DIR)/stages,$(LANES),$(RTL_FILES))

early: $(PLACED).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED).def --out $(EARLY_DIR)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR)-synth

check-floorplan: $(PLACED).odb
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PLACED).odb $(PIN) $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan.log)

# SIGN-OFF
# The hand-off set goes to integration in one folder: GDS, abstract, final netlist, SPEF, the SDC of each
# mode and Liberty views of each mode at both corners, with the power figures and a manifest. It reads the
# power runs' reports, so they must exist for the final layout.
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_REPORTS := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: handoff signoff
handoff: layout-final layout-views
	$(PYTHON) scripts/handoff.py --design $(DESIGN) --layout $(PD_DIR) --reports $(SIGNOFF_REPORTS) \
	  --out $(HANDOFF_DIR)

# The release is the functional ECO on release 1.0's database (eco/eco.mk): make signoff builds release
# 1.0's layout, applies the ECO and signs off the result. SIGNOFF_FLAGS=--release gives the release run.
signoff: eco-signoff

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

.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { \
	  local name=$$1; shift; \
	  echo "=== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "=== $$name: passed"; \
	  else failed=$$((failed + 1)); echo "=== $$name: FAILED"; fi; \
	}; \
	step function signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR); \
	step eco-sources $(MAKE) --no-print-directory eco-src; \
	step eco-shift-groups $(MAKE) --no-print-directory check-shift-groups CHECK_DIR=$(BUILD)/checks; \
	step eco-function signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants,faults \
	  --out $(CI_SIGNOFF_DIR)-eco; \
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
