# USED SPARES
# A metal-only change names the spares that it uses in the file that USED_SPARES names, one instance a line.
# These targets show the checks failing on the final layout in PD_DIR with such a list. They have no
# prerequisite, so that they judge the layout as it stands.
SPARE_CASES := tests/cases/spares
USED_SPARES_DIR = $(CHECK_DIR)/used_spares
# The placement stage writes the spare list, and a change's layout folder keeps a copy of release 2.1's,
# which holds because a metal-only change moves no cell.
SPARE_LIST ?= $(PD_DIR)/spares.csv

# $(call expect_fail,LABEL,OUTPUT,STATUS,TEXT) counts a miss unless the check exited 1 and its output
# names TEXT.
define expect_fail
	grep -E '^(PASS|FAIL) ' $(2) | sed "s/^/  $(1): /" || true; \
	if [ $(3) -eq 1 ] && grep -q -F -e "$(4)" $(2); then echo "  $(1): exit 1, names $(4)"; \
	else echo "  $(1): exit $(3), expected 1 naming $(4)"; missed=$$((missed + 1)); fi
endef

# The spare-cell check must fail on a used list that also names a logic cell, and on copies of the layout
# with one input of a used spare left open, on another group's tie cell or on an unused spare's output.
USED_SPARE_FAULTS := open foreign_tie unused_output

.PHONY: check-spares-used-faults
check-spares-used-faults:
	@mkdir -p $(USED_SPARES_DIR)
	@missed=0; \
	logic_cell=$$(grep -v '^#' $(SPARE_CASES)/not_a_spare.txt | head -1); \
	cat $(or $(USED_SPARES),/dev/null) $(SPARE_CASES)/not_a_spare.txt > $(USED_SPARES_DIR)/not_a_spare.txt; \
	status=0; \
	CHECK_DB=$(PD_DIR)/8_final.odb SPARE_LIST=$(SPARE_LIST) USED_SPARES=$(USED_SPARES_DIR)/not_a_spare.txt \
	  CHECK_REPORT=$(USED_SPARES_DIR)/not_a_spare.rpt $(PIN) \
	  $(call run_layout,scripts/check_spares.tcl,$(USED_SPARES_DIR)/not_a_spare.log) \
	  > $(USED_SPARES_DIR)/not_a_spare.out || status=$$?; \
	$(call expect_fail,not_a_spare,$(USED_SPARES_DIR)/not_a_spare.out,$$status,$$logic_cell is not on the spare list); \
	for fault in $(USED_SPARE_FAULTS); do \
	  status=0; \
	  CHECK_DB=$(PD_DIR)/8_final.odb SPARE_FAULT=$$fault USED_SPARES=$(USED_SPARES) \
	    BAD_DB=$(abspath $(USED_SPARES_DIR))/$$fault.odb $(PIN) \
	    $(call run_layout,$(SPARE_CASES)/bad_layout.tcl,$(USED_SPARES_DIR)/$$fault.make.log) \
	    > $(USED_SPARES_DIR)/$$fault.make.out 2>&1 || status=$$?; \
	  pin=$$(sed -n 's/^bad layout: \([^ ]*\) .*/\1/p' $(USED_SPARES_DIR)/$$fault.make.out); \
	  if [ $$status -ne 0 ] || [ -z "$$pin" ]; then \
	    tail -2 $(USED_SPARES_DIR)/$$fault.make.out | sed "s/^/  $$fault: /"; \
	    echo "  $$fault: the bad layout was not built"; missed=$$((missed + 1)); continue; \
	  fi; \
	  case $$fault in \
	    open) expected="$$pin is open";; \
	    foreign_tie) expected="$$pin is on another group's tie cell";; \
	    unused_output) expected="$$pin is on the output of unused spare";; \
	  esac; \
	  status=0; \
	  CHECK_DB=$(USED_SPARES_DIR)/$$fault.odb SPARE_LIST=$(SPARE_LIST) USED_SPARES=$(USED_SPARES) \
	    CHECK_REPORT=$(USED_SPARES_DIR)/$$fault.rpt $(PIN) \
	    $(call run_layout,scripts/check_spares.tcl,$(USED_SPARES_DIR)/$$fault.log) \
	    > $(USED_SPARES_DIR)/$$fault.out || status=$$?; \
	  $(call expect_fail,$$fault,$(USED_SPARES_DIR)/$$fault.out,$$status,$$expected); \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS spares_used_faults: the spare-cell check failed on all 4 used-spare faults"; \
	else echo "FAIL spares_used_faults: the spare-cell check missed $$missed of 4 used-spare faults"; exit 1; fi

# The floorplan and scan check and the scan shift check must fail on a chain file that leaves out the used
# spare flops, with the other flops of their chains renumbered.
.PHONY: check-scan-used-faults
check-scan-used-faults:
	@mkdir -p $(USED_SPARES_DIR)
	@missed=0; \
	if [ -z "$(USED_SPARES)" ]; then echo "FAIL scan_used_faults: cannot run: USED_SPARES names no list"; exit 2; fi; \
	rm -f $(USED_SPARES_DIR)/unlisted_flops.txt; \
	awk -v dropped=$(USED_SPARES_DIR)/unlisted_flops.txt 'NR == FNR { if ($$0 !~ /^#/ && NF) used[$$1] = 1; next } /^#/ || !NF { print; next } $$4 in used { print $$4 > dropped; next } { print $$1, $$2, position[$$1]++, $$4 }' \
	  $(USED_SPARES) $(PD_DIR)/scan_chains.txt > $(USED_SPARES_DIR)/unlisted_chains.txt; \
	if [ ! -s $(USED_SPARES_DIR)/unlisted_flops.txt ]; then \
	  echo "FAIL scan_used_faults: cannot run: $(PD_DIR)/scan_chains.txt lists no spare of $(USED_SPARES)"; exit 2; fi; \
	flop=$$(head -1 $(USED_SPARES_DIR)/unlisted_flops.txt); \
	status=0; \
	CHECK_DB=$(PD_DIR)/8_final.odb CHECK_CHAINS=$(USED_SPARES_DIR)/unlisted_chains.txt USED_SPARES=$(USED_SPARES) $(PIN) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(USED_SPARES_DIR)/floorplan.log) \
	  > $(USED_SPARES_DIR)/floorplan.out || status=$$?; \
	$(call expect_fail,floorplan,$(USED_SPARES_DIR)/floorplan.out,$$status,$$flop); \
	status=0; \
	$(PIN) $(PYTHON) scripts/check_scan_shift.py --netlist $(PD_DIR)/8_final.v \
	  --chains $(USED_SPARES_DIR)/unlisted_chains.txt --used-spares $(USED_SPARES) \
	  --work $(USED_SPARES_DIR)/scan_shift > $(USED_SPARES_DIR)/scan_shift.out || status=$$?; \
	$(call expect_fail,scan shift,$(USED_SPARES_DIR)/scan_shift.out,$$status,$$flop); \
	if [ $$missed -eq 0 ]; then echo "PASS scan_used_faults: both scan checks failed on $$flop left out of the chain file"; \
	else echo "FAIL scan_used_faults: $$missed of 2 scan checks missed $$flop left out of the chain file"; exit 1; fi

# The floorplan and scan check on the final layout, where a change's used spare flops stand in the chains.
.PHONY: check-floorplan-final
check-floorplan-final:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PD_DIR)/8_final.odb USED_SPARES=$(USED_SPARES) $(PIN) \
	  $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_final.log)

# MEAN CLOCK ARRIVAL
# The clock and slack report of the final layout, written into the check's own folder, gives the mean gclk
# arrival at the flops at SS and FF.
MEAN_ARRIVAL_DIR = $(CHECK_DIR)/mean_arrival

.PHONY: check-mean-arrival check-mean-arrival-faults
check-mean-arrival: $(PD_DIR)/8_final.odb
	@mkdir -p $(MEAN_ARRIVAL_DIR)
	@CHECK_DB=$(PD_DIR)/8_final.odb REPORT_DIR=$(abspath $(MEAN_ARRIVAL_DIR)) $(PIN) \
	  $(call run_layout,scripts/report_clocks.tcl,$(MEAN_ARRIVAL_DIR)/report_clocks.log) > /dev/null \
	  || { echo "FAIL mean_arrival: cannot run: the clock report failed, see $(MEAN_ARRIVAL_DIR)/report_clocks.log"; exit 2; }
	$(PYTHON) scripts/check_mean_arrival.py --report $(MEAN_ARRIVAL_DIR)/clocks.json

# The check must fail on copies of that report with the flops' mean set a buffer level (28 ps) after the
# published figure at SS, and 6 ps before it at FF alone. The copies are set from the published figures, not
# moved from the layout's own mean, which may lie anywhere inside the band.
check-mean-arrival-faults: check-mean-arrival
	@missed=0; \
	for fault in SS:28 FF:-6; do \
	  corner=$${fault%:*}; shift=$${fault#*:}; bad=$(MEAN_ARRIVAL_DIR)/bad_$${corner}.json; \
	  $(PYTHON) -c 'import json, sys; sys.path.insert(0, "scripts"); from check_mean_arrival import PUBLISHED_PS; r = json.load(open(sys.argv[1])); [x.update(mean_ps=PUBLISHED_PS[sys.argv[2]] + float(sys.argv[3])) for x in r["insertion"] if x["corner"] == sys.argv[2] and x["mode"] == "func" and x["clock"] == "gclk" and x["sinks"] == "flops"]; json.dump(r, open(sys.argv[4], "w"), indent=1)' \
	    $(MEAN_ARRIVAL_DIR)/clocks.json $$corner $$shift $$bad; \
	  status=0; $(PYTHON) scripts/check_mean_arrival.py --report $$bad > $$bad.out || status=$$?; \
	  $(call expect_fail,mean set $$shift ps from the published figure at $$corner,$$bad.out,$$status,off at $$corner); \
	done; \
	if [ $$missed -eq 0 ]; then echo "PASS mean_arrival_faults: the mean arrival check failed on both bad reports"; \
	else echo "FAIL mean_arrival_faults: the mean arrival check missed $$missed of 2 bad reports"; exit 1; fi
