# The repaired function: the frozen RTL, model and testbench with the error
# summary patch and then the repair patch, in a copy for each level that
# carries it. nebo_vwr_1500 is the 1.5 GHz database, built from its own
# synthesis with the 1.5 GHz stage scripts, settings and pins.

ECO_PATCH := eco/errors_summary.patch
REPAIR_PATCH := repair/function.patch
# the folder that the paths of the patched design.json name
PATCHED_SOURCE := build/nebo_vwr_eco/src
# release 1.1's final DEF, whose outline, pins and pin order release 1.2 kept
REFERENCE_DEF := build/nebo_vwr/7_final.def

PATCHED_INPUTS = $(ECO_PATCH) $(REPAIR_PATCH) $(RTL_FILES) design.json grade/design_json.py \
    $(sort $(wildcard tb/*.sv tb/cells/*.v tb/macros/*.sv model/*.py))

# patched_source(folder, period in ns): the recipe that writes a level's copy
define patched_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	patch -p1 -s -d $(1) < $(ECO_PATCH)
	patch -p1 -s -d $(1) < $(REPAIR_PATCH)
	$(PYTHON_EXE) grade/design_json.py $(1)/design.json --period-ns $(2) \
	    --from-source $(PATCHED_SOURCE) --to-source $(1) --note-key comment
endef

REPAIR_DIR := build/nebo_vwr_1500
REPAIR_SOURCE := $(REPAIR_DIR)/src
REPAIR_CONFIG := signoff/nebo_vwr_1500.toml
REPAIR_SETTINGS_FILE := repair/settings.mk
REPAIR_PERIOD_NS := 0.666667
REPAIR_SUMS := $(REPAIR_DIR)/sums
REPAIR_RTL = $(REPAIR_SOURCE)/rtl/vwr_pkg.sv $(filter-out %/vwr_pkg.sv,$(sort $(wildcard $(REPAIR_SOURCE)/rtl/*.sv)))
REPAIR_SIGNOFF_DIR := build/signoff/nebo_vwr_1500
REPAIR_FLOW = BUILD_DIR=$(REPAIR_DIR) RTL_FILES="$(REPAIR_RTL)" GRADE_SETTINGS=$(REPAIR_SETTINGS_FILE)
REPAIR_MAKE = $(MAKE) $(REPAIR_FLOW)

.PHONY: repair-source repair-synth repair-place repair-route repair-eco repair-final repair-signoff \
    repair-own-checks repair-views repair-views-check repair-equivalence repair-early repair-picture \
    ci-repair-flow ci-repair-function ci-repair-checks ci-repair-reset ci-repair-equivalence ci-repair-timing

repair-source: $(REPAIR_SOURCE)/design.json

$(REPAIR_SUMS)/source.sum: FORCE
	@mkdir -p $(@D)
	@(cat $(PATCHED_INPUTS); echo "$(REPAIR_PERIOD_NS)") | md5sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(REPAIR_SOURCE)/design.json: $(REPAIR_SUMS)/source.sum
	$(call patched_source,$(REPAIR_SOURCE),$(REPAIR_PERIOD_NS))

repair-synth: repair-source
	$(REPAIR_MAKE) synth

repair-place: repair-source
	$(REPAIR_MAKE) place

repair-route: repair-source
	$(REPAIR_MAKE) route

repair-eco: repair-source
	$(REPAIR_MAKE) eco

repair-final: repair-source
	$(REPAIR_MAKE) final

REPAIR_CHECKS = RESET_FILES="$(REPAIR_RTL) $(sort $(wildcard tb/cells/*.v tb/cells/*.sv)) $(MACRO_MODELS)" \
    TIMING_SPEF_SS=$(REPAIR_SIGNOFF_DIR)/parasitics/SS.spef TIMING_SPEF_TT=$(REPAIR_SIGNOFF_DIR)/parasitics/TT.spef \
    TIMING_SPEF_FF=$(REPAIR_SIGNOFF_DIR)/parasitics/FF.spef
REPAIR_FLOORPLAN = FLOORPLAN_OUTLINE_DEF=$(REFERENCE_DEF)
REPAIR_EQUIVALENCE = EQUIVALENCE_RTL="$(REPAIR_RTL)" EQUIVALENCE_STAGES=$(REPAIR_DIR)/synth/stages

# sign-off of the layout, then the own checks, the views and equivalence on
# it; the frozen check and the floorplan check read release 1.1's final DEF
.PHONY: repair-signoff-run

repair-signoff: repair-final final
	@$(call make_each,nebo_vwr_1500,$(MAKE),repair-signoff-run repair-own-checks repair-views-check repair-equivalence)

repair-signoff-run:
	signoff run $(REPAIR_CONFIG) -j $(SIGNOFF_JOBS) --record

repair-own-checks:
	@$(call make_each,nebo_vwr_1500 own checks,$(REPAIR_MAKE) $(REPAIR_CHECKS) $(REPAIR_FLOORPLAN),$(OWN_CHECK_TARGETS) unit-area reset-xcheck-netlist)

repair-views: repair-final
	$(REPAIR_MAKE) views -o $(REPAIR_DIR)/$(DESIGN).gds

repair-views-check: repair-views
	$(REPAIR_MAKE) views-check -o $(REPAIR_DIR)/$(DESIGN).gds

repair-equivalence:
	$(REPAIR_MAKE) equivalence $(REPAIR_EQUIVALENCE) EQUIVALENCE_DEF=$(REPAIR_DIR)/7_final.def

repair-picture: repair-final
	$(REPAIR_MAKE) $(REPAIR_DIR)/7_final.png

repair-early: repair-place
	signoff run $(REPAIR_CONFIG) --early $(REPAIR_DIR)/4_place.def --out $(CI_DIR)/repair_early -j $(JOBS)

# landing checks: the function of the repaired copy in the bench's own
# copies (every run at the design's period and at 0.625 ns, the clock
# generator's power-up case, a power-up sweep and the DEPTH 8 runs; sign-off's
# bench, coverage and mutants of the copy run in the levels' sign-off), the
# flow through the repair on the routed database, the early run on its
# placement and the equivalence of its last netlist
ci-repair-function:
	$(MAKE) repair-bench clock-gen-powerup
	$(MAKE) repair-powerup-seeds POWERUP_SEEDS=40
	$(MAKE) repair-depth8
	$(PYTHON_EXE) scripts/bench_periods.py --design $(REPAIR_BENCH_DIR)/src/design.json --period 0.625 \
	    --binary $(REPAIR_BENCH_DIR)/obj/bench --logs $(CI_DIR)/repair_bench_625

ci-repair-flow: repair-eco

ci-repair-checks:
	signoff run $(REPAIR_CONFIG) --early $(REPAIR_DIR)/4_place.def --out $(CI_DIR)/repair_early -j 1

# the four-state reset check on both levels' synthesized netlists
ci-repair-reset:
	$(REPAIR_MAKE) reset-xcheck-netlist
	$(GRADE_MAKE) reset-xcheck-netlist

ci-repair-equivalence:
	$(REPAIR_MAKE) equivalence $(REPAIR_EQUIVALENCE) EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(REPAIR_DIR)/6_eco.def

ci-repair-timing:
	signoff run $(REPAIR_CONFIG) --only $(LAYOUT_CHECKS) --out $(CI_DIR)/repair_layout -j 4 -D layout=$(REPAIR_DIR)/6_eco.def
