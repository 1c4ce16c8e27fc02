# functional ECO on the routed database of release 1.1

ECO_DIR ?= build/nebo_vwr_eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/errors_summary.patch
ECO_CONFIG := signoff/nebo_vwr_eco.toml
ECO_SUMS := $(ECO_DIR)/sums
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL = $(ECO_SOURCE)/rtl/vwr_pkg.sv $(filter-out %/vwr_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
ECO_LOGIC := $(ECO_DIR)/logic/errors_logic.v
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_LAYOUT_ENV = RESULTS_DIR=$(ECO_DIR) ECO_BASE_DIR=$(BUILD_DIR) ECO_LOGIC_NETLIST=$(ECO_LOGIC)

.PHONY: eco-source eco-synth eco-logic eco-place eco-route eco-final eco-signoff eco-own-checks eco-views \
    eco-views-check eco-equivalence ci-eco-function ci-eco-flow \
    ci-eco-frozen ci-eco-equivalence

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_NETLIST)
eco-logic: $(ECO_LOGIC)
eco-place: $(ECO_DIR)/eco_1_logic.odb
eco-route: $(ECO_DIR)/eco_2_route.odb
eco-final: $(ECO_DIR)/$(DESIGN).gds

define eco_sum
$(ECO_SUMS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | md5sum > $$@.new.$$$$$$$$; \
	    if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

$(eval $(call eco_sum,source,$(ECO_PATCH) $(RTL_FILES) design.json $(sort $(wildcard tb/*.sv tb/cells/*.v tb/macros/*.sv model/*.py))))
$(eval $(call eco_sum,logic,eco/errors_logic.sv eco/errors_logic.sdc tools/eco_logic.tcl))
$(eval $(call eco_sum,place,$(FLOW_COMMON) eco/insert.tcl))
$(eval $(call eco_sum,route,$(FLOW_COMMON) eco/route.tcl))
$(eval $(call eco_sum,final,$(FLOW_COMMON) eco/final.tcl flow/merge_gds.py))

# the patched RTL, model and testbench, in a copy of the frozen sources
$(ECO_SOURCE)/design.json: $(ECO_SUMS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)

# the patched RTL, synthesized as the reference of sign-off and equivalence
$(ECO_NETLIST): $(ECO_SOURCE)/design.json $(SUMS)/synth.sum
	@mkdir -p $(ECO_LOGS)
	RTL_FILES="$(ECO_RTL)" $(call synthesis_run,tools/synth.tcl,$(ECO_DIR)/synth,$(ECO_LOGS)/synth.log)
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log

# the added logic alone: its cells are the estimate and what the ECO places
$(ECO_LOGIC): $(ECO_SUMS)/logic.sum
	@mkdir -p $(ECO_LOGS)
	ECO_LOGIC_RTL=eco/errors_logic.sv ECO_LOGIC_SDC=eco/errors_logic.sdc \
	    $(call synthesis_run,tools/eco_logic.tcl,$(ECO_DIR)/logic,$(ECO_LOGS)/logic.log)
	@grep -h "FLOW-040" $(ECO_LOGS)/logic.log

$(ECO_DIR)/eco_1_logic.odb: $(BUILD_DIR)/6_eco.odb $(ECO_LOGIC) $(ECO_SUMS)/place.sum
	$(ECO_LAYOUT_ENV) $(call layout_run,eco/insert.tcl,$(ECO_LOGS)/eco_1_logic.log)
	@grep -h "^eco:" $(ECO_LOGS)/eco_1_logic.log

$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/eco_1_logic.odb $(ECO_SUMS)/route.sum
	$(ECO_LAYOUT_ENV) $(call layout_run,eco/route.tcl,$(ECO_LOGS)/eco_2_route.log)
	@grep -h "^eco:" $(ECO_LOGS)/eco_2_route.log

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/eco_2_route.odb $(ECO_SUMS)/final.sum
	$(ECO_LAYOUT_ENV) $(call layout_run,eco/final.tcl,$(ECO_LOGS)/eco_final.log)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/7_final.def $@ > $(ECO_LOGS)/eco_merge.log 2>&1

# sign-off of the ECO layout, then the own checks, the views and equivalence on it
ECO_SIGNOFF_DIR := build/signoff/nebo_vwr-eco
ECO_CHECKS = BUILD_DIR=$(ECO_DIR) RESET_FILES="$(ECO_RTL) $(sort $(wildcard tb/cells/*.v tb/cells/*.sv)) $(MACRO_MODELS)" \
    TIMING_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef TIMING_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef
ECO_EQUIVALENCE = BUILD_DIR=$(ECO_DIR) EQUIVALENCE_RTL="$(ECO_RTL)" EQUIVALENCE_STAGES=$(ECO_DIR)/synth/stages

eco-signoff: eco-final eco-synth
	status=0; signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	    $(MAKE) -k eco-own-checks eco-views-check eco-equivalence || status=1; \
	    exit $$status

eco-own-checks:
	$(MAKE) -k own-checks $(ECO_CHECKS)

# the views' rules are the base's, run in the ECO's folder on its final stream
eco-views:
	$(MAKE) views BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/$(DESIGN).gds

eco-views-check: eco-views
	$(MAKE) views-check BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/$(DESIGN).gds

eco-equivalence:
	$(MAKE) equivalence $(ECO_EQUIVALENCE) EQUIVALENCE_DEF=$(ECO_DIR)/7_final.def

# landing checks of the ECO: its bench with the function half, and its routed
# layout, frozen check and equivalence with the layout half
ci-eco-function: eco-source
	signoff run $(ECO_CONFIG) --only design,bench --out $(CI_DIR)/eco_function -j 2
	$(MAKE) bench-periods BENCH_DESIGN=$(ECO_SOURCE)/design.json BENCH_DIR=$(CI_DIR)/eco_bench_periods

ci-eco-flow: eco-route eco-synth

ci-eco-frozen:
	signoff run $(ECO_CONFIG) --only frozen --out $(CI_DIR)/eco_frozen -j 1 \
	    -D layout=$(ECO_DIR)/eco_2_route.def -D start=$(BUILD_DIR)/6_eco.def

ci-eco-equivalence:
	$(MAKE) equivalence $(ECO_EQUIVALENCE) EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(ECO_DIR)/eco_2_route.def
