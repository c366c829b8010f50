# POWER ESTIMATE
# A level folder holds the level's copy in src/ and its design description.
# ESTIMATE_DB names a database outside the level, and ESTIMATE_SPEF an
# extraction to read in place of the estimated parasitics.
ESTIMATE_LEVEL ?= $(BUILD)/respin
ESTIMATE_STAGE ?= place
ESTIMATE_DB ?= $(ESTIMATE_LEVEL)/$(ESTIMATE_STAGE)/$(DESIGN).odb
ESTIMATE_SPEF ?=
ESTIMATE_FLOOR ?= 10
ESTIMATE_SCOPE ?= sector_cache_tb.dut
# workload, or run for the whole bench run from time 0
ESTIMATE_SPAN ?= workload
ESTIMATE_LEVEL_NAMES := compact respin fast lowpower

ESTIMATE_SOURCES = $(ESTIMATE_LEVEL)/src
ESTIMATE_DESIGN = $(ESTIMATE_LEVEL)/design.json
ESTIMATE_DIR = $(ESTIMATE_LEVEL)/power
ESTIMATE_DUMP = $(ESTIMATE_DIR)/$(ESTIMATE_SPAN).vcd
ESTIMATE_TABLE = $(ESTIMATE_DIR)/$(ESTIMATE_SPAN)_bits.tsv
ESTIMATE_REPORT ?= $(ESTIMATE_DIR)/$(ESTIMATE_STAGE)$(if $(ESTIMATE_SPEF),_spef)$(if $(filter-out workload,$(ESTIMATE_SPAN)),_$(ESTIMATE_SPAN)).txt
ESTIMATE_LOG = $(basename $(ESTIMATE_REPORT)).log

estimate_period = $(shell $(PYTHON) -c 'import json, sys; \
	print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"])' $1)

.PHONY: power-estimate power-dump power-database $(ESTIMATE_LEVEL_NAMES:%=%-power-estimate)

# WORKLOAD ACTIVITY
# The level's bench runs the workload once, and the dump is cut to the DUT and
# to the workload's span, from the FIGURE lines that the bench prints. The
# whole run, reset and drain included, serves to compare with the sign-off.
ESTIMATE_SPAN_OPTIONS = $(if $(filter run,$(ESTIMATE_SPAN)),--whole-run,--log $(ESTIMATE_DIR)/bench.log)

power-dump: $(ESTIMATE_DUMP)

$(ESTIMATE_DIR)/$(ESTIMATE_SPAN).sha: FORCE
	@test "$(ESTIMATE_SPAN)" = workload -o "$(ESTIMATE_SPAN)" = run || { echo "power-dump: ESTIMATE_SPAN is workload or run"; exit 1; }
	@test -f $(ESTIMATE_DESIGN) || { echo "power-dump: no level copy in $(ESTIMATE_LEVEL), make <level>-sources first"; exit 1; }
	$(call stamp,$(ESTIMATE_DESIGN) $(wildcard $(ESTIMATE_SOURCES)/rtl/*.sv $(ESTIMATE_SOURCES)/tb/*.sv* \
		$(ESTIMATE_SOURCES)/model/*.sv) lowpower/workload.mk lowpower/flatten_dump.py tools/tools.mk,\
		$(ESTIMATE_SCOPE))

$(ESTIMATE_DUMP): $(ESTIMATE_DIR)/$(ESTIMATE_SPAN).sha
	rm -f $@ $(ESTIMATE_TABLE)
	CORE_PERIOD_NS=$(call estimate_period,$(ESTIMATE_DESIGN)) $(MAKE) --no-print-directory -C $(ESTIMATE_SOURCES) \
		-f Makefile -f $(CURDIR)/lowpower/workload.mk BUILD=$(abspath $(ESTIMATE_LEVEL)) THREADS=$(THREADS) \
		SIM_THREADS=$(THREADS) SIM_BUILD_THREADS=$(THREADS) WORKLOAD_DUMP=$(abspath $(ESTIMATE_DIR))/bench.vcd \
		WORKLOAD_LOG=$(abspath $(ESTIMATE_DIR))/bench.log \
		WORKLOAD_DUMP_OPTIONS="$(call sim_dump,$(abspath $(ESTIMATE_DIR))/bench.vcd)" workload-dump
	$(PYTHON) lowpower/flatten_dump.py $(ESTIMATE_DIR)/bench.vcd --scope $(ESTIMATE_SCOPE) $(ESTIMATE_SPAN_OPTIONS) \
		--out $@.new --table $(ESTIMATE_TABLE)
	mv $@.new $@
	rm -f $(ESTIMATE_DIR)/bench.vcd

# ESTIMATE
# The level's settings and constraints, at its period. The estimate fails
# on a missing input, an error of the tool, a missing report or an annotated
# share under ESTIMATE_FLOOR (% of all pins).
ESTIMATE_ENV = FLOW_SETTINGS=$(abspath $(ESTIMATE_SOURCES))/flow/settings.tcl FLOW_HOOKS=$(POWER_HOOKS) THREADS=$(THREADS) \
	SDC_FILE=$(abspath $(ESTIMATE_SOURCES))/$(SDC_FUNC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	CORE_PERIOD_NS=$(call estimate_period,$(ESTIMATE_DESIGN)) \
	ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) \
	ESTIMATE_DUMP=$(ESTIMATE_DUMP) ESTIMATE_TABLE=$(ESTIMATE_TABLE) ESTIMATE_REPORT=$(ESTIMATE_REPORT) \
	ESTIMATE_FLOOR=$(ESTIMATE_FLOOR) ESTIMATE_SCOPE=$(lastword $(subst ., ,$(ESTIMATE_SCOPE)))

# The database is checked first, so that a missing one stops the target
# before the bench runs.
power-database:
	@test -f $(ESTIMATE_DB) || { echo "power-estimate: no database $(ESTIMATE_DB)"; exit 1; }

power-estimate: power-database $(ESTIMATE_DUMP)
	@rm -f $(ESTIMATE_REPORT)
	@$(ESTIMATE_ENV) $(PNR_RUN) scripts/power_estimate.tcl > $(ESTIMATE_LOG) 2>&1; status=$$?; \
	grep -E '^(POWER|PASS|FAIL) ' $(ESTIMATE_LOG) || tail -n 5 $(ESTIMATE_LOG); \
	if [ $$status -ne 0 ] || ! grep -qE '^power estimate: [1-9][0-9]* passed, 0 failed$$' $(ESTIMATE_LOG) \
		|| ! grep -q '^POWER estimate ' $(ESTIMATE_REPORT) 2>/dev/null; then \
		echo "power-estimate: FAILED, see $(ESTIMATE_LOG)"; exit 1; \
	fi
	@echo "power-estimate: report in $(ESTIMATE_REPORT)"

# LEVELS
# make respin-power-estimate ESTIMATE_STAGE=cts runs the estimate on the
# respin's own database, after its copy is brought up to date.
$(ESTIMATE_LEVEL_NAMES:%=%-power-estimate): %-power-estimate: %-sources
	$(MAKE) --no-print-directory power-estimate ESTIMATE_LEVEL=$($*_DIR)
