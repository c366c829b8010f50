# SPEED GRADE
# Release 2.1 is the derivative of release 2.0 with clk_core at 7.50 ns. Its
# timing changes are one more patch on the copy, after the change of release
# 1.2, and its settings follow the derivative's. Release 2.2 puts the
# corrected bench of release 1.3 before the grade's patch, and its own patch
# after it. The bench patch after that adds a check of the rewrite wait and
# changes no RTL, so the grade's layout stays as released.
fast_CONFIG := signoff/$(DESIGN)_fast.toml
fast_PATCHES = $(ECO_PATCHES) eco/reference.patch fast/rtl.patch fast/release_2_2.patch fast/bench.patch $(FIXES_GRADE_PATCHES)
fast_SETTINGS := compact/settings.tcl fast/settings.tcl fast/fixes.tcl
fast_MACROS := compact/macros.tcl
fast_FEED := signoff/power_feed_fast.toml
fast_UTILIZATION := 0.65
fast_PERIOD := 7.5
fast_DIR := $(BUILD)/fast
fast_LAYOUT_FILES = $(fast_SETTINGS) $(fast_MACROS) fast/pins.tcl
$(eval $(call level_rules,fast))

# The frozen check of the whole run compares the pins with release 2.2's layout.
fast-signoff: fast22-gds

# TIMING STUDY
# Path classes of a layout at the grade's period: release 2.0's routed layout
# on its sign-off parasitics and its placement (make fast-study-2.0, after
# make compact-signoff), and the grade's own placement (make fast-study-place).
# Arguments: settings, DEF, SPEF or empty, SDC, corner, max or min, clocks, table.
define study_run
	@mkdir -p $(dir $(strip $8))
	env CORE_PERIOD_NS=$(fast_PERIOD) CHECK_SETTINGS=$(strip $1) STUDY_DEF=$(strip $2) STUDY_SPEF=$(strip $3) \
		STUDY_SDC=$(strip $4) STUDY_CORNER=$(strip $5) STUDY_DELAY=$(strip $6) STUDY_CLOCKS=$(strip $7) \
		STUDY_TABLE=$(strip $8) STUDY_LIST=$(basename $(strip $8))_failing.txt \
		$(PNR_RUN) scripts/timing_study.tcl > $(basename $(strip $8)).log 2>&1 || { tail -n 5 $(basename $(strip $8)).log; exit 1; }
	@head -n 1 $(strip $8)
endef

FAST_STUDY_DIR := $(fast_DIR)/study
COMPACT_PARASITICS := $(compact_RUN_DIR)/parasitics

.PHONY: fast-study-2.0 fast-study-place

fast-study-2.0: $(compact_DESIGN)
	$(call study_run,$(compact_SOURCES)/flow/settings.tcl,$(compact_DIR)/final/$(DESIGN).def,\
		$(COMPACT_PARASITICS)/slow_1p08V_125C.spef,$(SDC_FUNC),slow,max,propagated,$(FAST_STUDY_DIR)/release_2_0_route_setup.txt)
	$(call study_run,$(compact_SOURCES)/flow/settings.tcl,$(compact_DIR)/place/$(DESIGN).def,,\
		$(SDC_FUNC),slow,max,ideal,$(FAST_STUDY_DIR)/release_2_0_place_setup.txt)
	$(call study_run,$(compact_SOURCES)/flow/settings.tcl,$(compact_DIR)/final/$(DESIGN).def,\
		$(COMPACT_PARASITICS)/fast_1p32V_m40C.spef,$(SDC_FUNC),fast,min,propagated,$(FAST_STUDY_DIR)/release_2_0_route_hold.txt)
	$(call study_run,$(compact_SOURCES)/flow/settings.tcl,$(compact_DIR)/final/$(DESIGN).def,\
		$(COMPACT_PARASITICS)/fast_1p32V_m40C.spef,constraints/$(DESIGN)_shift.sdc,fast,min,propagated,\
		$(FAST_STUDY_DIR)/release_2_0_route_shift_hold.txt)

fast-study-place: fast-place
	$(call study_run,$(fast_SOURCES)/flow/settings.tcl,$(fast_DIR)/place/$(DESIGN).def,,\
		$(SDC_FUNC),slow,max,ideal,$(FAST_STUDY_DIR)/place_setup.txt)

# RELEASE 2.2 AS RELEASED
# The grade's layout before the function fixes of release 2.4, built from the same
# inputs as release 2.2 in a folder of its own. Release 2.4 keeps its pins and
# outline, which the frozen check of its whole run compares with this layout.
fast22_CONFIG := $(fast_CONFIG)
fast22_PATCHES = $(ECO_PATCHES) eco/reference.patch fast/rtl.patch fast/release_2_2.patch fast/bench.patch
fast22_SETTINGS := compact/settings.tcl fast/settings.tcl
fast22_MACROS := $(fast_MACROS)
fast22_FEED := $(fast_FEED)
fast22_UTILIZATION := $(fast_UTILIZATION)
fast22_PERIOD := $(fast_PERIOD)
fast22_DIR := $(BUILD)/fast22
fast22_LAYOUT_FILES = $(fast22_SETTINGS) $(fast22_MACROS)
$(eval $(call level_rules,fast22))
