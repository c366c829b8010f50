# RELEASE 1.3
# The bench's reference model and checks, corrected in one more patch after
# those of release 1.2. The RTL is release 1.2's, so release 1.3 keeps the
# changed layout of release 1.2 as it stands, and its own configuration signs
# off a copy of that layout with the copy's bench.
REFERENCE_DIR := $(BUILD)/reference
REFERENCE_SOURCES := $(REFERENCE_DIR)/src
REFERENCE_PATCHES = $(ECO_PATCHES) eco/reference.patch
REFERENCE_DESIGN := $(REFERENCE_DIR)/design.json
REFERENCE_MAKE = $(MAKE) --no-print-directory -C $(REFERENCE_SOURCES) BUILD=$(abspath $(REFERENCE_DIR)) THREADS=$(THREADS)
REFERENCE_CONFIG := signoff/$(DESIGN)_reference.toml
REFERENCE_SIGNOFF_RUN = signoff run $(REFERENCE_CONFIG) -j $(SIGNOFF_CORES)
REFERENCE_RUN_DIR ?= $(BUILD)/signoff/$(DESIGN)_reference

.PHONY: reference-sources reference-regress reference-regress-ci reference-signoff-bench reference-layout reference-signoff reference-checks \
	reference-handoff

# PATCHED COPY
# The layout stands for the copy only while the copy's RTL is release 1.2's.
reference-sources: $(REFERENCE_DESIGN)

$(REFERENCE_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(REFERENCE_PATCHES) eco/design_json.py)

$(REFERENCE_DESIGN): $(REFERENCE_DIR)/sources.sha $(ECO_DESIGN)
	$(call patched_copy,$(REFERENCE_SOURCES),$(REFERENCE_PATCHES))
	diff -r $(ECO_SOURCES)/rtl $(REFERENCE_SOURCES)/rtl > /dev/null \
		|| { echo "the RTL of release 1.3 differs from that of release 1.2"; exit 1; }
	$(PYTHON) eco/design_json.py $(REFERENCE_SOURCES)/design.json $(REFERENCE_SOURCES) > $@

reference-regress: $(REFERENCE_DESIGN)
	$(REFERENCE_MAKE) regress

reference-regress-ci: $(REFERENCE_DESIGN)
	$(REFERENCE_MAKE) regress REGRESS_SET=ci

# LANDING CHECKS
REFERENCE_CI_CHECKS ?= lock,design,bench

reference-signoff-bench: $(REFERENCE_DESIGN)
	$(REFERENCE_SIGNOFF_RUN) --only $(REFERENCE_CI_CHECKS) --out $(SIGNOFF_OUT)/reference_bench

# LAYOUT
# The changed layout of release 1.2, copied as it stands into this
# release's folder and checked against the DEF of release 1.2. The
# sign-off's frozen check compares it with the base layers of release 1.1,
# as for release 1.2.
REFERENCE_FINAL_DIR := $(REFERENCE_DIR)/final
REFERENCE_LAYOUT := $(addprefix $(DESIGN),.def .gds .odb .v .spef)

reference-layout: eco-gds
	@mkdir -p $(REFERENCE_FINAL_DIR)
	cp $(addprefix $(ECO_FINAL_DIR)/,$(REFERENCE_LAYOUT)) $(REFERENCE_FINAL_DIR)/
	@sha256sum --quiet -c eco/reference_layout.sha256 || { echo "the layout is not the changed layout of release 1.2"; exit 1; }

# SIGN-OFF
# The command on the release's configuration, then the change's equivalence
# proof and the project's checks on the layout with this run's parasitics.
REFERENCE_CHECK_VARS = ECO_RUN_DIR=$(REFERENCE_RUN_DIR) ECO_CHECKS_DIR=$(REFERENCE_DIR)/checks \
	ECO_VIEWS_DIR=$(REFERENCE_DIR)/views

reference-checks:
	$(MAKE) --no-print-directory eco-checks $(REFERENCE_CHECK_VARS)

reference-signoff: reference-layout $(REFERENCE_DESIGN)
	@status=0; \
	$(REFERENCE_SIGNOFF_RUN) --out $(REFERENCE_RUN_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory reference-checks || status=1; \
	exit $$status

# HAND-OFF
# The change's hand-off recipe, with the folders of this release.
reference-handoff: ECO_RUN_DIR = $(REFERENCE_RUN_DIR)
reference-handoff: ECO_CHECKS_DIR = $(REFERENCE_DIR)/checks
reference-handoff: ECO_VIEWS_DIR = $(REFERENCE_DIR)/views
reference-handoff: reference-layout
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS) HANDOFF_DIR=$(REFERENCE_DIR)/handoff \
		HANDOFF_SOURCE=$(REFERENCE_FINAL_DIR) HANDOFF_REMAKE=reference-signoff SIGNOFF_RUN_DIR=$(REFERENCE_RUN_DIR) \
		HANDOFF_OTHER_DEF=$(FINAL_DIR)/$(DESIGN).def HANDOFF_NOTES=doc/integration.rst -o $(ECO_DB) -o $(ECO_GDS)
