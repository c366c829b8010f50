# POWER STUDY
# The power of a sign-off run split by class, unit, clock, register group and
# macro, from the run's own files and the routed netlist of its level.
POWER_STUDY_RUN ?= $(BUILD)/respin/signoff/$(DESIGN)
POWER_STUDY_NETLIST ?= $(BUILD)/respin/final/$(DESIGN).v
POWER_STUDY_DIR := $(BUILD)/power_study
POWER_STUDY_TABLE ?= $(POWER_STUDY_DIR)/power_study.rst
POWER_STUDY_CELL_LIB := $(firstword $(call check_setting,typ_libs))
POWER_STUDY_LOOP_CAPTURE := $(call check_setting,loop_capture_patterns)

.PHONY: power-study power-study-selftest sizing-study

# Arguments: report, instance table, register lists, activity, run log, netlist, macro views, table.
power_study_run = $(PYTHON) scripts/power_study.py --report $1 --instances $2 --groups $3 --activity $4 --run-log $5 \
	--netlist $6 --cell-liberty $(POWER_STUDY_CELL_LIB) --macro-liberty $7 \
	--loop-capture $(foreach pattern,$(POWER_STUDY_LOOP_CAPTURE),'$(pattern)') --out $8

# The macro views are the ones the run's power step read, which may differ
# from the kit's.
power-study:
	@mkdir -p $(POWER_STUDY_DIR) $(dir $(POWER_STUDY_TABLE))
	$(call power_study_run,$(POWER_STUDY_RUN)/report.json,$(POWER_STUDY_RUN)/power/instances.tsv,\
		$(POWER_STUDY_RUN)/power/clocks.log,$(POWER_STUDY_RUN)/activity/activity.tcl,\
		$(POWER_STUDY_RUN)/activity/run.log,$(POWER_STUDY_NETLIST),$(POWER_STUDY_RUN)/power/macro*.lib,\
		$(POWER_STUDY_TABLE))

# SELF-TEST
# The small case must pass, and each bad copy of one of its files must fail
# with its own message: an instance table 1% over the report, a report
# without its power check and an activity file with a line that is no
# setting.
POWER_STUDY_CASE := tests/cases/power_study
POWER_STUDY_SELFTEST := $(SELFTEST_DIR)/power_study
power_study_case = $(call power_study_run,$(POWER_STUDY_CASE)/$1,$(POWER_STUDY_CASE)/$2,$(POWER_STUDY_CASE)/clocks.log,\
	$(POWER_STUDY_CASE)/$3,$(POWER_STUDY_CASE)/run.log,$(POWER_STUDY_CASE)/netlist.v,\
	$(wordlist 2,4,$(call check_setting,typ_libs)),$(POWER_STUDY_SELFTEST)/$4.rst)

define power_study_bad
	@if $(call power_study_case,$1,$2,$3,$4) > $(POWER_STUDY_SELFTEST)/$4.log 2>&1; then \
		echo "power study passed the bad case $4"; exit 1; fi
	@grep -q "$5" $(POWER_STUDY_SELFTEST)/$4.log \
		|| { cat $(POWER_STUDY_SELFTEST)/$4.log; echo "power study stopped for another reason on $4"; exit 1; }
	@echo "$4 failed as it must: $$(cat $(POWER_STUDY_SELFTEST)/$4.log)"
endef

power-study-selftest:
	@mkdir -p $(POWER_STUDY_SELFTEST)
	@$(call power_study_case,report.json,instances.tsv,activity.tcl,sound) > $(POWER_STUDY_SELFTEST)/sound.log 2>&1 \
		|| { cat $(POWER_STUDY_SELFTEST)/sound.log; echo "power study failed the sound small case"; exit 1; }
	@echo "sound case passed: $$(head -n 1 $(POWER_STUDY_SELFTEST)/sound.log)"
	$(call power_study_bad,report.json,instances_over.tsv,activity.tcl,instances_over,the instance table sums to)
	$(call power_study_bad,report_no_power.json,instances.tsv,activity.tcl,report_no_power,has no power check section)
	$(call power_study_bad,report.json,instances.tsv,activity_bad.tcl,activity_bad,unparsed line)

# SIZING STUDY
# Upsized logic cells of the run's layout with their setup slack at the slow
# corner and their power in the run.
SIZING_STUDY_DEF ?= $(POWER_STUDY_RUN)/layout/final.def
SIZING_STUDY_TABLE ?= $(POWER_STUDY_DIR)/sizing_study.rst
SIZING_STUDY_SPEF ?= $(POWER_STUDY_RUN)/parasitics/$(call check_setting,slow_corner).spef

sizing-study:
	@mkdir -p $(POWER_STUDY_DIR)
	CHECK_SETTINGS=$(CHECK_SETTINGS) SIZING_DEF=$(SIZING_STUDY_DEF) SIZING_SPEF=$(SIZING_STUDY_SPEF) SIZING_SDC=$(SDC_FUNC) \
		SIZING_INSTANCES=$(POWER_STUDY_RUN)/power/instances.tsv SIZING_TABLE=$(SIZING_STUDY_TABLE) \
		SIZING_LIST=$(POWER_STUDY_DIR)/sizing_study.tsv $(PNR_RUN) scripts/sizing_study.tcl \
		> $(POWER_STUDY_DIR)/sizing_study.log 2>&1 || { grep -E '^FAIL ' $(POWER_STUDY_DIR)/sizing_study.log; exit 1; }
	@tail -n 8 $(POWER_STUDY_DIR)/sizing_study.log
