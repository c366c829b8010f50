# TESTBENCH
# The RTL list is the one that sign-off reads, so the bench here and there sees the same design.
TB_DIR := $(BUILD)/tb
TB_TOP := sector_cache_tb
TB_FILES := model/reference_model.sv tb/sector_cache_tb_pkg.sv tb/sector_cache_tb.sv
TB_INCLUDES := tb
TB_DEPENDS := $(TB_FILES) tb/sector_cache_runs.svh
TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_RUNS := workload random collisions errors window inflight resets registers parity lookups accumulated
TB_PERIOD_NS := 8.47
TB_TIMEOUT := 300

# The register checks name registers inside the RTL. Sign-off builds the bench without this define, because its
# netlist and mutant runs flatten the design.
TB_DEFINES := REGISTER_CHECKS

# KIT MODELS
# SRAM macros, and the clock gate and clock mux cells that the RTL instantiates
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MACRO_MODELS := $(addprefix $(TB_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
TB_CELL_MODELS := $(addprefix $(TB_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
TB_SOURCES = $(addprefix $(SIM_DEFINE),$(TB_DEFINES)) $(addprefix $(SIM_LIBRARY) ,$(TB_CELL_MODELS)) \
	$(TB_MACRO_MODELS) $(TB_RTL) $(TB_FILES) $(addprefix $(SIM_INCLUDE),$(TB_INCLUDES))
TB_PROGRAM := $(TB_DIR)/obj/V$(TB_TOP)

.PHONY: bench bench-build $(addprefix bench-,$(TB_RUNS))

bench: $(addprefix bench-,$(TB_RUNS))

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): SIM_TOP = $(TB_TOP)
$(TB_PROGRAM): SIM_OUT = $(TB_DIR)/obj
$(TB_PROGRAM): $(TB_RTL) $(TB_DEPENDS) design.json
	@mkdir -p $(TB_DIR)
	@$(SIM_BENCH_BUILD) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
		|| { grep -m 20 -E '^%Error' $(TB_DIR)/build.log; echo "bench build failed, see $(TB_DIR)/build.log"; exit 1; }

# A run passes when the last line that the bench prints is BENCH PASS and no line says BENCH FAIL.
define tb_verdict
	@if grep -v -E '^(- |FIGURE )' $1 | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS' \
		&& ! grep -q -E 'BENCH FAIL|^%Error' $1; then \
		echo "bench $2: pass"; \
	else \
		grep -m 8 -E 'BENCH FAIL|^%Error' $1; echo "bench $2: FAIL, see $1"; exit 1; \
	fi
endef

$(addprefix bench-,$(TB_RUNS)): SIM_TOP = $(TB_TOP)
$(addprefix bench-,$(TB_RUNS)): bench-%: $(TB_PROGRAM)
	@timeout $(TB_TIMEOUT) $(TB_PROGRAM) +test=$* $(SIM_BENCH_PLUSARGS) +period_ns=$(TB_PERIOD_NS) \
		> $(TB_DIR)/$*.log 2>&1 || true
	$(call tb_verdict,$(TB_DIR)/$*.log,$*)
	@timeout $(TB_TIMEOUT) $(SIM_BENCH_FOUR_STATE) $(TB_SOURCES) +test=$* +period_ns=$(TB_PERIOD_NS) \
		> $(TB_DIR)/$*.four_state.log 2>&1 || true
	$(call tb_verdict,$(TB_DIR)/$*.four_state.log,$* four-state)
