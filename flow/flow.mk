include tools/tools.mk

DESIGN := nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
SDC_FILE := constraints/$(DESIGN).sdc
RTL_FILES := rtl/vwr_pkg.sv $(filter-out rtl/vwr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v

# core outline in um, frozen at RTL freeze: the outline that 56% utilization
# at 1.4:1 gives from the frozen netlist (94,621 cells); empty computes it anew
CORE_SIZE ?= 266.490 190.350

export PLATFORM_DIR SDC_FILE NETLIST THREADS CORE_SIZE
export RESULTS_DIR := $(BUILD_DIR)
export RTL_FILES

# A speed grade's settings, by stage (empty for the 1.5 GHz build): the
# file exports each stage's variables and lists their values in
# STAGE_SETTINGS_<stage>, which enter that stage's input sum.
GRADE_SETTINGS ?=
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif

LOGS := $(BUILD_DIR)/logs
SUMS := $(BUILD_DIR)/sums
FLOW_COMMON := flow/common.tcl flow/scan.tcl $(SDC_FILE)

.PHONY: synth floorplan pdn place cts route eco final FORCE

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/$(DESIGN).gds

# A stage's sum file changes only when the content of its inputs does, so
# an edit that leaves the bytes alone reruns nothing.
define input_sum
$(SUMS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@(cat $(2); echo "$(3)") | md5sum > $$@.new.$$$$$$$$; \
	    if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

$(eval $(call input_sum,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(STAGE_SETTINGS_synth)))
$(eval $(call input_sum,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(PIN_TABLE),$(strip $(CORE_SIZE) $(STAGE_SETTINGS_floorplan))))
$(eval $(call input_sum,pdn,$(FLOW_COMMON) flow/pdn.tcl,$(STAGE_SETTINGS_pdn)))
$(eval $(call input_sum,place,$(FLOW_COMMON) flow/place.tcl,$(STAGE_SETTINGS_place)))
$(eval $(call input_sum,cts,$(FLOW_COMMON) flow/cts.tcl,$(STAGE_SETTINGS_cts)))
$(eval $(call input_sum,route,$(FLOW_COMMON) flow/route.tcl,$(STAGE_SETTINGS_route)))
$(eval $(call input_sum,eco,$(FLOW_COMMON) flow/eco.tcl,$(STAGE_SETTINGS_eco)))
$(eval $(call input_sum,final,$(FLOW_COMMON) flow/final.tcl flow/merge_gds.py,$(STAGE_SETTINGS_final)))

# synthesis keeps the old netlist when the new one has the same bytes
$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(LOGS) $(BUILD_DIR)/synth/next
	$(call synthesis_run,tools/synth.tcl,$(BUILD_DIR)/synth/next,$(LOGS)/synth.log)
	@grep -h "FLOW-040\|cells" $(BUILD_DIR)/synth/next/results.txt | head -5
	@if cmp -s $(BUILD_DIR)/synth/next/$(DESIGN).v $@; then echo "netlist unchanged"; \
	else rm -rf $(BUILD_DIR)/synth/stages; cp -r $(BUILD_DIR)/synth/next/. $(BUILD_DIR)/synth/; fi

$(BUILD_DIR)/2_floorplan.odb: $(NETLIST) $(SUMS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call layout_run,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(SUMS)/pdn.sum
	$(call layout_run,flow/pdn.tcl,$(LOGS)/3_pdn.log)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb $(SUMS)/place.sum
	$(call layout_run,flow/place.tcl,$(LOGS)/4_place.log)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(SUMS)/cts.sum
	$(call layout_run,flow/cts.tcl,$(LOGS)/5_cts.log)

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb $(SUMS)/route.sum
	$(call layout_run,flow/route.tcl,$(LOGS)/6_route.log)

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_route.odb $(SUMS)/eco.sum
	$(call layout_run,flow/eco.tcl,$(LOGS)/6_eco.log)

$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_eco.odb $(SUMS)/final.sum
	$(call layout_run,flow/final.tcl,$(LOGS)/7_final.log)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD_DIR)/7_final.def $@ > $(LOGS)/7_merge.log 2>&1

# layout pictures, from a stage's DEF
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_RESOLUTION=0.15 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1
