# RELEASE 1.4
# The block of release 1.3 taken through the whole flow again on the outline,
# floorplan and pins of release 1.1. Its copy carries the RTL of release 1.2
# and the bench of release 1.3, and the block's flow runs with the respin's
# settings after its own.
respin_CONFIG := signoff/$(DESIGN)_respin.toml
respin_PATCHES = $(ECO_PATCHES) eco/reference.patch $(wildcard respin/bench.patch)
respin_SETTINGS := respin/settings.tcl
respin_MACROS := flow/macros.tcl
respin_FEED := signoff/power_feed_respin.toml
respin_UTILIZATION := 0.53
respin_PERIOD :=
respin_DIR := $(BUILD)/respin
respin_LAYOUT_FILES = $(respin_SETTINGS) $(respin_MACROS) respin/pins.tcl
respin_SIGNOFF_CHECKS := respin-source-check respin-source-selftest respin-spare-spread respin-spare-spread-selftest
respin_HANDOFF_CHECKS := respin-abstract-check respin-abstract-selftest
$(eval $(call level_rules,respin))

# The frozen check of the whole run compares the pins with release 1.2's layout.
respin-signoff: eco-gds

RESPIN_CHECKS_DIR := $(respin_DIR)/checks

.PHONY: respin-source-check respin-source-selftest respin-abstract-check respin-abstract-selftest respin-spare-spread \
	respin-spare-spread-selftest

# SAME SOURCES AS RELEASE 1.3
# The copy's RTL, bench and model, file by file and by hash, against those of
# another source folder, copied to a scratch folder under the respin's build
# folder with the given bench patches applied. While the RTL and model equal
# release 1.3's copy and the bench differs only by the respin's bench patch,
# the respin's bench run covers release 1.3's as well. Arguments: the folder,
# the report, the scratch folder's name, the patches.
SOURCE_FOLDERS := rtl tb model
RESPIN_BENCH_PATCH := $(wildcard respin/bench.patch)
source_hash_compare = rm -rf $(respin_DIR)/expected_$3 && mkdir -p $(respin_DIR)/expected_$3 \
	&& cp -r $(addprefix $1/,$(SOURCE_FOLDERS)) $(respin_DIR)/expected_$3/ \
	&& rm -f $(abspath $2).patch && for patch in $4; do \
		if patch -s -p1 -F 0 --dry-run -d $(respin_DIR)/expected_$3 < $$patch > /dev/null 2>&1; \
		then patch -s -p1 -F 0 --no-backup-if-mismatch -d $(respin_DIR)/expected_$3 < $$patch || exit 1; \
		else echo "$$patch does not apply to the bench of $1" >> $(abspath $2).patch; fi; done \
	&& (cd $(respin_DIR)/expected_$3 && sha256sum $(addsuffix /*,$(SOURCE_FOLDERS))) > $(abspath $2).other \
	&& (cd $(respin_SOURCES) && sha256sum $(addsuffix /*,$(SOURCE_FOLDERS))) > $(abspath $2).respin \
	&& if diff $(abspath $2).other $(abspath $2).respin > $2 && [ ! -f $(abspath $2).patch ]; \
	then echo "respin sources: $$(wc -l < $(abspath $2).respin) files of $(SOURCE_FOLDERS), same hashes as $1$(if $4, with $4 on its bench)"; \
	else cat $2; cat $(abspath $2).patch 2>/dev/null; echo "respin sources differ from $1$(if $4, with $4 on its bench)"; exit 1; fi

respin-source-check: $(respin_DESIGN) $(REFERENCE_DESIGN)
	@mkdir -p $(RESPIN_CHECKS_DIR)
	@$(call source_hash_compare,$(REFERENCE_SOURCES),$(RESPIN_CHECKS_DIR)/source_hash.txt,reference,$(RESPIN_BENCH_PATCH))

# The comparison must fail against the block's own sources, which lack the CONTROL register and release 1.3's
# bench, and against release 1.3's copy without the bench patch, where the bench alone differs.
respin-source-selftest: $(respin_DESIGN) $(REFERENCE_DESIGN)
	@mkdir -p $(RESPIN_CHECKS_DIR)
	@if ( $(call source_hash_compare,$(CURDIR),$(RESPIN_CHECKS_DIR)/source_selftest.txt,block,$(RESPIN_BENCH_PATCH)) ) \
		> $(RESPIN_CHECKS_DIR)/source_selftest.log 2>&1; \
		then echo "respin-source-selftest: the block's sources were taken as equal"; exit 1; fi
	@grep -q "^respin sources differ from" $(RESPIN_CHECKS_DIR)/source_selftest.log \
		|| { cat $(RESPIN_CHECKS_DIR)/source_selftest.log; echo "respin-source-selftest: the comparison did not run"; exit 1; }
	@echo "respin-source-selftest: $$(grep -c '^[<>]' $(RESPIN_CHECKS_DIR)/source_selftest.txt) lines of hashes differ from the block's sources"
	@if ( $(call source_hash_compare,$(REFERENCE_SOURCES),$(RESPIN_CHECKS_DIR)/source_unpatched.txt,unpatched,) ) \
		> $(RESPIN_CHECKS_DIR)/source_unpatched.log 2>&1; \
		then echo "respin-source-selftest: release 1.3's bench without the bench patch was taken as equal"; exit 1; fi
	@grep -q "^respin sources differ from" $(RESPIN_CHECKS_DIR)/source_unpatched.log \
		|| { cat $(RESPIN_CHECKS_DIR)/source_unpatched.log; echo "respin-source-selftest: the comparison did not run"; exit 1; }
	@! grep -v -q '^[<>] [0-9a-f]*  tb/\|^---$$\|^[0-9,]*[acd][0-9,]*$$' $(RESPIN_CHECKS_DIR)/source_unpatched.txt \
		|| { cat $(RESPIN_CHECKS_DIR)/source_unpatched.txt; echo "respin-source-selftest: more than the bench differs from release 1.3's copy"; exit 1; }
	@echo "respin-source-selftest: $$(grep -c '^[<>]' $(RESPIN_CHECKS_DIR)/source_unpatched.txt) lines of bench hashes differ from release 1.3's copy without the bench patch"

# REWRITE WAIT AGAINST A RESTARTING COUNT
# The registers run of a copy of the respin's sources whose lookup unit
# starts the rewrite wait again after a cycle without a free place. It must
# pass rewrite_wait_limit, where no such cycle falls inside the wait, and
# fail rewrite_wait_resume with that check's own message.
RESPIN_RESTART_LOG = $(respin_DIR)/rewrite_wait_restart/tb/registers.log
RESPIN_RESTART_FAIL := ^BENCH FAIL cycle [0-9]+: rewrite_wait_resume: lkp_req_ready low in

.PHONY: respin-rewrite-wait-selftest

respin-rewrite-wait-selftest: $(respin_DESIGN)
	rm -rf $(respin_DIR)/rewrite_wait_restart
	mkdir -p $(respin_DIR)/rewrite_wait_restart
	cp -r $(respin_SOURCES) $(respin_DIR)/rewrite_wait_restart/src
	patch -s -p1 -F 0 -d $(respin_DIR)/rewrite_wait_restart/src < tests/cases/rewrite_wait_restart.patch
	@if $(respin_PERIOD_ENV) $(MAKE) --no-print-directory -C $(respin_DIR)/rewrite_wait_restart/src \
		BUILD=$(abspath $(respin_DIR)/rewrite_wait_restart) THREADS=$(THREADS) bench-registers \
		> $(respin_DIR)/rewrite_wait_restart/bench.log 2>&1; then \
		echo "respin-rewrite-wait-selftest: the registers run passed with a restarting count"; exit 1; fi
	@test -s $(RESPIN_RESTART_LOG) || { tail -n 20 $(respin_DIR)/rewrite_wait_restart/bench.log; \
		echo "respin-rewrite-wait-selftest: the registers run did not run"; exit 1; }
	@grep -qx 'CHECK rewrite_wait_limit ok' $(RESPIN_RESTART_LOG) || { grep -m 8 'BENCH FAIL' $(RESPIN_RESTART_LOG); \
		echo "respin-rewrite-wait-selftest: the run failed before rewrite_wait_resume, see $(RESPIN_RESTART_LOG)"; exit 1; }
	@grep -qE '$(RESPIN_RESTART_FAIL)' $(RESPIN_RESTART_LOG) || { grep -m 8 'BENCH FAIL' $(RESPIN_RESTART_LOG); \
		echo "respin-rewrite-wait-selftest: rewrite_wait_resume missed the restarted count, see $(RESPIN_RESTART_LOG)"; exit 1; }
	@grep -hE '$(RESPIN_RESTART_FAIL)' $(RESPIN_RESTART_LOG)
	@echo "respin-rewrite-wait-selftest: rewrite_wait_resume failed on a count that restarts"

# DROP-IN FOR RELEASE 1.2
# The outline and pins of the respin's hand-off view against those of release
# 1.2's hand-off. The DEF pins are compared by the sign-off's frozen check.
RESPIN_ABSTRACT = $(PYTHON) scripts/compare_abstracts.py --macro $(DESIGN)

respin-abstract-check: eco-handoff
	@mkdir -p $(RESPIN_CHECKS_DIR)
	$(RESPIN_ABSTRACT) --reference $(ECO_DIR)/handoff/$(DESIGN).lef --candidate $(respin_DIR)/handoff/$(DESIGN).lef \
		--out $(RESPIN_CHECKS_DIR)/abstract_comparison.txt

# A copy of the respin's view with its outline grown, pins changed and an obstruction on a new layer must
# fail on each.
respin-abstract-selftest:
	@mkdir -p $(RESPIN_CHECKS_DIR)
	$(PYTHON) tests/cases/abstract_pins_bad.py --lef $(respin_DIR)/handoff/$(DESIGN).lef \
		--out $(RESPIN_CHECKS_DIR)/abstract_bad.lef
	@if $(RESPIN_ABSTRACT) --reference $(respin_DIR)/handoff/$(DESIGN).lef --candidate $(RESPIN_CHECKS_DIR)/abstract_bad.lef \
		> $(RESPIN_CHECKS_DIR)/abstract_bad.log 2>&1; then echo "abstract comparison passed a changed view"; exit 1; fi
	@for item in size pin_names pin_order pin_shapes obstruction_layers; do \
		grep -q "^FAIL $$item:" $(RESPIN_CHECKS_DIR)/abstract_bad.log \
			|| { echo "abstract comparison missed $$item, see $(RESPIN_CHECKS_DIR)/abstract_bad.log"; exit 1; }; done
	@echo "abstract comparison caught 5 faults on a changed view"

# SPARE CELLS AGAINST RELEASE 1.1
# Each kind at least as many, as many clusters, and the logic no farther from them.
RESPIN_SPREAD = $(PYTHON) scripts/spare_spread.py --reference $(FINAL_DIR)/$(DESIGN).def

# Arguments: the level. Its layout, and a copy of it with every other cluster
# taken out, which must fail.
define spare_spread_check
	@mkdir -p $($1_DIR)/checks
	@$(RESPIN_SPREAD) --candidate $($1_DIR)/final/$(DESIGN).def > $($1_DIR)/checks/spare_spread.txt; \
		status=$$?; cat $($1_DIR)/checks/spare_spread.txt; exit $$status
endef

define spare_spread_selftest
	@mkdir -p $($1_DIR)/checks
	$(PYTHON) tests/cases/spares_thinned.py --def $($1_DIR)/final/$(DESIGN).def --out $($1_DIR)/checks/spares_thinned.def
	@if $(RESPIN_SPREAD) --candidate $($1_DIR)/checks/spares_thinned.def > $($1_DIR)/checks/spares_thinned.log 2>&1; \
		then echo "spare spread passed a layout with half the clusters"; exit 1; fi
	@grep -q "^FAIL clusters:" $($1_DIR)/checks/spares_thinned.log && grep -q "^FAIL p90:" $($1_DIR)/checks/spares_thinned.log \
		|| { echo "spare spread missed the thinned clusters, see $($1_DIR)/checks/spares_thinned.log"; exit 1; }
	@echo "spare spread rejected a layout with half the clusters"
endef

respin-spare-spread: gds
	$(call spare_spread_check,respin)

respin-spare-spread-selftest: gds
	$(call spare_spread_selftest,respin)
