# SIGN-OFF
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def

# Mutants join the landing checks once the bench passes, coverage at RTL freeze.
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-bench early floorplan-check floorplan-selftest power-feed feed-selftest signoff-extra-rules \
	feed-sensitivity

signoff-bench:
	$(SIGNOFF_RUN) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/bench

early:
	@test -f $(PLACED_DEF) || { echo "early: no placed design at $(PLACED_DEF)"; exit 1; }
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check:
	FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# Each bad case must end in failure, name every check listed for it and pass
# the items listed as sound.
define floorplan_case
	@mkdir -p $(SIGNOFF_OUT)
	@log=$(SIGNOFF_OUT)/$(basename $(notdir $2))_$(basename $(notdir $1)).log; \
	if FLOORPLAN_SETTINGS=$1 FLOORPLAN_DEF=$2 $(FLOORPLAN_CHECK) > $$log 2>&1; then \
		echo "floorplan check passed $2 with $1"; exit 1; fi; \
	for name in $3; do \
		grep -q "^FAIL $$name:" $$log || { echo "floorplan check missed $$name on $2 with $1, see $$log"; exit 1; }; \
	done; \
	for name in $4; do \
		grep -q "^PASS $$name:" $$log || { echo "floorplan check failed the sound item $$name on $2 with $1, see $$log"; exit 1; }; \
	done; \
	echo "floorplan check caught $(words $3) faults with $(notdir $1) on $(notdir $2)"
endef

floorplan-selftest:
	$(call floorplan_case,flow/settings.tcl,tests/cases/floorplan_bad.def,\
		utilization slot_orientation directory_place keepout pin_sides supply_pins grid_layers full_scan chains \
		spare_mix spare_share spare_inputs spare_outputs spare_claims spare_scan \
		spare_reach_u_ingress spare_reach_u_format_egress spare_reach_u_apb_bridge)
	$(call floorplan_case,flow/settings.tcl,tests/cases/spares_bad.def,\
		spare_mix spare_share spare_inputs spare_outputs spare_claims spare_scan spare_reach_u_lookup,\
		spare_reach_u_ingress spare_reach_u_hit_egress spare_reach_u_apb_bridge)
	$(call floorplan_case,flow/settings.tcl,tests/cases/spare_claims_bad.def,\
		spare_claims,\
		spare_mix spare_inputs spare_outputs spare_scan)
	$(call floorplan_case,tests/cases/floorplan_settings_bad.tcl,tests/cases/floorplan_bad.def,\
		settings_utilization settings_layers settings_chains)

# LANDING CHECKS
# The steps run in five lanes side by side, one for the block and one for each group of copies that share
# a build folder, so that no two lanes build the same copy. Within a lane a step whose layout could not be
# placed counts as failed, and so do the steps that need it, without running. Where two copies have the
# same RTL byte for byte and benches that differ only by added checks, one bench run serves both: the
# respin's copy stands for release 1.3's, which its source check compares file by file (the bench with the
# respin's bench patch applied). The proof that the block line's surviving mutant changes no output runs
# beside them. The copies of releases 1.4, 1.6, 2.3 and 2.4 run the CI subset of their seed regression, and
# the last three also the fix runs on their released RTL. The mutants of the copies are judged in the whole
# runs.
CI_LANES := block copies compact grade lowpower
CI_LANE_block := signoff-bench place equiv early floorplan-check floorplan-selftest checks-selftest feed-selftest
CI_LANE_copies := respin-source-check respin-source-selftest respin-bench respin-regress-ci \
	respin-rewrite-wait-selftest skid-status-proof skid-status-proof-selftest respin-place respin-early \
	respin-floorplan-check
CI_LANE_compact := compact-bench compact-regress-ci fixes-bench-selftest-compact compact-place compact-early \
	compact-floorplan-check compact-floorplan-selftest
CI_LANE_grade := fast-bench fast-regress-ci fixes-bench-selftest-fast fast-place fast-early
CI_LANE_lowpower := lowpower-bench lowpower-regress-ci fixes-bench-selftest-lowpower lowpower-place lowpower-early \
	lowpower-floorplan-check
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_PLACE_STEPS := place compact-place fast-place respin-place lowpower-place
CI_NEEDS_place := equiv early floorplan-check
CI_NEEDS_compact-place := compact-early compact-floorplan-check compact-floorplan-selftest
CI_NEEDS_fast-place := fast-early
CI_NEEDS_respin-place := respin-early respin-floorplan-check
CI_NEEDS_lowpower-place := lowpower-early lowpower-floorplan-check
# Each place step with the steps that need it, as STEP:NEED,NEED
CI_SKIP_RULES := $(foreach place,$(CI_PLACE_STEPS),$(place):$(subst $(space),$(comma),$(strip $(CI_NEEDS_$(place)))))
CI_THREADS ?= $(shell n=$$(( $$(nproc) / 5 )); echo $$(( n > 0 ? n : 1 )))
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-lane

# A lane prints one line a step and its own count last. Steps that a lane does not count, its whole list
# where the count is missing, are counted as failed.
ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: lanes $(CI_LANES), $(CI_THREADS) threads each"
	@for lane in $(CI_LANES); do \
		$(MAKE) --no-print-directory ci-lane CI_LANE=$$lane THREADS=$(CI_THREADS) > $(CI_DIR)/$$lane.log 2>&1 & \
	done; wait
	@passed=0; failed=0; \
	for entry in $(foreach lane,$(CI_LANES),$(lane):$(words $(CI_LANE_$(lane)))); do \
		lane=$${entry%%:*}; steps=$${entry#*:}; \
		echo "ci: lane $$lane"; cat $(CI_DIR)/$$lane.log; \
		count=$$(grep -E "^ci-lane $$lane: [0-9]+ passed, [0-9]+ failed$$" $(CI_DIR)/$$lane.log | tail -n 1); \
		set -- $${count:-none none 0 passed, 0 failed}; \
		if [ $$(($$3 + $$5)) -ne $$steps ]; then \
			echo "ci: lane $$lane counted $$(($$3 + $$5)) of its $$steps steps"; \
			failed=$$((failed + steps - $$3)); passed=$$((passed + $$3)); \
		else passed=$$((passed + $$3)); failed=$$((failed + $$5)); fi; \
	done; \
	[ $$passed -gt 0 ] || { echo "ci: no step passed"; failed=$$((failed + 1)); }; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@passed=0; failed=0; unplaced=; \
	for step in $(CI_LANE_$(CI_LANE)); do \
		skip=; \
		for rule in $(CI_SKIP_RULES); do \
			case " $$unplaced " in *" $${rule%%:*} "*) \
				case ",$${rule#*:}," in *",$$step,"*) skip=$${rule%%:*};; esac;; esac; \
		done; \
		if [ -n "$$skip" ]; then echo "ci: $$step not run, $$skip failed"; failed=$$((failed + 1)); continue; fi; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
			case " $(CI_PLACE_STEPS) " in *" $$step "*) unplaced="$$unplaced $$step";; esac; \
		fi; \
	done; \
	echo "ci-lane $(CI_LANE): $$passed passed, $$failed failed"

# WHOLE RUN
# Every check on the routed layout, then the project's own scripts, then both again on the metal-only change
# of release 1.2 (eco/eco.mk). Each runs even if one before it fails. The
# Liberty views are written from the run's parasitics before their check, and the checks that need the
# layout show their failures on bad inputs here.
SIGNOFF_SCRIPTS ?= floorplan-check scan-shift four-state clock-schedule hold-share hold-buffers outline \
	views liberty-check hold-buffers-selftest liberty-selftest

# Feed points follow the final layout's straps, so they are written again before each whole run.
FINAL_DEF ?= $(BUILD)/final/$(DESIGN).def

power-feed: gds
	$(PYTHON) scripts/feed_points.py $(FINAL_DEF) signoff/power_feed.toml

# A layout without supply straps on TopMetal1 must give no feed points.
feed-selftest:
	@if $(PYTHON) scripts/feed_points.py tests/cases/floorplan_bad.def $(BUILD)/feed_bad.toml > $(BUILD)/feed_bad.log 2>&1; then \
		echo "feed points written for a layout without straps"; exit 1; fi; \
	grep -q "no vertical TopMetal1 stripe" $(BUILD)/feed_bad.log && echo "feed point generator refused a layout without straps"

# Static drop with the chip's TopMetal2 straps at another pitch, for the integration notes.
FEED_PITCH ?= 400
FEED_CONFIG := signoff/$(DESIGN)_feed.toml

feed-sensitivity: gds
	@mkdir -p $(SIGNOFF_OUT)
	$(PYTHON) scripts/feed_points.py $(FINAL_DEF) $(SIGNOFF_OUT)/power_feed_other.toml $(FEED_PITCH)
	signoff run $(FEED_CONFIG) -j $(SIGNOFF_CORES) --only ir --out $(SIGNOFF_OUT)/feed_$(FEED_PITCH)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds power-feed
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# EXTRA DRC RULES
# The kit's extra rules, which the whole run leaves out at this size, run once on a closed layout in a run of
# their own: over an hour on one core is expected, 18 minutes were seen here.
EXTRA_RULES_CONFIG := signoff/$(DESIGN)_extra_rules.toml

signoff-extra-rules: gds
	signoff run $(EXTRA_RULES_CONFIG) -j $(SIGNOFF_CORES) --only drc --out $(SIGNOFF_OUT)/extra_rules

# REPORT EXCERPT
# A short excerpt of the last whole run's report, for runs/.
SIGNOFF_EXCERPT_RUN ?= whole run
signoff-excerpt:
	$(PYTHON) scripts/report_excerpt.py $(SIGNOFF_OUT)/$(DESIGN)/report.json "$(SIGNOFF_EXCERPT_RUN)" \
		> runs/signoff_report.txt
