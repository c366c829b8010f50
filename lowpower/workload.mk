# WORKLOAD DUMP
# Read after the Makefile of a level's copy, so that the run takes the copy's
# own bench, sources and kit models. The caller names the dump, its log and
# the simulator's dump options, and gives the level's period in
# CORE_PERIOD_NS.
WORKLOAD_PERIOD_NS ?= $(or $(CORE_PERIOD_NS),$(TB_PERIOD_NS))

.PHONY: workload-dump

workload-dump: SIM_TOP = $(TB_TOP)
workload-dump:
	@test -n "$(WORKLOAD_DUMP)" -a -n "$(WORKLOAD_LOG)" -a -n "$(WORKLOAD_DUMP_OPTIONS)" \
		|| { echo "workload-dump: WORKLOAD_DUMP, WORKLOAD_LOG and WORKLOAD_DUMP_OPTIONS must be set"; exit 1; }
	@mkdir -p $(dir $(WORKLOAD_DUMP)) $(dir $(WORKLOAD_LOG))
	@rm -f $(WORKLOAD_DUMP)
	@timeout $(TB_TIMEOUT) $(SIM_BENCH_FOUR_STATE) $(TB_SOURCES) +test=workload +seed=$(SIM_SEED) \
		+period_ns=$(WORKLOAD_PERIOD_NS) $(WORKLOAD_DUMP_OPTIONS) > $(WORKLOAD_LOG) 2>&1 || true
	$(call tb_verdict,$(WORKLOAD_LOG),workload with dump)
	@test -s $(WORKLOAD_DUMP) || { echo "workload-dump: the run wrote no dump $(WORKLOAD_DUMP)"; exit 1; }
