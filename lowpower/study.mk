# POWER STUDY OF RELEASE 1.4
# SRAM accesses, clock gate enables and register loads on the respin's workload run, counted by a
# probe that is bound into the copy's RTL and built with the copy's bench.
ACCESS_STUDY_DIR := $(BUILD)/power_study/accesses
ACCESS_PROBE_DEFINES ?=
ACCESS_TABLE_CHECK = $(PYTHON) lowpower/study/check_table.py --rtl $(respin_SOURCES)/rtl

.PHONY: lowpower-study-accesses lowpower-study-accesses-selftest

lowpower-study-accesses: $(respin_DESIGN)
	@mkdir -p $(ACCESS_STUDY_DIR)
	@rm -f $(ACCESS_STUDY_DIR)/accesses.txt
	$(respin_MAKE) -f Makefile -f $(CURDIR)/lowpower/study/probe.mk access-probe-run \
		ACCESS_PROBE_DIR=$(abspath $(ACCESS_STUDY_DIR)) ACCESS_PROBE_SOURCE=$(CURDIR)/lowpower/study/access_probe.sv \
		ACCESS_PROBE_DEFINES="$(ACCESS_PROBE_DEFINES)"
	$(ACCESS_TABLE_CHECK) --table $(ACCESS_STUDY_DIR)/accesses.txt

# A probe built to leave out the row of one gate must fail the table check on that gate.
lowpower-study-accesses-selftest: $(respin_DESIGN)
	@mkdir -p $(ACCESS_STUDY_DIR)
	@if $(MAKE) --no-print-directory lowpower-study-accesses ACCESS_STUDY_DIR=$(ACCESS_STUDY_DIR)/cut \
		ACCESS_PROBE_DEFINES=ACCESS_PROBE_CUT > $(ACCESS_STUDY_DIR)/cut.log 2>&1; then \
		echo "access table check passed a table without the row of one gate"; exit 1; fi
	@grep -q "^FAIL gates: apb_bridge u_response_gate" $(ACCESS_STUDY_DIR)/cut.log \
		|| { tail -n 20 $(ACCESS_STUDY_DIR)/cut.log; \
		echo "the cut table failed for another reason, see $(ACCESS_STUDY_DIR)/cut.log"; exit 1; }
	@echo "access table check rejected the table without the row of apb_bridge u_response_gate"
