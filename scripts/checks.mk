# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECK_SETTINGS := flow/settings.tcl
check_setting = $(shell echo 'source $(CHECK_SETTINGS); puts [join $$$1]' | tclsh)

.PHONY: scan-shift four-state four-state-rtl four-state-netlist clock-schedule hold-share outline checks-selftest

# A check passes only when it ends cleanly and its closing line counts no
# failure, so a run that stops early fails. Arguments: command, log, name on
# the closing line.
define check_verdict
	@mkdir -p $(dir $2)
	@$1 > $2 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) ' $2 || tail -n 5 $2; \
	if [ $$status -ne 0 ] || ! grep -qE '^$3: [1-9][0-9]* passed, 0 failed$$' $2; then \
		echo "$3: FAILED, see $(strip $2)"; exit 1; \
	fi
endef

# SIMULATION MODELS
# Cells come from the slow Liberty, the clock gate from its own model, and the
# SRAMs from the PDK's functional models. The flops of these models take data
# by nonblocking assignment, so in a zero-delay run a flop on a deeper branch
# of the clock tree still samples the old value, in any simulator.
CHECK_CELL_LIB := $(firstword $(call check_setting,slow_libs))
CHECK_SRAM_MODELS := $(call check_setting,sram_dir)/verilog
CHECK_MODELS := $(CHECKS_DIR)/cells.v scripts/scan_shift/clock_gate_cell.v \
	$(addprefix $(CHECK_SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(call check_setting,sram_masters)))

$(CHECKS_DIR)/cells.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	@$(call cell_models,$<,$@) > $(CHECKS_DIR)/cells.log 2>&1 || { cat $(CHECKS_DIR)/cells.log; exit 1; }

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_BENCH := scripts/scan_shift/scan_shift_tb.sv
scan_shift_run = $(call sim_check,scan_shift_tb,$(CHECK_MODELS) $1 $(SCAN_BENCH) +chains=$2)

scan-shift: $(CHECKS_DIR)/cells.v
	$(call check_verdict,$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS)),$(CHECKS_DIR)/scan_shift.log,scan shift)

# FOUR-STATE RUN
FOUR_STATE_NETLIST ?= $(BUILD)/final/$(DESIGN).v
FOUR_STATE_BENCH := scripts/four_state/four_state_tb.sv
CHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CHECKS_DIR)/cells.v
	$(call check_verdict,$(call sim_check,four_state_tb,$(CHECK_MODELS) $(CHECK_RTL) $(FOUR_STATE_BENCH)),\
		$(CHECKS_DIR)/four_state_rtl.log,four-state)

four-state-netlist: $(CHECKS_DIR)/cells.v
	$(call check_verdict,$(call sim_check,four_state_tb,$(CHECK_MODELS) $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH)),\
		$(CHECKS_DIR)/four_state_netlist.log,four-state)

# CLOCK SCHEDULE
# Each corner is measured in its own session, then both are judged together,
# on the sign-off run's parasitics of each corner. SCHEDULE_SPEF may also name
# one file for both corners, and when empty the wires are estimated from
# placement.
SCHEDULE_DEF ?= $(BUILD)/final/$(DESIGN).def
SCHEDULE_SPEF ?= $(BUILD)/signoff/$(DESIGN)/parasitics

# Arguments: DEF, SPEF, prefix of the results, logs and table.
define schedule_run
	( def=$(strip $1); spef=$(strip $2); prefix=$(strip $3); \
	rm -f $${prefix}_slow.txt $${prefix}_fast.txt $${prefix}.rst; \
	for corner in slow fast; do \
		CHECK_SETTINGS=$(CHECK_SETTINGS) SCHEDULE_DEF=$$def SCHEDULE_SPEF=$$spef SCHEDULE_CORNER=$$corner \
			SCHEDULE_RESULT=$${prefix}_$$corner.txt $(PNR_RUN) scripts/clock_schedule.tcl > $${prefix}_$$corner.log 2>&1 \
			|| { grep -E '^FAIL ' $${prefix}_$$corner.log; echo "no result at $$corner, see $${prefix}_$$corner.log"; exit 1; }; \
	done; \
	CHECK_SETTINGS=$(CHECK_SETTINGS) SCHEDULE_RESULTS="$${prefix}_slow.txt $${prefix}_fast.txt" SCHEDULE_TABLE=$${prefix}.rst \
		tclsh scripts/clock_schedule.tcl )
endef

clock-schedule:
	$(call check_verdict,$(call schedule_run,$(SCHEDULE_DEF),$(SCHEDULE_SPEF),$(CHECKS_DIR)/clock_schedule),\
		$(CHECKS_DIR)/clock_schedule.log,clock schedule)

# HOLD BUFFERS
HOLD_DEF ?= $(BUILD)/final/$(DESIGN).def
hold_share_run = CHECK_SETTINGS=$(CHECK_SETTINGS) HOLD_DEF=$1 $(PNR_RUN) scripts/hold_share.tcl

hold-share:
	$(call check_verdict,$(call hold_share_run,$(HOLD_DEF)),$(CHECKS_DIR)/hold_share.log,hold share)

# OUTLINE
OUTLINE_DEF ?= $(BUILD)/final/$(DESIGN).def
OUTLINE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
outline_run = CHECK_SETTINGS=$(CHECK_SETTINGS) OUTLINE_DEF=$1 OUTLINE_NETLIST=$2 $(PNR_RUN) scripts/outline_check.tcl

outline:
	$(call check_verdict,$(call outline_run,$(OUTLINE_DEF),$(OUTLINE_NETLIST)),$(CHECKS_DIR)/outline.log,outline)

# SELF-TEST
# Each bad case must fail, name every fault listed for it and pass the items
# listed as sound. Arguments: command, log, faults, sound items.
define check_case
	@mkdir -p $(SELFTEST_DIR)
	@if $1 > $2 2>&1; then echo "check passed a bad input, see $(strip $2)"; exit 1; fi; \
	for name in $3; do \
		grep -q "^FAIL $$name:" $2 || { echo "check missed $$name, see $(strip $2)"; exit 1; }; \
	done; \
	for name in $4; do \
		grep -q "^PASS $$name:" $2 || { echo "check failed the sound item $$name, see $(strip $2)"; exit 1; }; \
	done; \
	echo "$(notdir $(basename $2)) failed as it must$(if $(strip $3),: $(strip $3))"
endef

checks-selftest: $(CHECKS_DIR)/cells.v $(SYNTH_NETLIST)
	$(call check_case,$(call scan_shift_run,tests/cases/scan_shift_bad.v,tests/cases/scan_shift_bad_chains.txt),\
		$(SELFTEST_DIR)/scan_shift_bad.log,chain_2 chain_5 chain_6,chain_0 chain_1 chain_3 chain_4 chain_7)
	$(call check_case,$(call scan_shift_run,tests/cases/scan_shift_bad.v,$(SELFTEST_DIR)/no_chains.txt),\
		$(SELFTEST_DIR)/scan_shift_no_chains.log)
	$(call check_case,$(call sim_check,four_state_tb,tests/cases/four_state_bad.sv $(FOUR_STATE_BENCH)),\
		$(SELFTEST_DIR)/four_state_bad.log,fmt_valid apb_irq,sweep apb_read dec_ready lkp_req_ready apb_pready)
	$(call check_case,$(call schedule_run,tests/cases/clock_schedule_bad.def,,$(SELFTEST_DIR)/clock_schedule_bad),\
		$(SELFTEST_DIR)/clock_schedule_bad.log,sram_clock_slow sram_clock_fast loop_capture_slow \
		sram_clock_margin_slow sram_clock_margin_fast loop_capture_margin_slow,\
		clk_core_skew_slow clk_core_insertion_slow pclk_skew_slow)
	$(call check_case,$(call schedule_run,tests/cases/clock_schedule_bad.def,$(SELFTEST_DIR)/no_parasitics.spef,\
		$(SELFTEST_DIR)/clock_schedule_no_spef),$(SELFTEST_DIR)/clock_schedule_no_spef.log,input)
	$(call check_case,$(call hold_share_run,tests/cases/hold_share_bad.def),\
		$(SELFTEST_DIR)/hold_share_bad.log,hold_cells hold_share)
	$(call check_case,$(call hold_share_run,$(SELFTEST_DIR)/no_layout.def),$(SELFTEST_DIR)/hold_share_no_def.log,input)
	$(call check_case,$(call outline_run,tests/cases/outline_bad.def,tests/cases/outline_bad_netlist.v),\
		$(SELFTEST_DIR)/outline_bad.log,outline_fixed outline_aspect core_margins sizing_utilization,settings_plan)
	@mkdir -p $(SELFTEST_DIR)/floorplan_small
	@if $(FLOW_ENV) FLOW_SETTINGS=$(CURDIR)/tests/cases/outline_settings_small.tcl STAGE_DIR=$(SELFTEST_DIR)/floorplan_small \
		NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) flow/floorplan.tcl > $(SELFTEST_DIR)/floorplan_small.log 2>&1; then \
		echo "floorplan accepted a core that the netlist fills outside the limits"; exit 1; fi; \
	grep -q "of the fixed core .* outside 51% to 55%" $(SELFTEST_DIR)/floorplan_small.log \
		|| { echo "floorplan stopped for another reason, see $(SELFTEST_DIR)/floorplan_small.log"; exit 1; }; \
	echo "floorplan_small failed as it must: the netlist fills the narrower core outside 51% to 55%"
