# Bloedite-RSC read-ahead sector cache
DESIGN := sector_cache
BUILD := build
THREADS ?= 8
PYTHON ?= python3
export THREADS

.PHONY: all model bench lint synth floorplan place cts route gds signoff early ci handoff clean

all: place

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tests/regress.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/hold_buffers.mk
-include scripts/liberty.mk
-include signoff/signoff.mk
-include signoff/handoff.mk
-include eco/eco.mk
-include eco/reference.mk
-include fixes/fixes.mk
-include compact/compact.mk
-include fast/fast.mk
-include respin/respin.mk
-include lowpower/lowpower.mk
-include lowpower/power_study.mk
-include lowpower/study.mk
-include lowpower/estimate.mk
-include tests/proof.mk

clean:
	rm -rf $(BUILD)/*

# README PICTURE
# The committed pictures of the routed and the placed layout are made here from their DEFs.
readme-picture: gds
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$(BUILD)/final/$(DESIGN).def PICTURE=doc/images/$(DESIGN).png \
		PICTURE_WIDTH=700 openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/readme_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) DEF=$(BUILD)/place/$(DESIGN).def PICTURE=doc/images/$(DESIGN)_placed.png \
		PICTURE_WIDTH=700 openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/placed_picture.log 2>&1
