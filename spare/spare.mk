# spare cells on release 1.2's routed database, for metal-only changes

SPARE_DIR ?= build/nebo_vwr_spare
SPARE_CONFIG := signoff/nebo_vwr_spare.toml
SPARE_SUMS := $(SPARE_DIR)/sums
SPARE_LOGS := $(SPARE_DIR)/logs
SPARE_LAYOUT_ENV = RESULTS_DIR=$(SPARE_DIR) SPARE_BASE_DIR=$(ECO_DIR)

.PHONY: spare-stage spare-final spare-signoff spare-own-checks spare-views spare-views-check spare-equivalence \
    spare-picture ci-spare-flow ci-spare-checks ci-spare-equivalence

spare-stage: $(SPARE_DIR)/spare_1_route.odb
spare-final: $(SPARE_DIR)/$(DESIGN).gds

$(SPARE_SUMS)/stage.sum: FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_COMMON) spare/insert.tcl | md5sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SPARE_SUMS)/final.sum: FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_COMMON) spare/final.tcl flow/merge_gds.py | md5sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SPARE_DIR)/spare_1_route.odb: $(ECO_DIR)/eco_2_route.odb $(SPARE_SUMS)/stage.sum
	@mkdir -p $(SPARE_LOGS)
	$(SPARE_LAYOUT_ENV) $(call layout_run,spare/insert.tcl,$(SPARE_LOGS)/spare_1_route.log)
	@grep -h "^spare:" $(SPARE_LOGS)/spare_1_route.log

$(SPARE_DIR)/$(DESIGN).gds: $(SPARE_DIR)/spare_1_route.odb $(SPARE_SUMS)/final.sum
	$(SPARE_LAYOUT_ENV) $(call layout_run,spare/final.tcl,$(SPARE_LOGS)/spare_final.log)
	$(PYTHON_EXE) flow/merge_gds.py $(SPARE_DIR)/7_final.def $@ > $(SPARE_LOGS)/spare_merge.log 2>&1

# sign-off of the spare layout, then the own checks, the views and equivalence on it
SPARE_SIGNOFF_DIR := build/signoff/nebo_vwr-spare
SPARE_CHECKS = BUILD_DIR=$(SPARE_DIR) RESET_FILES="$(ECO_RTL) $(sort $(wildcard tb/cells/*.v tb/cells/*.sv)) $(MACRO_MODELS)" \
    TIMING_SPEF_SS=$(SPARE_SIGNOFF_DIR)/parasitics/SS.spef TIMING_SPEF_FF=$(SPARE_SIGNOFF_DIR)/parasitics/FF.spef \
    FLOORPLAN_NETLIST=$(ECO_NETLIST) SLACK_BASE_DEF=$(ECO_DIR)/7_final.def \
    SLACK_BASE_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics SLACK_NEW_DEF=$(SPARE_DIR)/7_final.def \
    SLACK_NEW_PARASITICS=$(SPARE_SIGNOFF_DIR)/parasitics
SPARE_EQUIVALENCE = BUILD_DIR=$(SPARE_DIR) EQUIVALENCE_RTL="$(ECO_RTL)" EQUIVALENCE_STAGES=$(ECO_DIR)/synth/stages

spare-signoff: spare-final eco-synth
	status=0; signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --record || status=$$?; \
	    $(MAKE) -k spare-own-checks spare-views-check spare-equivalence || status=1; \
	    exit $$status

# the release's own checks, the spare report and the slack against release 1.2
spare-own-checks:
	$(MAKE) -k own-checks spare-report slack-compare $(SPARE_CHECKS)

spare-views:
	$(MAKE) views BUILD_DIR=$(SPARE_DIR) -o $(SPARE_DIR)/$(DESIGN).gds

spare-views-check: spare-views
	$(MAKE) views-check BUILD_DIR=$(SPARE_DIR) -o $(SPARE_DIR)/$(DESIGN).gds

spare-equivalence:
	$(MAKE) equivalence $(SPARE_EQUIVALENCE) EQUIVALENCE_DEF=$(SPARE_DIR)/7_final.def

spare-picture: spare-final
	$(MAKE) $(SPARE_DIR)/7_final.png BUILD_DIR=$(SPARE_DIR)

# metal-only trial on a scratch copy of the spare layout: one net through two
# spare inverters, held by sign-off's frozen check against the spare layout,
# with routing, equivalence and timing; not released. The locked goals also
# want the bench's and the placement's figures.
TRIAL_DIR ?= build/nebo_vwr_spare_trial
TRIAL_CONFIG := signoff/nebo_vwr_spare_trial.toml

.PHONY: spare-trial spare-trial-layout

spare-trial-layout: $(TRIAL_DIR)/$(DESIGN).gds

$(SPARE_SUMS)/trial.sum: FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_COMMON) spare/trial.tcl flow/merge_gds.py | md5sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(TRIAL_DIR)/$(DESIGN).gds: $(SPARE_DIR)/$(DESIGN).gds $(SPARE_SUMS)/trial.sum
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	RESULTS_DIR=$(TRIAL_DIR) TRIAL_BASE_DIR=$(SPARE_DIR) $(call layout_run,spare/trial.tcl,$(TRIAL_DIR)/logs/trial.log)
	@grep -h "^trial:" $(TRIAL_DIR)/logs/trial.log
	$(PYTHON_EXE) flow/merge_gds.py $(TRIAL_DIR)/7_final.def $@ > $(TRIAL_DIR)/logs/trial_merge.log 2>&1

spare-trial: spare-trial-layout eco-synth
	signoff run $(TRIAL_CONFIG) --only frozen,routing,equiv,timing,placement,bench,goals --out build/signoff_trial -j $(SIGNOFF_JOBS)

# landing checks of the spare stage on the ECO's routed database: sign-off's
# routing and frozen checks, the floorplan and scan check and equivalence.
# The goals are left to the whole run, since the locked ones want the
# bench's figures; the frozen netlist and placement already fail on any
# added cell but a spare and on a moved, removed or resized one.
ci-spare-flow: spare-stage

ci-spare-checks:
	signoff run $(SPARE_CONFIG) --only routing,frozen --out $(CI_DIR)/spare -j 2 \
	    -D layout=$(SPARE_DIR)/spare_1_route.def -D start=$(ECO_DIR)/eco_2_route.def
	$(MAKE) check-floorplan-routed BUILD_DIR=$(SPARE_DIR) ROUTED_DEF=$(SPARE_DIR)/spare_1_route.def FLOORPLAN_NETLIST=$(ECO_NETLIST)

ci-spare-equivalence:
	$(MAKE) equivalence $(SPARE_EQUIVALENCE) EQUIVALENCE_THREADS=4 EQUIVALENCE_DEF=$(SPARE_DIR)/spare_1_route.def
