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
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include signoff/signoff.mk

clean:
	rm -rf $(BUILD)/*
