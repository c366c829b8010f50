# ACCESS PROBE IN A LEVEL'S COPY
# Read after the copy's own Makefile, so that the bench is built from the copy's list of sources and
# run at the copy's period. ACCESS_PROBE_DIR and ACCESS_PROBE_SOURCE are absolute paths.
$(if $(and $(ACCESS_PROBE_DIR),$(ACCESS_PROBE_SOURCE)),,$(error access probe: ACCESS_PROBE_DIR and ACCESS_PROBE_SOURCE must be given))

ACCESS_PROBE_DEFINES ?=
ACCESS_PROBE_PROGRAM = $(ACCESS_PROBE_DIR)/obj/V$(TB_TOP)
ACCESS_PROBE_PERIOD_NS = $(or $(CORE_PERIOD_NS),$(TB_PERIOD_NS))
ACCESS_PROBE_RUN = timeout $(TB_TIMEOUT) $(ACCESS_PROBE_PROGRAM) +test=workload $(SIM_BENCH_PLUSARGS) \
	+seed=$(SIM_SEED) +period_ns=$(ACCESS_PROBE_PERIOD_NS)

.PHONY: access-probe-run

$(ACCESS_PROBE_DIR)/probe.sha: FORCE
	$(call stamp,$(ACCESS_PROBE_SOURCE),$(ACCESS_PROBE_DEFINES))

$(ACCESS_PROBE_PROGRAM): SIM_TOP = $(TB_TOP)
$(ACCESS_PROBE_PROGRAM): SIM_OUT = $(ACCESS_PROBE_DIR)/obj
$(ACCESS_PROBE_PROGRAM): $(TB_RTL) $(TB_DEPENDS) design.json $(ACCESS_PROBE_DIR)/probe.sha
	@$(SIM_BENCH_BUILD) $(TB_SOURCES) $(addprefix $(SIM_DEFINE),$(ACCESS_PROBE_DEFINES)) $(ACCESS_PROBE_SOURCE) \
		> $(ACCESS_PROBE_DIR)/build.log 2>&1 \
		|| { grep -m 20 -E '^%Error' $(ACCESS_PROBE_DIR)/build.log; \
		echo "access probe: bench build failed, see $(ACCESS_PROBE_DIR)/build.log"; exit 1; }

# WORKLOAD RUNS
# The first run finds the power window that the bench prints, and the second counts inside it as well.
access-probe-run: $(ACCESS_PROBE_PROGRAM)
	@rm -f $(ACCESS_PROBE_DIR)/workload.log $(ACCESS_PROBE_DIR)/workload_window.log $(ACCESS_PROBE_DIR)/accesses.txt
	@$(ACCESS_PROBE_RUN) > $(ACCESS_PROBE_DIR)/workload.log 2>&1 \
		|| { tail -n 20 $(ACCESS_PROBE_DIR)/workload.log; \
		echo "access probe: the workload run failed, see $(ACCESS_PROBE_DIR)/workload.log"; exit 1; }
	$(call tb_verdict,$(ACCESS_PROBE_DIR)/workload.log,workload with the access probe)
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $(ACCESS_PROBE_DIR)/workload.log); \
	to=$$(sed -n 's/^FIGURE workload_end_ns //p' $(ACCESS_PROBE_DIR)/workload.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then \
		echo "access probe: no workload window in $(ACCESS_PROBE_DIR)/workload.log"; exit 1; fi; \
	$(ACCESS_PROBE_RUN) +access_probe_table=$(ACCESS_PROBE_DIR)/accesses.txt +access_probe_from_ns=$$from \
		+access_probe_to_ns=$$to > $(ACCESS_PROBE_DIR)/workload_window.log 2>&1 \
		|| { tail -n 20 $(ACCESS_PROBE_DIR)/workload_window.log; \
		echo "access probe: the workload run failed, see $(ACCESS_PROBE_DIR)/workload_window.log"; exit 1; }
	$(call tb_verdict,$(ACCESS_PROBE_DIR)/workload_window.log,workload with the access probe and its window)
	@test -s $(ACCESS_PROBE_DIR)/accesses.txt \
		|| { echo "access probe: the run wrote no table"; exit 1; }
