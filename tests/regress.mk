# SEED REGRESSION
REGRESS_DIR := $(BUILD)/regress
REGRESS_SEEDS ?= tests/cases/regression_seeds.txt
REGRESS_SET ?= full
REGRESS_TIMEOUT ?= $(TB_TIMEOUT)

# A level's copy receives its clk_core period in CORE_PERIOD_NS, like its flow.
REGRESS_PERIOD_NS ?= $(or $(CORE_PERIOD_NS),$(TB_PERIOD_NS))

# A seed is given both to the bench and to the simulator. The bench's seed drives only the draws of the random
# run's own sequence, and the ready and gap draws of every run come from the simulator's seed.
REGRESS_TWO_STATE = $(TB_PROGRAM) +test=@RUN@ $(SIM_BENCH_PLUSARGS) +seed=@SEED@ +period_ns=$(REGRESS_PERIOD_NS)
REGRESS_FOUR_STATE = $(SIM_BENCH_FOUR_STATE) $(TB_SOURCES) +test=@RUN@ +seed=@SEED@ +period_ns=$(REGRESS_PERIOD_NS)

.PHONY: regress

# Each four-state run simulates on one thread and builds on one more, so that THREADS bounds the whole
# regression. The settings are private, so the bench build keeps its own thread count.
regress: private SIM_TOP = $(TB_TOP)
regress: private SIM_SEED = @SEED@
regress: private SIM_THREADS = 1
regress: private SIM_BUILD_THREADS = 1
regress: bench-build
	@mkdir -p $(REGRESS_DIR)
	@$(PYTHON) scripts/regress.py --seeds $(REGRESS_SEEDS) --set $(REGRESS_SET) --runs "$(TB_RUNS)" \
		--period $(REGRESS_PERIOD_NS) --threads $(THREADS) --timeout $(REGRESS_TIMEOUT) --out $(REGRESS_DIR) \
		--two-state "$(REGRESS_TWO_STATE)" --four-state "$(REGRESS_FOUR_STATE)"
