VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_LAYOUT := $(BUILD_DIR)/$(DESIGN).gds
VIEWS_SCRIPTS := flow/common.tcl flow/views.tcl $(SDC_FILE)
VIEWS_CHECK_DIR := $(BUILD_DIR)/views_check

export VIEWS_DIR

view_run = VIEW=$(1) $(2) $(call layout_run,flow/views.tcl,$(LOGS)/views_$(3).log)

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-check views-check-self-test

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc

views-gds: $(VIEWS_DIR)/$(DESIGN).gds
views-lef: $(VIEWS_DIR)/$(DESIGN).lef
views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
views-netlist: $(VIEWS_DIR)/$(DESIGN).v
views-spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

# the merged stream that sign-off reads
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LAYOUT)
	@mkdir -p $(@D) $(LOGS)
	cp $< $@
	cmp $< $@ && echo "$@ copied from $<" > $(LOGS)/views_gds.log

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	$(call view_run,lef,,lef)

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sim.v &: $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	$(call view_run,netlist,,netlist)

# one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	$(call view_run,spef,VIEWS_CORNER=$*,spef_$*)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%_arrival.tcl: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_SCRIPTS)
	$(call view_run,liberty,VIEWS_CORNER=$*,liberty_$*)

# each mode as sign-off times it, at the slow corner
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_SS.spef $(VIEWS_SCRIPTS)
	$(call view_run,sdc,VIEWS_MODE=$*,sdc_$*)

# the abstract against the routed layout, and a top timed from the views alone
views-check: views-lef views-liberty
	set -o pipefail; $(PYTHON_EXE) scripts/check_lef_pins.py --lef $(VIEWS_DIR)/$(DESIGN).lef \
	    --def $(BUILD_DIR)/7_final.def | tee $(LOGS)/views_pin_check.log
	LINE_PERIOD_PS=$(LINE_PERIOD_PS) HARNESS_VIEWS=$(abspath $(VIEWS_DIR)) \
	    HARNESS_LOG=$(abspath $(LOGS))/views_port_timing.log $(timing_run) harness/port_timing.tcl

# each check seen to fail on a bad input: a pin moved to another layer and
# 12 nm aside, a top whose registers are clocked at the block's pin, a
# clk_line period of 500 ps, and a period that is no number
views-check-self-test: views-lef views-liberty
	@mkdir -p $(VIEWS_CHECK_DIR)
	sed '0,/LAYER M5 ;/s//LAYER M6 ;/; 0,/RECT  135.408 0 /s//RECT  135.420 0 /' \
	    $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CHECK_DIR)/moved_pin.lef
	$(PYTHON_EXE) scripts/check_lef_pins.py --lef $(VIEWS_CHECK_DIR)/moved_pin.lef --def $(BUILD_DIR)/7_final.def; \
	    test $$? -eq 1 && echo "self-test passed: the moved pin fails the pin check"
	for corner in $(VIEW_CORNERS); do \
	    sed -E 's/^(set [a-z]+_arrival\([a-z_]+\)) .*/\1 0.0/' $(VIEWS_DIR)/$(DESIGN)_$${corner}_arrival.tcl \
	        > $(VIEWS_CHECK_DIR)/$(DESIGN)_$${corner}_arrival.tcl; \
	done
	HARNESS_VIEWS=$(abspath $(VIEWS_DIR)) HARNESS_ARRIVALS=$(abspath $(VIEWS_CHECK_DIR)) \
	    HARNESS_LOG=$(abspath $(VIEWS_CHECK_DIR))/port_timing.log $(timing_run) harness/port_timing.tcl; \
	    test $$? -eq 1 && echo "self-test passed: registers at the block's pin fail the port timing"
	LINE_PERIOD_PS=500 HARNESS_VIEWS=$(abspath $(VIEWS_DIR)) HARNESS_LOG=$(abspath $(VIEWS_CHECK_DIR))/short_period.log \
	    $(timing_run) harness/port_timing.tcl > $(VIEWS_CHECK_DIR)/short_period.out; \
	    status=$$?; grep -E "link transmit|port timing" $(VIEWS_CHECK_DIR)/short_period.out; \
	    test $$status -eq 1 && grep -q "^SS .*link transmit .*MISSED" $(VIEWS_CHECK_DIR)/short_period.out \
	    && echo "self-test passed: a clk_line period of 500 ps fails the port timing"
	LINE_PERIOD_PS=fast HARNESS_VIEWS=$(abspath $(VIEWS_DIR)) HARNESS_LOG=$(abspath $(VIEWS_CHECK_DIR))/bad_period.log \
	    $(timing_run) harness/port_timing.tcl; \
	    test $$? -eq 2 && echo "self-test passed: a period that is no number fails the port timing"
