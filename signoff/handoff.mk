# HAND-OFF
# The views of the layout that the last whole run of the sign-off judged. That run is made again
# first if its report is missing or any input that it hashed has changed since.
# The layout is the final stage's unless HANDOFF_SOURCE names another stage folder, and a missing or
# stale run is made again by HANDOFF_REMAKE.
HANDOFF_DIR ?= $(BUILD)/handoff
SIGNOFF_RUN_DIR ?= $(SIGNOFF_OUT)/$(DESIGN)
HANDOFF_SOURCE ?= $(FINAL_DIR)
HANDOFF_REMAKE ?= signoff
# A copy of the project (the derivative's) names the project's root, where the report's paths start, and
# the layout's folder as the report names it.
HANDOFF_ROOT ?= .
HANDOFF_LAYOUT ?= $(HANDOFF_SOURCE)
SIGNOFF_REPORT := $(SIGNOFF_RUN_DIR)/report.json
HANDOFF_CORNERS := $(foreach corner,slow typ fast,$(call kit_value,$(corner)_corner))
HANDOFF_FILES := $(addprefix $(DESIGN),.gds .def .lef .v $(HANDOFF_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc)) clock_schedule.rst hold_buffers.rst liberty_check.rst
# HANDOFF_NOTES names a document that goes into the folder as integration.rst.
HANDOFF_NOTES ?=
HANDOFF_FILES += $(if $(HANDOFF_NOTES),integration.rst)
# HANDOFF_FLAGS=--allow-changes writes a manifest for a checkout with local changes, while working.
HANDOFF_FLAGS ?=

.PHONY: handoff handoff-judged handoff-selftest

handoff-judged: $(HANDOFF_SOURCE)/$(DESIGN).gds
	@$(PYTHON) scripts/handoff.py judged --root $(HANDOFF_ROOT) --report $(SIGNOFF_REPORT) || $(MAKE) --no-print-directory $(HANDOFF_REMAKE)
	@$(PYTHON) scripts/handoff.py judged --root $(HANDOFF_ROOT) --report $(SIGNOFF_REPORT)

# The tables come from the project's own checks on the sign-off run's parasitics. A check that
# fails still leaves its table, and the manifest names the result of each.
handoff: handoff-judged
	$(MAKE) --no-print-directory views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	@status=""; \
	for check in clock-schedule hold-buffers liberty-check; do \
		if $(MAKE) --no-print-directory $$check; then status="$$status $$check=passed"; \
		else status="$$status $$check=failed"; fi; \
	done; \
	echo "$$status" > $(HANDOFF_DIR)/.checks
	cp $(CHECKS_DIR)/clock_schedule.rst $(CHECKS_DIR)/hold_buffers.rst $(CHECKS_DIR)/liberty_check.rst $(HANDOFF_DIR)/
	$(if $(HANDOFF_NOTES),cp $(HANDOFF_NOTES) $(HANDOFF_DIR)/integration.rst)
	cp $(HANDOFF_SOURCE)/$(DESIGN).gds $(HANDOFF_SOURCE)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_*.lib \
		$(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/
	cp $(SIGNOFF_RUN_DIR)/layout/final.v $(HANDOFF_DIR)/$(DESIGN).v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(SIGNOFF_RUN_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	$(PYTHON) scripts/handoff.py manifest --root $(HANDOFF_ROOT) --report $(SIGNOFF_REPORT) --out $(HANDOFF_DIR) \
		--design $(DESIGN) --layout $(HANDOFF_LAYOUT) --corners $(HANDOFF_CORNERS) --expect $(HANDOFF_FILES) --checks $$(cat $(HANDOFF_DIR)/.checks) $(HANDOFF_FLAGS)
	rm -f $(HANDOFF_DIR)/.checks
	$(MAKE) --no-print-directory handoff-selftest

# SELF-TEST
# The manifest must refuse a hand-off whose netlist is the flow's own rather than the one that the run
# wrote, one whose DEF is another layout's (the routed stage's, or for a metal-only change its base), and
# a run whose report does not say PASS.
HANDOFF_BAD := $(SELFTEST_DIR)/handoff
HANDOFF_OTHER_DEF ?= $(ROUTE_DIR)/$(DESIGN).def

# One file of a good hand-off replaced by a wrong one: the case name, the file's suffix, the wrong file and
# what the manifest would have accepted. The good file is put back after the case.
define handoff_file_case
	@cp $3 $(HANDOFF_BAD)/folder/$(DESIGN).$2
	@if $(PYTHON) scripts/handoff.py manifest --root $(HANDOFF_ROOT) --report $(SIGNOFF_REPORT) --out $(HANDOFF_BAD)/folder \
		--design $(DESIGN) --layout $(HANDOFF_LAYOUT) --corners $(HANDOFF_CORNERS) --allow-changes > $(HANDOFF_BAD)/$1.log 2>&1; then \
		echo "manifest accepted $4"; exit 1; fi
	@grep -q "^FAIL manifest: $(DESIGN).$2 differs" $(HANDOFF_BAD)/$1.log \
		|| { echo "manifest failed for another reason, see $(HANDOFF_BAD)/$1.log"; exit 1; }
	@echo "handoff $1 case failed as it must: $$(grep '^FAIL' $(HANDOFF_BAD)/$1.log)"
	@cp $(HANDOFF_DIR)/$(DESIGN).$2 $(HANDOFF_BAD)/folder/
endef

handoff-selftest:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/folder $(HANDOFF_BAD)/run
	@cp $(HANDOFF_DIR)/* $(HANDOFF_BAD)/folder/
	$(call handoff_file_case,netlist,v,$(HANDOFF_SOURCE)/$(DESIGN).v,the flow's netlist)
	$(call handoff_file_case,layout,def,$(HANDOFF_OTHER_DEF),another layout's DEF)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["verdict"] = "FAIL"; \
		json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(HANDOFF_BAD)/run/report.json
	@if $(PYTHON) scripts/handoff.py judged --root $(HANDOFF_ROOT) --report $(HANDOFF_BAD)/run/report.json > $(HANDOFF_BAD)/verdict.log 2>&1; then \
		echo "a failed run was taken as judged"; exit 1; fi
	@grep -q "^not judged: the run ended FAIL" $(HANDOFF_BAD)/verdict.log \
		|| { echo "judged refused for another reason, see $(HANDOFF_BAD)/verdict.log"; exit 1; }
	@echo "handoff verdict case failed as it must: $$(cat $(HANDOFF_BAD)/verdict.log)"
