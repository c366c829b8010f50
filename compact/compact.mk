# DERIVATIVE LEVELS
# A level takes the function of release 1.2 through the whole flow on its own
# outline. A copy of the project gets both patches of the change and the
# level's own, the level's settings after the block's own and its macro
# arrangement, and make runs in the copy with its build folder here.
#
# A level NAME sets these, then calls $(eval $(call level_rules,NAME)):
#   NAME_CONFIG       its sign-off configuration
#   NAME_PATCHES      patches applied to the copy, in order
#   NAME_SETTINGS     settings appended to the block's flow settings
#   NAME_MACROS       its macro arrangement, in place of flow/macros.tcl
#   NAME_FEED         the power feed that its configuration includes
#   NAME_UTILIZATION  the utilization that the floorplan check holds it to
#   NAME_PERIOD       clk_core period in ns, for the copy's design description,
#                     its flow and the project's checks (empty: the block's)
#   NAME_DIR          its build folder
#   NAME_LAYOUT_FILES files whose content changes the layout, for the copy's stamp
#   NAME_SIGNOFF_CHECKS  optional, the level's own checks after its whole run
#   NAME_HANDOFF_CHECKS  optional, the level's own checks of its hand-off
# Paths across the loop_capture group. Arguments: level, DEF, slow SPEF or
# empty, fast SPEF or empty, table.
define schedule_paths_run
	@mkdir -p $(dir $(strip $5))
	env $($(strip $1)_PERIOD_ENV) CHECK_SETTINGS=$($(strip $1)_SOURCES)/flow/settings.tcl STUDY_DEF=$(strip $2) \
		STUDY_SPEF_SLOW=$(strip $3) STUDY_SPEF_FAST=$(strip $4) STUDY_SDC=$(SDC_FUNC) STUDY_TABLE=$(strip $5) \
		$(PNR_RUN) scripts/schedule_paths.tcl > $(basename $(strip $5)).log 2>&1 \
		|| { tail -n 5 $(basename $(strip $5)).log; exit 1; }
	@cat $(strip $5)
endef

define level_rules
$(1)_SOURCES := $$($(1)_DIR)/src
$(1)_DESIGN := $$($(1)_DIR)/design.json
$(1)_NAME := $$(basename $$(notdir $$($(1)_CONFIG)))
$(1)_PERIOD_ENV := $$(if $$($(1)_PERIOD),CORE_PERIOD_NS=$$($(1)_PERIOD))
$(1)_MAKE = $$($(1)_PERIOD_ENV) $$(MAKE) --no-print-directory -C $$($(1)_SOURCES) BUILD=$$(abspath $$($(1)_DIR)) THREADS=$$(THREADS)
$(1)_RUN = signoff run $$($(1)_CONFIG) -j $$(SIGNOFF_CORES)
$(1)_RUN_DIR := $$($(1)_DIR)/signoff/$$(DESIGN)
$(1)_CI_CHECKS ?= lock,design,bench

.PHONY: $(1)-sources $(1)-bench $(1)-regress $(1)-regress-ci $(1)-early $(1)-floorplan-check $(1)-power-feed $(1)-signoff \
	$(1)-checks $(1)-handoff $(1)-extra-rules $(1)-picture $(1)-not-judged $(1)-excerpt \
	$(1)-study-schedule $(1)-study-schedule-routed $(1)-congestion-map

# PATCHED COPY
$(1)-sources: $$($(1)_DESIGN)

$$($(1)_DIR)/sources.sha: FORCE
	$$(call stamp,$$(ECO_COPIED) $$($(1)_PATCHES) eco/design_json.py $$($(1)_LAYOUT_FILES),$$($(1)_PERIOD))

$$($(1)_DESIGN): $$($(1)_DIR)/sources.sha
	rm -rf $$($(1)_SOURCES)
	mkdir -p $$($(1)_SOURCES)
	cp --parents $$(ECO_COPIED) $$($(1)_SOURCES)
	for patch in $$($(1)_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $$($(1)_SOURCES) < $$$$patch || exit 1; done
	cat flow/settings.tcl $$($(1)_SETTINGS) > $$($(1)_SOURCES)/flow/settings.tcl
	cp $$($(1)_MACROS) $$($(1)_SOURCES)/flow/macros.tcl
	$$(PYTHON) eco/design_json.py $$($(1)_SOURCES)/design.json $$($(1)_SOURCES) $$($(1)_PERIOD) > $$@

# LANDING CHECKS
$(1)-bench: $$($(1)_DESIGN)
	$$($(1)_RUN) --only $$($(1)_CI_CHECKS) --out $$(SIGNOFF_OUT)/$(1)_bench

$(1)-early:
	@test -f $$($(1)_DIR)/place/$$(DESIGN).def || { echo "$(1)-early: no placed design in $$($(1)_DIR)/place"; exit 1; }
	$$($(1)_RUN) --early $$($(1)_DIR)/place/$$(DESIGN).def --out $$(SIGNOFF_OUT)/$(1)_early

# The floorplan check holds the level's settings to its own utilization.
$(1)-floorplan-check $(1)-checks: export FLOORPLAN_TARGET_UTILIZATION = $$($(1)_UTILIZATION)

$(1)-floorplan-check: $$($(1)_DESIGN)
	$$($(1)_MAKE) floorplan-check

# SEED REGRESSION
# The copy's bench over the committed seeds, at the level's period, and its CI subset.
$(1)-regress: $$($(1)_DESIGN)
	$$($(1)_MAKE) regress

$(1)-regress-ci: $$($(1)_DESIGN)
	$$($(1)_MAKE) regress REGRESS_SET=ci

# WHOLE RUN
# The command writes its report where the copy's own checks look for the
# run's parasitics and netlist, so they need no other paths.
$(1)-power-feed: $(1)-gds
	$$(PYTHON) scripts/feed_points.py $$($(1)_DIR)/final/$$(DESIGN).def $$($(1)_FEED)

$(1)-checks: $$($(1)_DESIGN)
	$$($(1)_MAKE) -k $$(SIGNOFF_SCRIPTS)

$(1)-signoff: $(1)-power-feed
	@status=0; \
	$$($(1)_RUN) --out $$($(1)_RUN_DIR) $$(SIGNOFF_FLAGS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-equiv || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	for check in $$($(1)_SIGNOFF_CHECKS); do $$(MAKE) --no-print-directory $$$$check || status=1; done; \
	exit $$$$status

$(1)-extra-rules: $(1)-gds
	signoff run signoff/$$($(1)_NAME)_extra_rules.toml -j $$(SIGNOFF_CORES) --only drc --out $$(SIGNOFF_OUT)/$(1)_extra_rules

# HAND-OFF
# The views, tables and integration notes of the layout that the last whole run judged. The copy
# cannot run the level's sign-off itself, so a missing or stale run stops the hand-off.
$(1)-not-judged:
	@echo "the layout of $(1) has no passing whole run: make $(1)-signoff first"; exit 1

$(1)-handoff: $(1)-gds
	$$($(1)_MAKE) handoff HANDOFF_REMAKE=$(1)-not-judged HANDOFF_ROOT=$$(CURDIR) \
		HANDOFF_LAYOUT=$$($(1)_DIR)/final HANDOFF_NOTES=$$(CURDIR)/doc/integration.rst
	@status=0; for check in $$($(1)_HANDOFF_CHECKS); do $$(MAKE) --no-print-directory $$$$check || status=1; done; \
	exit $$$$status

# PICTURE
$(1)-picture: $(1)-gds
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $$(FLOW_ENV) DEF=$$($(1)_DIR)/final/$$(DESIGN).def PICTURE=doc/images/$$($(1)_NAME).png \
		PICTURE_WIDTH=700 openroad -threads $$(THREADS) -no_init -no_splash -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1

# REPORT EXCERPT
# A short excerpt of the level's last whole run, for runs/.
$(1)-excerpt:
	$$(PYTHON) scripts/report_excerpt.py $$($(1)_RUN_DIR)/report.json "$$(SIGNOFF_EXCERPT_RUN)" \
		> runs/signoff_report_$(1).txt

# CLOCK PLAN STUDY
# Paths into and out of the loop_capture registers on the placed layout, from
# which the group's plan is taken, and on the routed layout with the last
# whole run's parasitics. SCHEDULE_STUDY_DEF, and for the routed table
# SCHEDULE_STUDY_SPEF_SLOW and SCHEDULE_STUDY_SPEF_FAST, name another layout.
$(1)-study-schedule: $$($(1)_DESIGN)
	$$(call schedule_paths_run,$(1),$$(or $$(SCHEDULE_STUDY_DEF),$$($(1)_DIR)/place/$$(DESIGN).def),,,\
		$$($(1)_DIR)/study/schedule_paths.txt)

$(1)-study-schedule-routed: $$($(1)_DESIGN)
	$$(call schedule_paths_run,$(1),$$(or $$(SCHEDULE_STUDY_DEF),$$($(1)_DIR)/final/$$(DESIGN).def),\
		$$(or $$(SCHEDULE_STUDY_SPEF_SLOW),$$($(1)_RUN_DIR)/parasitics/slow_1p08V_125C.spef),\
		$$(or $$(SCHEDULE_STUDY_SPEF_FAST),$$($(1)_RUN_DIR)/parasitics/fast_1p32V_m40C.spef),\
		$$($(1)_DIR)/study/schedule_paths_routed.txt)

# CONGESTION MAP
# Gcell edges over the router's adjusted capacity at the level's global route.
$(1)-congestion-map: $$($(1)_DESIGN)
	@mkdir -p doc/images
	$$(PYTHON) scripts/congestion_map.py --report $$($(1)_DIR)/route/congestion.rpt \
		--def $$($(1)_DIR)/route/$$(DESIGN).def \
		$$(addprefix --lef ,$$(wildcard $$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)) \
		--png doc/images/$$($(1)_NAME)_congestion.png --width 500

# FLOW STAGES
# Each stage of the block's flow, in the copy: NAME-synth, NAME-place,
# NAME-gds, NAME-equiv and so on.
$(1)-%: $$($(1)_DESIGN)
	$$($(1)_MAKE) $$*
endef

# COMPACT DERIVATIVE
# Release 2.0 takes the function of release 1.2 through the whole flow on a
# smaller outline. COMPACT_STUDY names a file of compact/study whose settings
# follow, for a floorplan study in a folder of its own.
COMPACT_STUDY ?=
compact_CONFIG := signoff/$(DESIGN)_compact.toml
compact_PATCHES = $(ECO_PATCHES) eco/reference.patch $(FIXES_PATCHES)
compact_SETTINGS := compact/settings.tcl compact/fixes.tcl $(if $(COMPACT_STUDY),compact/study/$(COMPACT_STUDY).tcl)
compact_MACROS := compact/macros.tcl
compact_FEED := signoff/power_feed_compact.toml
compact_UTILIZATION := 0.65
compact_PERIOD :=
compact_DIR := $(BUILD)/compact$(if $(COMPACT_STUDY),_$(COMPACT_STUDY))
compact_LAYOUT_FILES = $(compact_SETTINGS) $(compact_MACROS) compact/pins.tcl
$(eval $(call level_rules,compact))

# The frozen check of the whole run compares the pins with release 2.0's layout.
compact-signoff: compact20-gds

.PHONY: compact-floorplan-selftest

compact-floorplan-selftest: export FLOORPLAN_TARGET_UTILIZATION = $(compact_UTILIZATION)

# The columns of the derivative, on a copy of its placement with four macros out of place.
compact-floorplan-selftest: $(compact_DESIGN)
	@mkdir -p $(compact_DIR)/checks
	$(PYTHON) tests/cases/compact_floorplan_bad.py --def $(compact_DIR)/place/$(DESIGN).def \
		--out $(compact_DIR)/checks/compact_floorplan_bad.def
	$(call floorplan_case,$(compact_SOURCES)/flow/settings.tcl,$(compact_DIR)/checks/compact_floorplan_bad.def,\
		slot_column parity_orientation directory_place parity_channel,\
		settings_utilization utilization macro_count parity_column parity_edges slot_edges slot_orientation \
		slot_channel directory_orientation logic_column keepout macro_spacing pin_sides clock_pins)

# RELEASE 2.0 AS RELEASED
# The derivative's layout before the function fixes of release 2.3, built from the same
# inputs as release 2.0 in a folder of its own. Release 2.3 keeps its pins and
# outline, which the frozen check of its whole run compares with this layout.
compact20_CONFIG := $(compact_CONFIG)
compact20_PATCHES = $(ECO_PATCHES)
compact20_SETTINGS := compact/settings.tcl
compact20_MACROS := compact/macros.tcl
compact20_FEED := $(compact_FEED)
compact20_UTILIZATION := $(compact_UTILIZATION)
compact20_PERIOD :=
compact20_DIR := $(BUILD)/compact20
compact20_LAYOUT_FILES = $(compact20_SETTINGS) $(compact20_MACROS)
$(eval $(call level_rules,compact20))
