# nebo_vwr build: RTL checks, layout flow, sign-off

SHELL := /bin/bash
TOP := nebo_vwr
BUILD := build/$(TOP)
CONFIG := signoff/$(TOP).toml
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk

.PHONY: all ci bench model signoff early checks floorplan-check clean

all: final

# own simulation of the bench, outside sign-off
bench:
	$(SIM_BENCH)

model:
	python3 model/vwr_model.py --self-test

# sign-off of every level, from a clean checkout to GDS
signoff: final
	signoff run $(CONFIG) -j $(JOBS)
	$(MAKE) checks

early: place
	signoff run $(CONFIG) --early $(BUILD)/4_place.def --out build/ci/early -j $(JOBS)

floorplan-check: place
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --settings flow/settings.tcl

checks:
	@echo "own checks: see scripts/"

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/ci/function -j $(JOBS)
	$(MAKE) route
	$(MAKE) early floorplan-check

clean:
	rm -rf $(BUILD) build/ci
