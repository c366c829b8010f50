# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIM_FOUR_STATE = $(SIM) sim
SIM_VERILATOR = $(SIM) verilate

# HOOKS
FLOW_HOOKS := $(CURDIR)/tools/hooks
TOOL_FILES := $(wildcard tools/hooks/*.tcl)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# EQUIVALENCE
# The reference is the RTL in word-level cells, without the scan outputs that
# the layout drives and the RTL ties low. The checker refuses paths through a
# link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below.
EQUIV_TEMPLATE := tools/equiv/job.yaml
EQUIV_WORK = $(EQUIV_DIR)/run
EQUIV_LIBS = $(KIT_SLOW_LIBS)

define EQUIV_RECIPE
	rm -rf $(EQUIV_WORK) $@
	mkdir -p $(EQUIV_WORK)/in
	$(call run_logged,$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out --findings $(EQUIV_WORK)/in/findings.txt \
		-o $(EQUIV_WORK)/in/ref.v $(SYNTH_SOURCES),$(EQUIV_DIR)/reference.log)
	$(PYTHON) tools/equiv/drop_ports.py scan_out < $(PLACE_DIR)/$(DESIGN).v > $(EQUIV_WORK)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_WORK)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' $(EQUIV_TEMPLATE) > $(EQUIV_WORK)/job.yaml
	cd $$(realpath $(EQUIV_WORK)) && $(EQUIV) --config job.yaml > ../equiv.log 2>&1 \
		|| { tail -n 30 ../equiv.log; echo "equivalence not proved, see $(EQUIV_DIR)/equiv.log"; exit 1; }
	tail -n 5 $(EQUIV_DIR)/equiv.log | tee $@
endef

comma := ,
empty :=
space := $(empty) $(empty)

# PROJECT CHECKS
# Delay-free cell models written from Liberty, for the netlist simulations of
# the scan chains and the four-state run. The clock gate gets no model here.
cell_models = $(SYNTH) models --threads $(THREADS) $(addprefix --lib ,$1) -o $2

# Four-state run of a check bench: top, then sources and plusargs.
sim_check = $(SIM_FOUR_STATE) --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
	--timescale 1ns/1ps -DFUNCTIONAL --top $1 $2

# TESTBENCH
# The bench is compiled once in two-state form and also run in four states,
# so that an unknown on an output shows in the second run.
SIM_THREADS ?= 4
SIM_BUILD_THREADS ?= # empty: the simulator chooses
SIM_SEED ?= 1
SIM_INCLUDE = -I
SIM_LIBRARY = -v
SIM_DEFINE = -D
SIM_BENCH_BUILD = $(SIM_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -DFUNCTIONAL -j $(SIM_THREADS) --top-module $(SIM_TOP) -Mdir $(SIM_OUT)
SIM_BENCH_PLUSARGS = +verilator+seed+$(SIM_SEED)
SIM_BENCH_FOUR_STATE = $(SIM_FOUR_STATE) --timescale 1ns/1ps -DFUNCTIONAL --threads $(SIM_THREADS) \
	$(if $(SIM_BUILD_THREADS),--build-threads $(SIM_BUILD_THREADS)) --seed $(SIM_SEED) --top $(SIM_TOP)

# POWER ACTIVITY
# A VCD of the whole design, unpacked arrays included, so that registers such
# as u_ingress.skid_data_q[1][63] appear bit by bit. The file is the argument.
sim_dump = -vcd $1 +vcd_arrays

# The power estimate takes its hooks from a folder of its own, so that the
# layout stages, whose stamps hash every file of hooks/, do not run again.
POWER_HOOKS := $(CURDIR)/tools/power
