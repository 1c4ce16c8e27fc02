# nebo_vwr build: RTL checks, layout flow, own checks and sign-off

SHELL := /bin/bash
DESIGN := nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/eqcheck.mk

.PHONY: all ci ci-function ci-layout model signoff early power-sources picture self-tests

all: final

model:
	python3 model/vwr_model.py --self-test

# bump feed points for sign-off, from the power grid
power-sources: $(BUILD_DIR)/3_pdn.odb
	python3 scripts/power_sources.py $(BUILD_DIR)/3_pdn.def signoff/power_sources.toml

early: $(BUILD_DIR)/4_place.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/4_place.def --out build/ci/early -j $(JOBS)

picture: $(BUILD_DIR)/7_final.png

self-tests: check-floorplan-self-test slvt-share-self-test timing-reports-self-test reset-xcheck-self-test eqcheck-self-test
	python3 model/vwr_model.py --self-test

# every level from a clean checkout to GDS, then the command and the own checks
signoff: final
	signoff run $(CONFIG) -j $(JOBS)
	$(MAKE) own-checks
	$(MAKE) eqcheck EQCHECK_DEF=$(BUILD_DIR)/7_final.def

# the landing checks: function, then the flow through detailed routing
ci: ci-function ci-layout

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function -j $(JOBS)
	$(MAKE) self-tests

ci-layout: route
	$(MAKE) early check-floorplan eqcheck
	signoff run $(CONFIG) --only sdc,constrained,exceptions,routing,slack,parasitics --out build/ci/layout -j $(JOBS) \
	    -D layout=$(BUILD_DIR)/6_route.def
	TIMING_SPEF_SS=build/ci/layout/parasitics/SS.spef TIMING_SPEF_FF=build/ci/layout/parasitics/FF.spef \
	    $(MAKE) clock-report crossing-report ROUTED_DEF=$(BUILD_DIR)/6_route.def
