# LIBERTY VIEW
# The hand-off Liberty view of each corner is timed in a wrapper and held
# against flat timing of the layout it was written from.
LIBERTY_VIEWS_DIR ?= $(BUILD)/views
LIBERTY_NETLIST ?= $(BUILD)/signoff/$(DESIGN)/layout/final.v
LIBERTY_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
LIBERTY_SDC ?= $(SDC_FUNC)
LIBERTY_CORNERS ?= slow fast
LIBERTY_WORK ?= $(CHECKS_DIR)/liberty
LIBERTY_TABLE ?= $(CHECKS_DIR)/liberty_check.rst

.PHONY: liberty-check liberty-selftest

# The timing sessions are small, and share the machine with other checks.
liberty-check liberty-selftest: THREADS = 4

liberty_session = CHECK_SETTINGS=$(CHECK_SETTINGS) LIBERTY_SDC=$(LIBERTY_SDC) LIBERTY_NETLIST=$(LIBERTY_NETLIST) \
	LIBERTY_PARASITICS=$(LIBERTY_PARASITICS) $(PNR_RUN) scripts/liberty_check.tcl

# Flat timing and wrapper timing at each corner, then the comparison.
# Arguments: views folder, corners, work folder, table.
define liberty_run
	( views=$(strip $1); work=$(strip $3); rm -rf $$work $(strip $4); mkdir -p $$work; results=; \
	for corner in $2; do \
		for session in flat wrapper; do \
			log=$$work/$${session}_$$corner.log; \
			LIBERTY_SESSION=$$session LIBERTY_CORNER=$$corner LIBERTY_RESULT=$$work/$${session}_$$corner.txt \
				LIBERTY_FLAT=$$work/flat_$$corner.txt LIBERTY_VIEW=$$views/$(DESIGN)_$$corner.lib LIBERTY_WORK=$$work \
				$(liberty_session) > $$log 2>&1 \
				|| { grep -E '^FAIL ' $$log; echo "no $$session timing at $$corner, see $$log"; exit 1; }; \
			results="$$results $$work/$${session}_$$corner.txt"; \
		done; \
	done; \
	LIBERTY_CORNERS="$(strip $2)" LIBERTY_RESULTS="$$results" LIBERTY_TABLE=$(strip $4) tclsh scripts/liberty_check.tcl )
endef

liberty-check:
	$(call check_verdict,$(call liberty_run,$(LIBERTY_VIEWS_DIR),$(LIBERTY_CORNERS),$(LIBERTY_WORK),$(LIBERTY_TABLE)),\
		$(CHECKS_DIR)/liberty_check.log,liberty check)

# SELF-TEST
# Copies of the slow view lose one arc each: the setup arc of dec_valid and
# the clock to output arcs of bm_tvalid. A folder without views must fail at
# its input.
LIBERTY_BAD_DIR := $(SELFTEST_DIR)/liberty
liberty_drop = mkdir -p $(LIBERTY_BAD_DIR)/$1 && $(PYTHON) scripts/liberty_drop_arc.py \
	$(LIBERTY_VIEWS_DIR)/$(DESIGN)_slow.lib $(LIBERTY_BAD_DIR)/$1/$(DESIGN)_slow.lib $2 $3

liberty-selftest:
	@$(call liberty_drop,dec_valid_setup,dec_valid,setup_rising)
	@$(call liberty_drop,bm_tvalid_output,bm_tvalid,rising_edge)
	$(call check_case,$(call liberty_run,$(LIBERTY_BAD_DIR)/dec_valid_setup,slow,$(LIBERTY_BAD_DIR)/dec_valid_setup_run,\
		$(LIBERTY_BAD_DIR)/dec_valid_setup.rst),$(SELFTEST_DIR)/liberty_dec_valid_setup.log,\
		dec_in_setup_slow,dec_in_hold_slow bm_out_setup_slow view_ports_slow)
	$(call check_case,$(call liberty_run,$(LIBERTY_BAD_DIR)/bm_tvalid_output,slow,$(LIBERTY_BAD_DIR)/bm_tvalid_output_run,\
		$(LIBERTY_BAD_DIR)/bm_tvalid_output.rst),$(SELFTEST_DIR)/liberty_bm_tvalid_output.log,\
		bm_out_setup_slow bm_out_hold_slow,bm_in_setup_slow dec_in_setup_slow view_ports_slow)
	@mkdir -p $(LIBERTY_BAD_DIR)/no_views
	$(call check_case,$(call liberty_run,$(LIBERTY_BAD_DIR)/no_views,slow,$(LIBERTY_BAD_DIR)/no_views_run,\
		$(LIBERTY_BAD_DIR)/no_views.rst),$(SELFTEST_DIR)/liberty_no_views.log,input)
