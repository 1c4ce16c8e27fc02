# nebo_vwr build: RTL checks, layout flow, own checks and sign-off

SHELL := /bin/bash
DESIGN := nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
CI_DIR := build/ci
JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tools/equivalence.mk
include eco/eco.mk
include grade/grade.mk

.PHONY: all ci ci-function ci-layout ci-layout-checks ci-layout-timing model signoff early power-sources picture \
    self-tests

all: final

model:
	python3 model/vwr_model.py --self-test

# bump feed points for sign-off, from the power grid
power-sources: $(BUILD_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(BUILD_DIR)/3_pdn.def signoff/power_sources.toml

early: $(BUILD_DIR)/4_place.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/4_place.def --out $(CI_DIR)/early -j $(JOBS)

picture: $(BUILD_DIR)/7_final.png

self-tests: check-floorplan-self-test slvt-share-self-test timing-reports-self-test reset-xcheck-self-test hold-buffers-self-test \
    equivalence-self-test slot-history-case-self-test unit-area-self-test
	python3 model/vwr_model.py --self-test

# every level from a clean checkout to GDS, then the command and the own checks
SIGNOFF_JOBS ?= 8

# The own checks run after sign-off whatever its verdict, and the target
# fails when any part does.
# Release 1.1's database is signed off first, then the ECO on it, then the
# 1.6 GHz grade from its own synthesis.
signoff: final views
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	    $(MAKE) -k own-checks views-check equivalence EQUIVALENCE_DEF=$(BUILD_DIR)/7_final.def || status=1; \
	    $(MAKE) eco-signoff || status=1; \
	    $(MAKE) grade-signoff || status=1; \
	    exit $$status

# The landing checks run as three parts side by side (scripts/ci_halves.sh):
# the function half, the 1.5 GHz layout half and the 1.6 GHz grade's layout.
# Core counts are fixed: the function run 4 and each flow 8, then after
# routing each timing run 6 with its routing check's 4, equivalence 4 and the
# early run 1, so the machine's 15 cores are oversubscribed while both flows
# run. The ECO's layout, frozen check and equivalence follow once the
# floorplan check and the early run are done.
ci:
	scripts/ci_halves.sh

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function -j 4
	$(MAKE) self-tests
	$(MAKE) slot-history-case
	$(MAKE) bench-periods BENCH_DIR=$(CI_DIR)/bench_periods
	$(MAKE) ci-eco-function

ci-layout: ci-layout-checks ci-layout-timing ci-eco-layout
	TIMING_SPEF_SS=$(CI_DIR)/layout/parasitics/SS.spef TIMING_SPEF_FF=$(CI_DIR)/layout/parasitics/FF.spef \
	    $(MAKE) clock-report crossing-report ROUTED_DEF=$(BUILD_DIR)/6_eco.def

ci-layout-checks: eco
	$(MAKE) check-floorplan
	$(MAKE) equivalence EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(BUILD_DIR)/6_eco.def
	$(MAKE) early JOBS=1

# the audit behind sdc, constrained and exceptions takes about 30 minutes, one core a mode
LAYOUT_CHECKS ?= sdc,constrained,exceptions,routing,slack,parasitics

ci-layout-timing: eco
	signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(CI_DIR)/layout -j 6 -D layout=$(BUILD_DIR)/6_eco.def
