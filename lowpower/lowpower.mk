# RELEASE 1.5
# The block of release 1.4 with its power recovered: the respin's copy with a
# patch of its own, taken through the whole flow on the respin's floorplan,
# pins and spares. LOWPOWER_ATTEMPT names the settings of lowpower/attempts
# that follow, and a patch of the same name if there is one, for an attempt
# in a folder of its own.
LOWPOWER_ATTEMPT ?=
lowpower_CONFIG := signoff/$(DESIGN)_lowpower.toml
lowpower_PATCHES = $(respin_PATCHES) lowpower/rtl.patch $(wildcard lowpower/bench.patch) $(FIXES_PATCHES) \
	$(if $(LOWPOWER_ATTEMPT),$(wildcard lowpower/attempts/$(LOWPOWER_ATTEMPT).patch))
lowpower_SETTINGS := respin/settings.tcl lowpower/settings.tcl \
	$(if $(LOWPOWER_ATTEMPT),lowpower/attempts/$(LOWPOWER_ATTEMPT).tcl)
lowpower_MACROS := flow/macros.tcl
lowpower_FEED := signoff/power_feed_lowpower.toml
lowpower_UTILIZATION := 0.53
lowpower_PERIOD :=
lowpower_DIR := $(BUILD)/lowpower$(if $(LOWPOWER_ATTEMPT),_$(LOWPOWER_ATTEMPT))
lowpower_LAYOUT_FILES = $(lowpower_SETTINGS) $(lowpower_MACROS) respin/pins.tcl
lowpower_SIGNOFF_CHECKS := lowpower-spare-spread lowpower-spare-spread-selftest lowpower-skid-status-proof
lowpower_HANDOFF_CHECKS := lowpower-abstract-check
$(eval $(call level_rules,lowpower))

# The frozen check of the whole run compares the pins with release 1.4's layout.
lowpower-signoff: respin-gds

LOWPOWER_CHECKS_DIR := $(lowpower_DIR)/checks

.PHONY: lowpower-spare-spread lowpower-spare-spread-selftest lowpower-abstract-check

# DROP-IN FOR RELEASE 1.2
# The hand-off view's outline and pins against release 1.2's, as for release
# 1.4. The DEF pins are compared with release 1.4's by the frozen check.
lowpower-abstract-check: eco-handoff
	@mkdir -p $(LOWPOWER_CHECKS_DIR)
	$(RESPIN_ABSTRACT) --reference $(ECO_DIR)/handoff/$(DESIGN).lef --candidate $(lowpower_DIR)/handoff/$(DESIGN).lef \
		--out $(LOWPOWER_CHECKS_DIR)/abstract_comparison.txt

# SPARE CELLS AGAINST RELEASE 1.1
lowpower-spare-spread: gds
	$(call spare_spread_check,lowpower)

lowpower-spare-spread-selftest: gds
	$(call spare_spread_selftest,lowpower)

# POWER OF AN ATTEMPT
# The sign-off's power check alone, on the routed layout of the folder that
# LOWPOWER_ATTEMPT names.
.PHONY: lowpower-attempt-power

lowpower-attempt-power: lowpower-gds
	$(lowpower_RUN) -D level=$(notdir $(lowpower_DIR)) --only power --out $(SIGNOFF_OUT)/$(notdir $(lowpower_DIR))_power

# SURVIVING MUTANT
# Control mutant 90 of the block line survives on this level too. The proof
# runs on the level's ingress, whose skid registers sit behind a gate of their
# own.
.PHONY: lowpower-skid-status-proof

lowpower-skid-status-proof: $(lowpower_DESIGN)
	$(MAKE) --no-print-directory skid-status-proof PROOF_DIR=$(BUILD)/proof_lowpower PROOF_RTL=$(lowpower_SOURCES)/rtl
