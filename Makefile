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
include repair/repair.mk
include repair/bench.mk
include grade/grade.mk

.PHONY: all ci ci-function ci-base-flow ci-base-checks ci-base-equivalence ci-base-timing model signoff early \
    power-sources picture self-tests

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
    equivalence-self-test slot-history-case-self-test unit-area-self-test reset-xcheck-netlist-self-test
	python3 model/vwr_model.py --self-test

# every level from a clean checkout to GDS, then the command and the own checks
SIGNOFF_JOBS ?= 8

# Each level's parts run one by one whatever the others give, and each ends
# with a line that names the level and every part that failed; the lines are
# also kept in $(SIGNOFF_SUMMARY), which make signoff prints at its end.
SIGNOFF_SUMMARY := build/signoff_summary.txt
# $(1) the name in the summary line, $(2) the make command, $(3) its targets
define make_each
mkdir -p $(dir $(SIGNOFF_SUMMARY)); failed=""; \
for target in $(3); do $(2) $$target || failed="$$failed $$target"; done; \
if [ -n "$$failed" ]; then echo "$(1): FAILED:$$failed" | tee -a $(SIGNOFF_SUMMARY); exit 1; fi; \
echo "$(1): passed ($(strip $(3)))" | tee -a $(SIGNOFF_SUMMARY)
endef

# The own checks run after sign-off whatever its verdict, and the target
# fails when any part does. Release 1.1's database is signed off first, as
# the level of the frozen RTL, then the two levels of the repaired function:
# the 1.5 GHz database and the 1.6 GHz grade, each from its own synthesis.
.PHONY: base-signoff base-signoff-run base-own-checks base-equivalence

signoff: final views
	@rm -f $(SIGNOFF_SUMMARY); failed=""; \
	    for level in base-signoff repair-signoff grade-signoff; do $(MAKE) $$level || failed="$$failed $$level"; done; \
	    echo "make signoff, by level and part:"; cat $(SIGNOFF_SUMMARY); \
	    if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; echo "make signoff: passed"

base-signoff: final views
	@$(call make_each,nebo_vwr,$(MAKE),base-signoff-run base-own-checks views-check base-equivalence)

base-signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

base-own-checks:
	@$(call make_each,nebo_vwr own checks,$(MAKE),$(OWN_CHECK_TARGETS))

base-equivalence:
	$(MAKE) equivalence EQUIVALENCE_DEF=$(BUILD_DIR)/7_final.def

# The landing checks run as parts (scripts/ci_parts.sh), each with the cores
# and memory that it takes at most, so that no more than the machine's 15
# cores and 42 GB are taken at once: the two flows of the repaired function
# (8 cores, one after the other), the timing runs (4), equivalence (4), the
# two function parts (4 each), the netlist reset checks (2), and the early
# runs (1). A part reads what an earlier part built and builds
# nothing itself. Release 1.1's layout is not rebuilt there; its function
# and lock checks run in the first function part.
ci:
	scripts/ci_parts.sh

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function -j 4
	$(MAKE) self-tests
	$(MAKE) slot-history-case
	$(MAKE) bench-periods BENCH_DIR=$(CI_DIR)/bench_periods

ci-base-flow: eco

ci-base-checks:
	$(MAKE) check-floorplan
	signoff run $(CONFIG) --early $(BUILD_DIR)/4_place.def --out $(CI_DIR)/early -j 1

ci-base-equivalence:
	$(MAKE) equivalence EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(BUILD_DIR)/6_eco.def

# The audit behind sdc, constrained and exceptions takes about 25 minutes a
# mode on one core. At -j 3 the two modes' audits ran one after the other.
LAYOUT_CHECKS ?= sdc,constrained,exceptions,routing,slack,parasitics

ci-base-timing:
	signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(CI_DIR)/layout -j 4 -D layout=$(BUILD_DIR)/6_eco.def
	TIMING_SPEF_SS=$(CI_DIR)/layout/parasitics/SS.spef TIMING_SPEF_FF=$(CI_DIR)/layout/parasitics/FF.spef \
	    $(MAKE) clock-report crossing-report ROUTED_DEF=$(BUILD_DIR)/6_eco.def
