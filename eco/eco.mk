# METAL-ONLY CHANGE
# Release 1.2 adds the CONTROL register on the base layers of release 1.1. The
# RTL, bench and reference-model changes are patches that are applied to a copy
# of the project under the build folder, so rtl/ stays as released and the 1.1
# layout is rebuilt from it unchanged. Make runs in the copy with its build
# folder here, so the copy's synthesis and bench use the project's own recipes.
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := $(shell git ls-files 2>/dev/null | grep -v '^eco/' || find . -path ./build -prune -o -type f -print)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_RTL_SOURCES = $(addprefix $(ECO_DIR)/synth/sources/,$(RTL_FILES))
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCES) BUILD=$(abspath $(ECO_DIR)) THREADS=$(THREADS)

.PHONY: eco-sources eco-synth eco-bench

# PATCHED COPY
eco-sources: $(ECO_DESIGN)

$(ECO_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/design_json.py)

# The tracked files copied to folder $1, with the patches $2 applied in order.
define patched_copy
	rm -rf $1
	mkdir -p $1
	cp --parents $(ECO_COPIED) $1
	for patch in $2; do patch -s -p1 -d $1 < $$patch || exit 1; done
endef

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	$(call patched_copy,$(ECO_SOURCES),$(ECO_PATCHES))
	$(PYTHON) eco/design_json.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $@

# PATCHED SYNTHESIS
# The unchanged synthesis script on the patched RTL. Its netlist is the
# reference of the equivalence proofs and the guide of the change.
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v

eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# PATCHED BENCH
eco-bench: $(ECO_DESIGN)
	$(ECO_MAKE) bench

.PHONY: eco-regress

eco-regress: $(ECO_DESIGN)
	$(ECO_MAKE) regress

# CHANGE ON THE ROUTED LAYOUT
# The script claims the spares, connects them and routes the touched nets on
# the released layout, which stays otherwise as it is.
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DB := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_SCRIPT := eco/hit_disable.tcl

.PHONY: eco-layout

eco-layout: $(ECO_DB)

# A metal-only change starts from the released layout, so the base must be
# the routed layout of release 1.1, byte for byte.
ECO_BASE := eco/base_layout.sha256

$(ECO_FINAL_DIR)/inputs.sha: $(FINAL_DB) eco-synth FORCE
	$(call stamp,$(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef $(SYNTH_DIR)/registers.tsv $(ECO_DIR)/synth/registers.tsv \
		$(ECO_BASE) $(ECO_SCRIPT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS) $(BACKEND_TCL) $(TOOL_FILES))

$(ECO_DB): $(ECO_FINAL_DIR)/inputs.sha
	rm -f $@
	@sha256sum --quiet -c $(ECO_BASE) || { echo "the base layout is not that of release 1.1"; exit 1; }
	$(call run_logged,$(FLOW_ENV) STAGE_DIR=$(ECO_FINAL_DIR) START_DB=$(FINAL_DB) \
		START_SPEF=$(FINAL_DIR)/$(DESIGN).spef SHIFT_SDC_FILE=$(CURDIR)/$(SDC_SHIFT) \
		BASE_REGISTERS=$(SYNTH_DIR)/registers.tsv GUIDE_REGISTERS=$(ECO_DIR)/synth/registers.tsv \
		$(PNR_RUN) $(ECO_SCRIPT),$(ECO_FINAL_DIR)/eco.log)
	cat $(ECO_FINAL_DIR)/summary.txt

# EQUIVALENCE
# The changed layout's netlist against the patched RTL, with the hints of the
# patched synthesis. The three folders are private to the proof's own recipe:
# inherited by its prerequisites, they would also move the change stage's base
# registers to the patched synthesis.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_RESULT := $(ECO_EQUIV_DIR)/equiv.txt

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_RESULT)

$(ECO_EQUIV_DIR)/inputs.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_DIR)/synth/hints/hints.lec $(ECO_RTL_SOURCES) $(EQUIV_TEMPLATE) \
		tools/equiv/drop_ports.py,$(SYNTH_PARAMETERS))

$(ECO_EQUIV_RESULT): private EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_EQUIV_RESULT): private SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_EQUIV_RESULT): private PLACE_DIR = $(ECO_FINAL_DIR)
$(ECO_EQUIV_RESULT): $(ECO_EQUIV_DIR)/inputs.sha
	$(EQUIV_RECIPE)

# GDS
ECO_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds

.PHONY: eco-gds

eco-gds: $(ECO_GDS)

$(ECO_FINAL_DIR)/gds.sha: $(ECO_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN).def flow/gds.py $(FLOW_SETTINGS) $(KIT_MAP) $(KIT_LEFS) $(KIT_GDS))

$(ECO_GDS): $(ECO_FINAL_DIR)/gds.sha
	$(call gds_merge,$(ECO_FINAL_DIR))

# SIGN-OFF OF THE CHANGE
# The command on the change's own configuration, then the project's own
# equivalence proof and checks on the changed layout, each with its inputs
# moved to the change's build folder. The layout and its GDS are taken as they
# stand, so no check remakes them.
ECO_CONFIG := signoff/$(DESIGN)_hit_disable.toml
ECO_NAME := $(DESIGN)_hit_disable
ECO_SIGNOFF_RUN = signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
# The project's checks read the parasitics and netlist of the run in ECO_RUN_DIR, the whole run's folder
# unless a release run's folder is named.
ECO_RUN_DIR ?= $(BUILD)/signoff/$(ECO_NAME)
ECO_PARASITICS = $(ECO_RUN_DIR)/parasitics
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) SIGNOFF_OUT=$(ECO_CHECKS_DIR) \
	SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v FOUR_STATE_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	CHECK_RTL="$(ECO_RTL_FILES)" SCHEDULE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def SCHEDULE_SPEF=$(ECO_PARASITICS) \
	HOLD_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def HOLD_BUFFERS_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
	HOLD_BUFFERS_SPEF=$(ECO_PARASITICS)/fast_1p32V_m40C.spef OUTLINE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
	OUTLINE_NETLIST=$(ECO_SYNTH_NETLIST) PLACED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
	VIEW_SOURCE=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	SIGNOFF_PARASITICS=$(ECO_PARASITICS) LIBERTY_VIEWS_DIR=$(ECO_VIEWS_DIR) \
	LIBERTY_NETLIST=$(ECO_RUN_DIR)/layout/final.v LIBERTY_PARASITICS=$(ECO_PARASITICS)

.PHONY: eco-signoff eco-checks eco-signoff-bench eco-extra-rules

eco-checks:
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(ECO_CHECK_VARS) -o $(ECO_DB) -o $(ECO_GDS)

eco-signoff: eco-gds
	@status=0; \
	$(ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The landing checks of the patched copy: its bench and mutants.
ECO_CI_CHECKS ?= lock,design,bench,mutants

eco-signoff-bench: eco-sources
	$(ECO_SIGNOFF_RUN) --only $(ECO_CI_CHECKS) --out $(SIGNOFF_OUT)/eco_bench

ECO_EXTRA_RULES_CONFIG := signoff/$(ECO_NAME)_extra_rules.toml

eco-extra-rules: eco-gds
	signoff run $(ECO_EXTRA_RULES_CONFIG) -j $(SIGNOFF_CORES) --only drc --out $(SIGNOFF_OUT)/eco_extra_rules

# HAND-OFF OF THE CHANGE
# The views of the changed layout, from the run in ECO_RUN_DIR, with the project's checks on that run's
# parasitics.
.PHONY: eco-handoff

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SOURCE=$(ECO_FINAL_DIR) \
		HANDOFF_REMAKE=eco-signoff SIGNOFF_RUN_DIR=$(ECO_RUN_DIR) HANDOFF_OTHER_DEF=$(FINAL_DIR)/$(DESIGN).def \
		-o $(ECO_DB) -o $(ECO_GDS)

# PICTURE
# A close view of the change: claimed spares and the patch's nets over the cells, with the signal wiring hidden.
ECO_PICTURE_AREA := 950 600 1800 1420

.PHONY: eco-picture

eco-picture: $(ECO_DB)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$(ECO_FINAL_DIR)/$(DESIGN).def CLAIMS=$(ECO_FINAL_DIR)/claims.txt \
		PICTURE=doc/images/$(ECO_NAME).png PICTURE_WIDTH=700 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
		PICTURE_NETS='hit_disable_*' openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO_DIR)/picture.log 2>&1
