# LAYOUT AFTER PLACEMENT
# Included by the Makefile after tools/tools.mk. Each stage reads the database of the one before it from
# PD_DIR and writes its own there: 5_cts, 6_route, 7_eco, 8_final, then the Liberty views.
include tools/simulate.mk

PD_DIR ?= $(BUILD)/pd
PD_LOGS := $(PD_DIR)/logs
CHECK_DIR ?= $(BUILD)/checks
PYTHON ?= python3
# A prefix that pins a run to cores, such as "taskset -c 0-7"
PIN ?=
export PD_DIR

LAYOUT_SHARED := flow/setup.tcl flow/modes.tcl flow/routing.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC)
PD_STAMPS := $(PD_DIR)/stamps

# Each stage after placement is redone when its inputs change in content, as synthesis and placement are:
# its stamp hashes the previous stage's stamp with its own scripts and constraints.
$(PD_STAMPS)/cts.hash: $(PD_DIR)/4_placed.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/place.hash flow/cts.tcl $(LAYOUT_SHARED))

$(PD_DIR)/5_cts.odb: $(PD_STAMPS)/cts.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/cts.tcl,$(PD_LOGS)/5_cts.log)

$(PD_STAMPS)/route.hash: $(PD_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/cts.hash flow/route.tcl $(LAYOUT_SHARED))

$(PD_DIR)/6_route.odb: $(PD_STAMPS)/route.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/route.tcl,$(PD_LOGS)/6_route.log)

$(PD_STAMPS)/eco.hash: $(PD_DIR)/6_route.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/route.hash flow/eco.tcl $(LAYOUT_SHARED))

$(PD_DIR)/7_eco.odb: $(PD_STAMPS)/eco.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/eco.tcl,$(PD_LOGS)/7_eco.log)

$(PD_STAMPS)/final.hash: $(PD_DIR)/7_eco.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/eco.hash flow/finish.tcl flow/merge_gds.py $(LAYOUT_SHARED))

$(PD_DIR)/8_final.odb: $(PD_STAMPS)/final.hash
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/finish.tcl,$(PD_LOGS)/8_final.log)

# TIMING VIEWS
# One Liberty view for each mode at each corner, named $(DESIGN)_MODE_SS.lib and _FF.lib. A mode's views
# are redone when the final stage or that mode's constraints change.
VIEW_MODES := func capture shift
VIEW_CORNERS := SS FF
VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(PD_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

$(VIEW_MODES:%=$(PD_STAMPS)/views_%.hash): $(PD_STAMPS)/views_%.hash: $(PD_DIR)/8_final.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/final.hash flow/views.tcl $(LAYOUT_SDC))

# $(call write_view,MODE,CORNER)
define write_view
	@mkdir -p $(PD_LOGS)
	VIEW_MODE=$(1) VIEW_CORNER=$(or $(if $(filter SS,$(2)),slow),$(if $(filter FF,$(2)),fast),$(error no corner $(2))) $(PIN) \
	  $(call run_layout,flow/views.tcl,$(PD_LOGS)/view_$(1)_$(2).log)
endef

$(PD_DIR)/$(DESIGN)_func_%.lib: $(PD_STAMPS)/views_func.hash
	$(call write_view,func,$*)

$(PD_DIR)/$(DESIGN)_capture_%.lib: $(PD_STAMPS)/views_capture.hash
	$(call write_view,capture,$*)

$(PD_DIR)/$(DESIGN)_shift_%.lib: $(PD_STAMPS)/views_shift.hash
	$(call write_view,shift,$*)

# CONSTRAINTS OF EACH GRADE
# Standalone SDC files of each mode, with the port budgets read off the routed tree: 8_final.MODE.sdc for
# the 1.1 GHz grade and 8_final_1200.MODE.sdc for the 1.2 GHz grade.
GRADE_SDCS := $(foreach grade,_1100 _1200,$(foreach mode,$(VIEW_MODES),$(PD_DIR)/8_final$(subst _1100,,$(grade)).$(mode).sdc))

$(PD_STAMPS)/sdc_1100.hash $(PD_STAMPS)/sdc_1200.hash: $(PD_STAMPS)/sdc_%.hash: $(PD_DIR)/8_final.odb FORCE
	$(call content_stamp,$(PD_STAMPS)/final.hash flow/sdc.tcl $(SDC_ALL))

$(VIEW_MODES:%=$(PD_DIR)/8_final.%.sdc) &: $(PD_STAMPS)/sdc_1100.hash
	@mkdir -p $(PD_LOGS)
	PD_SDC=$(abspath constraints/func.sdc) PD_SDC_CAPTURE=$(abspath constraints/capture.sdc) \
	  PD_SDC_SHIFT=$(abspath constraints/shift.sdc) SDC_GRADE= $(PIN) \
	  $(call run_layout,flow/sdc.tcl,$(PD_LOGS)/sdc_1100.log)

$(VIEW_MODES:%=$(PD_DIR)/8_final_1200.%.sdc) &: $(PD_STAMPS)/sdc_1200.hash
	@mkdir -p $(PD_LOGS)
	PD_SDC=$(abspath constraints/func_1200.sdc) PD_SDC_CAPTURE=$(abspath constraints/capture_1200.sdc) \
	  PD_SDC_SHIFT=$(abspath constraints/shift.sdc) SDC_GRADE=_1200 $(PIN) \
	  $(call run_layout,flow/sdc.tcl,$(PD_LOGS)/sdc_1200.log)

# POWER SOURCES
# The bump feed points of the final layout are committed for the IR analysis. power-sources writes them
# afresh, and check-power-sources fails when they differ from the committed file.
POWER_SOURCES := signoff/power_sources.toml

$(PD_DIR)/power_sources.toml: $(PD_DIR)/8_final.odb flow/sources.tcl flow/bumps.tcl
	@mkdir -p $(PD_LOGS)
	$(PIN) $(call run_layout,flow/sources.tcl,$(PD_LOGS)/power_sources.log)

.PHONY: power-sources check-power-sources
power-sources: $(PD_DIR)/power_sources.toml
	cp $< $(POWER_SOURCES)

check-power-sources: $(PD_DIR)/power_sources.toml
	@if cmp -s $< $(POWER_SOURCES); then \
	  echo "PASS power_sources: $(POWER_SOURCES) matches the final layout's bumps"; \
	else \
	  diff $(POWER_SOURCES) $< | head -20 || true; \
	  echo "FAIL power_sources: $(POWER_SOURCES) differs from the final layout's bumps"; exit 1; \
	fi

.PHONY: layout-cts layout-route layout-eco layout-final layout-views
layout-cts: $(PD_DIR)/5_cts.odb
layout-route: $(PD_DIR)/6_route.odb
layout-eco: $(PD_DIR)/7_eco.odb
layout-final: $(PD_DIR)/8_final.odb
layout-views: $(VIEWS) $(GRADE_SDCS)

# PROJECT CHECKS
# Each prints one PASS or FAIL line and fails the target on a miss or when it cannot run.
LAYOUT_CHECKS := clock-tree slvt hold-buffers utilization shift-timing spares synchronizers
.PHONY: $(LAYOUT_CHECKS:%=check-%) check-reset-x check-scan-shift checks

$(LAYOUT_CHECKS:%=check-%): check-%: $(PD_DIR)/8_final.odb
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PD_DIR)/8_final.odb CHECK_WORK_DIR=$(CHECK_DIR) $(PIN) \
	  $(call run_layout,scripts/check_$(subst -,_,$*).tcl,$(CHECK_DIR)/$*.log)

# The reset check simulates the RTL until a final netlist exists.
check-reset-x:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_reset_x.py --netlist $(PD_DIR)/8_final.v --work $(CHECK_DIR)/reset_x

# The edge checks simulate the RTL: the first gclk edge after rst_n falls, and STATUS read on every edge
# across the end of a pass and of BIST.
.PHONY: check-edges
check-edges:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_edges.py --work $(CHECK_DIR)/edges

# The shift group check simulates the RTL in RTL_DIR. It has no prerequisite, so that a planted fault is
# checked as it stands.
RTL_DIR ?= rtl

.PHONY: check-shift-groups
check-shift-groups:
	@mkdir -p $(CHECK_DIR)
	$(PIN) $(PYTHON) scripts/check_shift_groups.py --rtl $(RTL_DIR) --work $(CHECK_DIR)/shift_groups

check-scan-shift: $(PD_DIR)/8_final.odb
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(PD_DIR)/8_final.v --chains $(PD_DIR)/scan_chains.txt \
	  --work $(CHECK_DIR)/scan_shift

# The spare-cell check must fail on copies of the final layout with a spare moved, joined to a logic net,
# resized or removed.
.PHONY: check-spares-faults
check-spares-faults: $(PD_DIR)/8_final.odb
	@mkdir -p $(CHECK_DIR)/spares_faults
	@missed=0; \
	for fault in moved joined resized removed; do \
	  CHECK_DB=$(PD_DIR)/8_final.odb SPARE_FAULT=$$fault BAD_DB=$(abspath $(CHECK_DIR))/spares_faults/$$fault.odb $(PIN) \
	    $(call run_layout,tests/cases/spares/bad_layout.tcl,$(CHECK_DIR)/spares_faults/$$fault.make.log) > /dev/null; \
	  status=0; \
	  CHECK_DB=$(CHECK_DIR)/spares_faults/$$fault.odb SPARE_LIST=$(PD_DIR)/spares.csv \
	    CHECK_REPORT=$(CHECK_DIR)/spares_faults/$$fault.rpt $(PIN) \
	    $(call run_layout,scripts/check_spares.tcl,$(CHECK_DIR)/spares_faults/$$fault.log) \
	    > $(CHECK_DIR)/spares_faults/$$fault.out || status=$$?; \
	  grep -E '^(PASS|FAIL) spares' $(CHECK_DIR)/spares_faults/$$fault.out | sed "s/^/  $$fault: /"; \
	  if [ $$status -ne 1 ]; then missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS spares_faults: the spare-cell check failed on all 4 bad layouts"; \
	else echo "FAIL spares_faults: the spare-cell check did not fail on $$missed of 4 bad layouts"; exit 1; fi

# The synchronizer check must fail on a copy of the final layout with one second stage moved 20 um, and
# name that pair in its verdict.
SYNC_FAULTS_DIR = $(CHECK_DIR)/synchronizers_faults

.PHONY: check-synchronizers-faults
check-synchronizers-faults: $(PD_DIR)/8_final.odb
	@mkdir -p $(SYNC_FAULTS_DIR)
	@status=0; \
	CHECK_DB=$(PD_DIR)/8_final.odb BAD_DB=$(abspath $(SYNC_FAULTS_DIR))/moved.odb $(PIN) \
	  $(call run_layout,tests/cases/synchronizers/bad_layout.tcl,$(SYNC_FAULTS_DIR)/moved.make.log) \
	  > $(SYNC_FAULTS_DIR)/moved.make.out 2>&1 || status=$$?; \
	pair=$$(sed -n 's/^bad layout: \([^ ]*\) moved .*/\1/p' $(SYNC_FAULTS_DIR)/moved.make.out); \
	if [ $$status -ne 0 ] || [ -z "$$pair" ]; then \
	  tail -2 $(SYNC_FAULTS_DIR)/moved.make.out; \
	  echo "FAIL synchronizers_faults: cannot run: the bad layout was not built"; exit 2; \
	fi; \
	grep '^bad layout:' $(SYNC_FAULTS_DIR)/moved.make.out | sed 's/^/  /'; \
	status=0; \
	CHECK_DB=$(SYNC_FAULTS_DIR)/moved.odb $(PIN) \
	  $(call run_layout,scripts/check_synchronizers.tcl,$(SYNC_FAULTS_DIR)/moved.log) \
	  > $(SYNC_FAULTS_DIR)/moved.out || status=$$?; \
	grep -E '^(PASS|FAIL) synchronizers' $(SYNC_FAULTS_DIR)/moved.out | sed 's/^/  moved: /'; \
	if [ $$status -eq 1 ] && grep '^FAIL synchronizers:' $(SYNC_FAULTS_DIR)/moved.out | grep -q -F -e "$$pair "; then \
	  echo "PASS synchronizers_faults: the synchronizer check failed on $$pair with its second stage moved 20 um"; \
	else \
	  echo "FAIL synchronizers_faults: the synchronizer check exited $$status on $$pair with its second stage moved 20 um, expected 1 naming it"; \
	  exit 1; \
	fi

# All checks run, each to its end, and the target fails if any of them did.
checks:
	@failed=0; \
	for check in $(LAYOUT_CHECKS) spares-faults synchronizers-faults reset-x edges scan-shift mean-arrival-faults; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "project checks: $$failed failed"; \
	test $$failed -eq 0

# CLOCK AND SLACK REPORT
# Insertion delay of each clock and the worst slack at the ports and inside, for the integration notes.
REPORT_DIR ?= $(BUILD)/reports

.PHONY: report-clocks
report-clocks: $(PD_DIR)/8_final.odb
	@mkdir -p $(REPORT_DIR)
	CHECK_DB=$(PD_DIR)/8_final.odb REPORT_DIR=$(REPORT_DIR) $(PIN) \
	  $(call run_layout,scripts/report_clocks.tcl,$(REPORT_DIR)/report_clocks.log)

# CLOSING REPORTS
# Setup endpoints under REPORT_THRESHOLD ps at SS by class, on any stage's database (REPORT_STAGE), and the
# register-file paths of the final layout with the what-if of a slow macro. Both default to the 1.2 GHz
# constraints; REPORT_SDC names others.
REPORT_STAGE ?= 8_final
REPORT_THRESHOLD ?= 0
REPORT_SDC ?= constraints/func_1200.sdc
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: report-endpoints report-macro-paths
report-endpoints: $(PD_DIR)/$(REPORT_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	CHECK_DB=$< REPORT_SDC=$(abspath $(REPORT_SDC)) REPORT_THRESHOLD=$(REPORT_THRESHOLD) REPORT_DIR=$(REPORT_DIR) \
	  REPORT_NAME=endpoints_$(REPORT_STAGE)_$(basename $(notdir $(REPORT_SDC))) $(PIN) \
	  $(call run_layout,scripts/report_endpoints.tcl,$(REPORT_DIR)/endpoints.log)

report-macro-paths: $(PD_DIR)/8_final.odb
	@mkdir -p $(REPORT_DIR)
	ratio=$$($(PYTHON) scripts/flop_ratio.py --slow $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --typical $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib); \
	for sdc in constraints/func.sdc constraints/func_1200.sdc; do \
	  CHECK_DB=$< MACRO_RATIO=$$ratio REPORT_SDC=$(abspath .)/$$sdc REPORT_DIR=$(REPORT_DIR) \
	    REPORT_NAME=macro_paths_$$(basename $$sdc .sdc) $(PIN) \
	    $(call run_layout,scripts/report_macro_paths.tcl,$(REPORT_DIR)/macro_paths.log) || exit 1; \
	done

# PICTURE
# The final layout as the README's picture, drawn from its DEF by the open viewer and cut to 16 colours.
OPENROAD ?= openroad

.PHONY: layout-image
layout-image: $(PD_DIR)/8_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=8_final $(OPENROAD) -no_splash -exit flow/image.tcl
	convert $(PD_DIR)/8_final.png -colors 16 -strip doc/layout.png
