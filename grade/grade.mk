# 1.6 GHz grade: the repaired function (repair/repair.mk), built from its
# own synthesis at clk_line 0.625 ns on the 1.5 GHz outline and pins, with
# the 1.5 GHz stage scripts and the settings of grade/settings.mk

GRADE_DIR := build/nebo_vwr_1600
GRADE_SOURCE := $(GRADE_DIR)/src
GRADE_CONFIG := signoff/nebo_vwr_1600.toml
GRADE_SETTINGS_FILE := grade/settings.mk
GRADE_PERIOD_NS := 0.625
GRADE_SUMS := $(GRADE_DIR)/sums
GRADE_RTL = $(GRADE_SOURCE)/rtl/vwr_pkg.sv $(filter-out %/vwr_pkg.sv,$(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv)))
GRADE_SIGNOFF_DIR := build/signoff/nebo_vwr_1600
# the grade's stages: the 1.5 GHz flow in the grade's folder, on its source, with its settings
GRADE_FLOW = BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" GRADE_SETTINGS=$(GRADE_SETTINGS_FILE)
GRADE_MAKE = $(MAKE) $(GRADE_FLOW)

.PHONY: grade-source grade-synth grade-place grade-route grade-final grade-signoff grade-own-checks grade-views \
    grade-views-check grade-equivalence grade-early grade-picture grade-eco ci-grade-flow ci-grade-checks \
    ci-grade-equivalence ci-grade-timing

grade-source: $(GRADE_SOURCE)/design.json

$(GRADE_SUMS)/source.sum: FORCE
	@mkdir -p $(@D)
	@(cat $(PATCHED_INPUTS); echo "$(GRADE_PERIOD_NS)") | md5sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(GRADE_SOURCE)/design.json: $(GRADE_SUMS)/source.sum
	$(call patched_source,$(GRADE_SOURCE),$(GRADE_PERIOD_NS))

grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-place: grade-source
	$(GRADE_MAKE) place

grade-route: grade-source
	$(GRADE_MAKE) route

grade-final: grade-source
	$(GRADE_MAKE) final

# the grade's checks take its period from the settings file
GRADE_CHECKS = RESET_FILES="$(GRADE_RTL) $(sort $(wildcard tb/cells/*.v tb/cells/*.sv)) $(MACRO_MODELS)" \
    TIMING_SPEF_SS=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef TIMING_SPEF_TT=$(GRADE_SIGNOFF_DIR)/parasitics/TT.spef \
    TIMING_SPEF_FF=$(GRADE_SIGNOFF_DIR)/parasitics/FF.spef
GRADE_FLOORPLAN = FLOORPLAN_MAX_UTILIZATION=58 FLOORPLAN_OUTLINE_DEF=$(REFERENCE_DEF)
GRADE_EQUIVALENCE = EQUIVALENCE_RTL="$(GRADE_RTL)" EQUIVALENCE_STAGES=$(GRADE_DIR)/synth/stages

# sign-off of the grade's layout, then the own checks, the views and
# equivalence on it; the frozen check and the floorplan check read release
# 1.1's final DEF
.PHONY: grade-signoff-run

grade-signoff: grade-final final
	@$(call make_each,nebo_vwr_1600,$(MAKE),grade-signoff-run grade-own-checks grade-views-check grade-equivalence)

grade-signoff-run:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --record

grade-own-checks:
	@$(call make_each,nebo_vwr_1600 own checks,$(GRADE_MAKE) $(GRADE_CHECKS) $(GRADE_FLOORPLAN) TX_REGISTER_LIMIT_PS=10,$(OWN_CHECK_TARGETS) unit-area reset-xcheck-netlist)

grade-views: grade-final
	$(GRADE_MAKE) views -o $(GRADE_DIR)/$(DESIGN).gds

grade-views-check: grade-views
	$(GRADE_MAKE) views-check -o $(GRADE_DIR)/$(DESIGN).gds

grade-equivalence:
	$(GRADE_MAKE) equivalence $(GRADE_EQUIVALENCE) EQUIVALENCE_DEF=$(GRADE_DIR)/7_final.def

grade-picture: grade-final
	$(GRADE_MAKE) $(GRADE_DIR)/7_final.png

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/4_place.def --out $(CI_DIR)/grade_early -j $(JOBS)

# landing checks of the grade: its flow through the repair on the routed
# database, held to the same failures as the 1.5 GHz flow, the early run on
# its placement and the equivalence of its last netlist
grade-eco: grade-source
	$(GRADE_MAKE) eco

ci-grade-flow: grade-eco

ci-grade-checks:
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/4_place.def --out $(CI_DIR)/grade_early -j 1

ci-grade-equivalence:
	$(GRADE_MAKE) equivalence $(GRADE_EQUIVALENCE) EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(GRADE_DIR)/6_eco.def

ci-grade-timing:
	signoff run $(GRADE_CONFIG) --only $(LAYOUT_CHECKS) --out $(CI_DIR)/grade_layout -j 4 -D layout=$(GRADE_DIR)/6_eco.def
