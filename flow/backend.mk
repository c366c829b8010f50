# STAGE FOLDERS
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views

CTS_DB := $(CTS_DIR)/$(DESIGN).odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
BACKEND_TCL := flow/backend.tcl

.PHONY: cts route finish gds views

# CLOCK TREE
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(SDC_FUNC) $(FLOW_SETTINGS) flow/cts.tcl $(BACKEND_TCL) $(TOOL_FILES))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	rm -f $@
	$(call run_logged,$(FLOW_ENV) STAGE_DIR=$(CTS_DIR) START_DB=$(PLACE_DB) \
		$(PNR_RUN) flow/cts.tcl,$(CTS_DIR)/cts.log)
	cat $(CTS_DIR)/summary.txt $(CTS_DIR)/schedule.txt

# ROUTING
route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FUNC) $(FLOW_SETTINGS) flow/route.tcl $(BACKEND_TCL) $(TOOL_FILES))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	rm -f $@
	$(call run_logged,$(FLOW_ENV) STAGE_DIR=$(ROUTE_DIR) START_DB=$(CTS_DB) \
		$(PNR_RUN) flow/route.tcl,$(ROUTE_DIR)/route.log)
	cat $(ROUTE_DIR)/summary.txt $(ROUTE_DIR)/schedule.txt

# FINISH
# Schedule trim on the extracted wires, with its ECO route.
finish: $(FINAL_DB)

SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc

$(FINAL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_DIR)/$(DESIGN).spef $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS) \
		flow/finish.tcl $(BACKEND_TCL) $(TOOL_FILES))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	rm -f $@
	$(call run_logged,$(FLOW_ENV) STAGE_DIR=$(FINAL_DIR) START_DB=$(ROUTE_DB) \
		START_SPEF=$(ROUTE_DIR)/$(DESIGN).spef SHIFT_SDC_FILE=$(CURDIR)/$(SDC_SHIFT) \
		$(PNR_RUN) flow/finish.tcl,$(FINAL_DIR)/finish.log)
	cat $(FINAL_DIR)/summary.txt $(FINAL_DIR)/schedule.txt

# GDS
# The kit's cell and SRAM layouts are read where the PDK keeps them.
kit_value = $(shell echo 'source $(FLOW_SETTINGS); puts [join $$$1]' | tclsh)
KIT_MAP := $(call kit_value,platform_dir)/sg13g2.map
KIT_LEFS := $(call kit_value,tech_lef) $(call kit_value,cell_lef) $(call kit_value,sram_lefs)
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(call kit_value,sram_masters),$(call kit_value,sram_dir)/gds/$(master).gds)

gds: $(FINAL_GDS)

$(FINAL_DIR)/gds.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def flow/gds.py $(FLOW_SETTINGS) $(KIT_MAP) $(KIT_LEFS) $(KIT_GDS))

# Arguments: the stage folder whose DEF is merged; the GDS is the target.
define gds_merge
	rm -f $@
	$(call run_logged,klayout -zz -r flow/gds.py -rd def_file=$1/$(DESIGN).def -rd gds_file=$@ \
		-rd top=$(DESIGN) -rd map_file=$(KIT_MAP) -rd lef_files="$(KIT_LEFS)" \
		-rd cell_gds_files="$(KIT_GDS)",$1/gds.log)
	tail -n 1 $1/gds.log
endef

$(FINAL_GDS): $(FINAL_DIR)/gds.sha
	$(call gds_merge,$(FINAL_DIR))

# HAND-OFF VIEWS
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .spef \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
# The Liberty views are timed on the sign-off run's own extraction, one corner at a time. The views are
# written from the final layout unless VIEW_SOURCE names another stage folder.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
VIEW_SOURCE ?= $(FINAL_DIR)
VIEW_DB = $(VIEW_SOURCE)/$(DESIGN).odb
VIEW_ENV = $(FLOW_ENV) STAGE_DIR=$(VIEWS_DIR) START_DB=$(VIEW_DB) START_SPEF=$(VIEW_SOURCE)/$(DESIGN).spef \
	SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS)

views: $(VIEW_FILES)

$(VIEWS_DIR)/inputs.sha: $(VIEW_DB) FORCE
	@test -n "$(wildcard $(SIGNOFF_PARASITICS)/*.spef)" || { echo "no sign-off parasitics in $(SIGNOFF_PARASITICS)"; exit 1; }
	$(call stamp,$(VIEW_DB) $(VIEW_SOURCE)/$(DESIGN).spef $(VIEW_SOURCE)/$(DESIGN).v $(SDC_FUNC) $(SDC_SHIFT) \
		$(wildcard $(SIGNOFF_PARASITICS)/*.spef) $(FLOW_SETTINGS) flow/views.tcl $(BACKEND_TCL) $(TOOL_FILES))

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEW_SOURCE)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_DIR)/inputs.sha
	cp $(VIEW_SOURCE)/$(DESIGN).$* $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/inputs.sha
	$(call run_logged,$(VIEW_ENV) VIEW=abstract $(PNR_RUN) flow/views.tcl,$(VIEWS_DIR)/abstract.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha
	$(call run_logged,$(VIEW_ENV) VIEW=liberty CORNER=$* $(PNR_RUN) flow/views.tcl,$(VIEWS_DIR)/liberty_$*.log)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/inputs.sha
	$(call run_logged,$(VIEW_ENV) VIEW=sdc MODE=$* MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_$*.sdc \
		$(PNR_RUN) flow/views.tcl,$(VIEWS_DIR)/sdc_$*.log)
