# HOLD BUFFERS BY CLASS
HOLD_BUFFERS_DEF ?= $(BUILD)/final/$(DESIGN).def
HOLD_BUFFERS_SPEF ?= $(BUILD)/signoff/$(DESIGN)/parasitics/fast_1p32V_m40C.spef
HOLD_BUFFERS_TABLE ?= $(CHECKS_DIR)/hold_buffers.rst

.PHONY: hold-buffers hold-buffers-selftest

# Each mode is timed in its own session, then both are judged together.
# Arguments: DEF, SPEF, func SDC, shift SDC, prefix of the results and logs, table.
define hold_buffers_run
	( prefix=$(strip $5); rm -f $${prefix}_func.txt $${prefix}_shift.txt $(strip $6); \
	for mode in func shift; do \
		CHECK_SETTINGS=$(CHECK_SETTINGS) HOLD_BUFFERS_DEF=$(strip $1) HOLD_BUFFERS_SPEF=$(strip $2) \
			HOLD_BUFFERS_SDC_FUNC=$(strip $3) HOLD_BUFFERS_SDC_SHIFT=$(strip $4) HOLD_BUFFERS_MODE=$$mode \
			HOLD_BUFFERS_RESULT=$${prefix}_$$mode.txt $(PNR_RUN) scripts/hold_buffers.tcl > $${prefix}_$$mode.log 2>&1 \
			|| { grep -E '^FAIL ' $${prefix}_$$mode.log; echo "no result in $$mode mode, see $${prefix}_$$mode.log"; exit 1; }; \
	done; \
	CHECK_SETTINGS=$(CHECK_SETTINGS) HOLD_BUFFERS_RESULTS="$${prefix}_func.txt $${prefix}_shift.txt" HOLD_BUFFERS_TABLE=$(strip $6) \
		tclsh scripts/hold_buffers.tcl )
endef

hold-buffers:
	@mkdir -p $(CHECKS_DIR) $(dir $(HOLD_BUFFERS_TABLE))
	$(call check_verdict,$(call hold_buffers_run,$(HOLD_BUFFERS_DEF),$(HOLD_BUFFERS_SPEF),$(SDC_FUNC),$(SDC_SHIFT),\
		$(CHECKS_DIR)/hold_buffers,$(HOLD_BUFFERS_TABLE)),$(CHECKS_DIR)/hold_buffers.log,hold buffers)

# SELF-TEST
# The tight constraints raise the hold uncertainty past every class's slack.
# The renamed layout hands the hold name from the buffers to enough logic
# gates to pass the share limit, with the parasitics renamed alike.
HOLD_BUFFERS_RENAMED = $(SELFTEST_DIR)/hold_buffers_renamed
HOLD_BUFFERS_SOUND := classified totals buffers_sram_inputs buffers_loop_capture buffers_other hold_share
HOLD_BUFFERS_SOUND_SLACK := $(foreach class,sram_inputs loop_capture other,$(foreach mode,func shift,hold_$(class)_$(mode)))

hold-buffers-selftest:
	$(call check_case,$(call hold_buffers_run,$(HOLD_BUFFERS_DEF),$(HOLD_BUFFERS_SPEF),tests/cases/hold_buffers_tight.sdc,\
		$(SDC_SHIFT),$(SELFTEST_DIR)/hold_buffers_tight,$(SELFTEST_DIR)/hold_buffers_tight.rst),\
		$(SELFTEST_DIR)/hold_buffers_tight.log,hold_sram_inputs_func hold_loop_capture_func hold_other_func,\
		$(HOLD_BUFFERS_SOUND) hold_sram_inputs_shift hold_loop_capture_shift hold_other_shift)
	@$(PYTHON) tests/cases/hold_buffers_renamed.py --def $(HOLD_BUFFERS_DEF) --spef $(HOLD_BUFFERS_SPEF) \
		--out $(HOLD_BUFFERS_RENAMED) --masters sg13g2_a22oi_1 sg13g2_a221oi_1
	$(call check_case,$(call hold_buffers_run,$(HOLD_BUFFERS_RENAMED).def,$(HOLD_BUFFERS_RENAMED).spef,$(SDC_FUNC),\
		$(SDC_SHIFT),$(HOLD_BUFFERS_RENAMED),$(HOLD_BUFFERS_RENAMED).rst),$(HOLD_BUFFERS_RENAMED).log,\
		classified buffers_sram_inputs buffers_loop_capture buffers_other hold_share,totals $(HOLD_BUFFERS_SOUND_SLACK))
	@rm -f $(HOLD_BUFFERS_RENAMED).def $(HOLD_BUFFERS_RENAMED).spef
	$(call check_case,$(call hold_buffers_run,$(HOLD_BUFFERS_DEF),$(SELFTEST_DIR)/no_parasitics.spef,$(SDC_FUNC),\
		$(SDC_SHIFT),$(SELFTEST_DIR)/hold_buffers_no_spef,$(SELFTEST_DIR)/hold_buffers_no_spef.rst),\
		$(SELFTEST_DIR)/hold_buffers_no_spef.log,input)
