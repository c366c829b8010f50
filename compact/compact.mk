# COMPACT DERIVATIVE
# Release 2.0 takes the function of release 1.2 through the whole flow on a
# smaller outline. A copy of the project gets both patches of the change, the
# derivative's settings after the block's own and its macro arrangement, and
# make runs in the copy with its build folder here. COMPACT_STUDY names a file
# of compact/study whose settings follow, for a floorplan study in a folder of
# its own.
COMPACT_STUDY ?=
COMPACT_DIR := $(BUILD)/compact$(if $(COMPACT_STUDY),_$(COMPACT_STUDY))
COMPACT_SOURCES := $(COMPACT_DIR)/src
COMPACT_SETTINGS := compact/settings.tcl $(if $(COMPACT_STUDY),compact/study/$(COMPACT_STUDY).tcl)
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT_SOURCES) BUILD=$(abspath $(COMPACT_DIR)) THREADS=$(THREADS)

.PHONY: compact-sources compact-bench compact-early compact-floorplan-check compact-floorplan-selftest compact-power-feed compact-signoff \
	compact-checks compact-handoff compact-extra-rules compact-picture compact-not-judged compact-excerpt

# PATCHED COPY
compact-sources: $(COMPACT_DESIGN)

$(COMPACT_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/design_json.py $(COMPACT_SETTINGS) compact/macros.tcl)

$(COMPACT_DESIGN): $(COMPACT_DIR)/sources.sha
	rm -rf $(COMPACT_SOURCES)
	mkdir -p $(COMPACT_SOURCES)
	cp --parents $(ECO_COPIED) $(COMPACT_SOURCES)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(COMPACT_SOURCES) < $$patch || exit 1; done
	cat flow/settings.tcl $(COMPACT_SETTINGS) > $(COMPACT_SOURCES)/flow/settings.tcl
	cp compact/macros.tcl $(COMPACT_SOURCES)/flow/macros.tcl
	$(PYTHON) eco/design_json.py $(COMPACT_SOURCES)/design.json $(COMPACT_SOURCES) > $@

# FLOW STAGES
# Each stage of the block's flow, in the copy: compact-synth, compact-place,
# compact-gds, compact-equiv and so on.
compact-%: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $*

# LANDING CHECKS
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_NAME := $(DESIGN)_compact
COMPACT_SIGNOFF_RUN = signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES)
COMPACT_CI_CHECKS ?= lock,design,bench

compact-bench: $(COMPACT_DESIGN)
	$(COMPACT_SIGNOFF_RUN) --only $(COMPACT_CI_CHECKS) --out $(SIGNOFF_OUT)/compact_bench

compact-early:
	@test -f $(COMPACT_DIR)/place/$(DESIGN).def || { echo "compact-early: no placed design in $(COMPACT_DIR)/place"; exit 1; }
	$(COMPACT_SIGNOFF_RUN) --early $(COMPACT_DIR)/place/$(DESIGN).def --out $(SIGNOFF_OUT)/compact_early

# The floorplan check holds the derivative's settings to its own utilization.
compact-floorplan-check compact-floorplan-selftest compact-checks: export FLOORPLAN_TARGET_UTILIZATION = 0.65

compact-floorplan-check: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) floorplan-check

# The columns of the derivative, on a copy of its placement with four macros out of place.
compact-floorplan-selftest: $(COMPACT_DESIGN)
	@mkdir -p $(COMPACT_DIR)/checks
	$(PYTHON) tests/cases/compact_floorplan_bad.py --def $(COMPACT_DIR)/place/$(DESIGN).def \
		--out $(COMPACT_DIR)/checks/compact_floorplan_bad.def
	$(call floorplan_case,$(COMPACT_SOURCES)/flow/settings.tcl,$(COMPACT_DIR)/checks/compact_floorplan_bad.def,\
		slot_column parity_orientation directory_place parity_channel,\
		settings_utilization utilization macro_count parity_column parity_edges slot_edges slot_orientation \
		slot_channel directory_orientation logic_column keepout macro_spacing pin_sides clock_pins)

# WHOLE RUN
# The command writes its report where the copy's own checks look for the
# run's parasitics and netlist, so they need no other paths.
COMPACT_RUN_DIR := $(COMPACT_DIR)/signoff/$(DESIGN)
COMPACT_FEED := signoff/power_feed_compact.toml

compact-power-feed: compact-gds
	$(PYTHON) scripts/feed_points.py $(COMPACT_DIR)/final/$(DESIGN).def $(COMPACT_FEED)

compact-checks: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) -k $(SIGNOFF_SCRIPTS)

compact-signoff: compact-power-feed
	@status=0; \
	$(COMPACT_SIGNOFF_RUN) --out $(COMPACT_RUN_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-equiv || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

COMPACT_EXTRA_RULES_CONFIG := signoff/$(COMPACT_NAME)_extra_rules.toml

compact-extra-rules: compact-gds
	signoff run $(COMPACT_EXTRA_RULES_CONFIG) -j $(SIGNOFF_CORES) --only drc --out $(SIGNOFF_OUT)/compact_extra_rules

# HAND-OFF
# The views, tables and integration notes of the layout that the last whole run judged. The copy
# cannot run the derivative's sign-off itself, so a missing or stale run stops
# the hand-off.
compact-not-judged:
	@echo "the derivative's layout has no passing whole run: make compact-signoff first"; exit 1

compact-handoff: compact-gds
	$(COMPACT_MAKE) handoff HANDOFF_REMAKE=compact-not-judged HANDOFF_ROOT=$(CURDIR) \
		HANDOFF_LAYOUT=$(COMPACT_DIR)/final HANDOFF_NOTES=$(CURDIR)/doc/integration.rst

# PICTURE
compact-picture: compact-gds
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$(COMPACT_DIR)/final/$(DESIGN).def PICTURE=doc/images/$(COMPACT_NAME).png \
		PICTURE_WIDTH=700 openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(COMPACT_DIR)/picture.log 2>&1

# REPORT EXCERPT
# A short excerpt of the derivative's last whole run, for runs/.
compact-excerpt:
	$(PYTHON) scripts/report_excerpt.py $(COMPACT_RUN_DIR)/report.json "$(SIGNOFF_EXCERPT_RUN)" \
		> runs/signoff_report_compact.txt
