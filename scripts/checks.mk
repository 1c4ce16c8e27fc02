include tools/simulation.mk

DESIGN ?= nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
PYTHON_EXE ?= python3
CHECKS_DIR = $(shell realpath -m $(BUILD_DIR)/checks)
PLACED_DEF ?= $(BUILD_DIR)/4_place.def
ROUTED_DEF ?= $(BUILD_DIR)/7_final.def
FINAL_NETLIST ?= $(BUILD_DIR)/$(DESIGN).final.v
FLOW_SETTINGS ?= flow/floorplan.tcl flow/cts.tcl flow/route.tcl
MACRO_MODELS ?= tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv
RESET_FILES ?= rtl/vwr_pkg.sv $(filter-out rtl/vwr_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
    $(sort $(wildcard tb/cells/*.v tb/cells/*.sv)) $(MACRO_MODELS)
TIMING_CASE = TIMING_DEF=tests/cases/timing_bad/design.def TIMING_SDC=tests/cases/timing_bad/func.sdc \
    TIMING_SPEF_SS=tests/cases/timing_bad/design.spef TIMING_SPEF_TT=tests/cases/timing_bad/design.spef \
    TIMING_SPEF_FF=tests/cases/timing_bad/design.spef
TRANSMIT_CASE = TIMING_DEF=tests/cases/timing_transmit/design.def TIMING_SDC=tests/cases/timing_bad/func.sdc \
    TIMING_SPEF_SS=tests/cases/timing_transmit/design.spef TIMING_SPEF_TT=tests/cases/timing_transmit/design.spef \
    TIMING_SPEF_FF=tests/cases/timing_transmit/design.spef

# the functional clk_line period in ps (unset for 1.5 GHz), and the largest
# distance in ps of a transmit port register from the mean clk_line arrival
# (unset to print it only)
LINE_PERIOD_PS ?=
TX_REGISTER_LIMIT_PS ?=
CLOCK_REFERENCE ?= scripts/release_1.2_arrivals.txt

.PHONY: own-checks own-checks-self-test check-floorplan check-floorplan-routed clock-report crossing-report \
    slvt-share scan-flush reset-xcheck check-floorplan-self-test timing-reports-self-test slvt-share-self-test \
    scan-flush-self-test reset-xcheck-self-test hold-buffers-self-test

OWN_CHECK_TARGETS := check-floorplan-routed clock-report crossing-report slvt-share scan-flush reset-xcheck hold-buffers
own-checks: $(OWN_CHECK_TARGETS)

own-checks-self-test: check-floorplan-self-test timing-reports-self-test slvt-share-self-test \
    scan-flush-self-test reset-xcheck-self-test hold-buffers-self-test

# floorplan and scan targets, on the placed and on the routed layout
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(PLACED_DEF) $(addprefix --settings ,$(FLOW_SETTINGS))$(floorplan_bound)$(floorplan_outline)$(floorplan_netlist)

check-floorplan-routed:
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(ROUTED_DEF) --routed $(addprefix --settings ,$(FLOW_SETTINGS))$(floorplan_bound)$(floorplan_outline)$(floorplan_netlist)

# a layout built without its own synthesis names the netlist that its
# utilization is taken from
FLOORPLAN_NETLIST ?=
floorplan_netlist = $(if $(FLOORPLAN_NETLIST), --netlist $(FLOORPLAN_NETLIST))

# A grade built on the frozen outline bounds its utilization from above only
# and keeps the die, core and pins of the release layout named here.
FLOORPLAN_MAX_UTILIZATION ?=
FLOORPLAN_OUTLINE_DEF ?=
floorplan_bound = $(if $(FLOORPLAN_MAX_UTILIZATION), --max-utilization $(FLOORPLAN_MAX_UTILIZATION))
floorplan_outline = $(if $(FLOORPLAN_OUTLINE_DEF), --outline-def $(FLOORPLAN_OUTLINE_DEF))

# clock trees and crossings, on sign-off's parasitics
clock-report:
	LINE_PERIOD_PS=$(LINE_PERIOD_PS) TX_REGISTER_LIMIT_PS=$(TX_REGISTER_LIMIT_PS) CLOCK_REFERENCE=$(CLOCK_REFERENCE) \
	    TIMING_DEF=$(ROUTED_DEF) TIMING_LOG=$(CHECKS_DIR)/clock_report.log $(timing_run) scripts/clock_report.tcl

crossing-report:
	LINE_PERIOD_PS=$(LINE_PERIOD_PS) TIMING_DEF=$(ROUTED_DEF) TIMING_REPORT=$(CHECKS_DIR)/crossing_report.rst \
	    $(timing_run) scripts/crossing_report.tcl

slvt-share:
	$(PYTHON_EXE) scripts/slvt_share.py $(ROUTED_DEF)

# scan shift through every chain of the final netlist
scan-flush:
	$(PYTHON_EXE) scripts/scan_flush/make_bench.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_flush \
	    $(addprefix --macro-model ,$(MACRO_MODELS))
	$(call own_simulation,$(CHECKS_DIR)/scan_flush/files.f,scan_flush_tb,1,$(CHECKS_DIR)/scan_flush/simulation.log); \
	    status=$$?; grep -E "^chain|scan flush" $(CHECKS_DIR)/scan_flush/simulation.log; exit $$status

# four-state reset sequences of the RTL
reset-xcheck:
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(abspath $(RESET_FILES) scripts/reset_xcheck/reset_xcheck_tb.sv) > $(CHECKS_DIR)/reset_xcheck.f
	$(call own_simulation,$(CHECKS_DIR)/reset_xcheck.f,reset_xcheck_tb,1,$(CHECKS_DIR)/reset_xcheck.log); \
	    status=$$?; grep -E "^(all|line|trc|presetn|reset X)|ERROR" $(CHECKS_DIR)/reset_xcheck.log; exit $$status

# the same sequences on a synthesized netlist
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so they are taken from copies of those models with
# the suffix renamed, which are written into the checks folder on every run.
RESET_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
RESET_NETLIST_DIR ?= $(CHECKS_DIR)/reset_xcheck_netlist
RESET_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELL_MODELS ?= $(addprefix $(RESET_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
reset_summary = ^(all resets together|line_rst_n alone|trc_rst_n alone|presetn alone): no output unknown$$

.PHONY: reset-xcheck-netlist reset-xcheck-netlist-self-test

reset-xcheck-netlist:
	mkdir -p $(RESET_NETLIST_DIR)
	@for file in $(RESET_NETLIST) $(RESET_CELL_MODELS) $(MACRO_MODELS); do \
	    test -f $$file || { echo "ERROR: missing $$file"; exit 2; }; \
	done
	for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(RESET_CELL_MODELS) \
	        > $(RESET_NETLIST_DIR)/cells_$$vt.v || exit 2; \
	done
	printf '%s\n' $(abspath $(RESET_CELL_MODELS) $(RESET_NETLIST_DIR)/cells_L.v $(RESET_NETLIST_DIR)/cells_SL.v \
	    $(MACRO_MODELS) $(RESET_NETLIST) scripts/reset_xcheck/reset_xcheck_tb.sv) > $(RESET_NETLIST_DIR)/files.f
	@echo "reset X check of $(RESET_NETLIST), log $(RESET_NETLIST_DIR)/simulation.log"; \
	    $(call own_netlist_simulation,$(RESET_NETLIST_DIR)/files.f,reset_xcheck_tb,1,$(RESET_NETLIST_DIR)/simulation.log); \
	    status=$$?; log=$(RESET_NETLIST_DIR)/simulation.log; \
	    grep -E "^(all|line|trc|presetn|reset X)|ERROR" $$log; \
	    if [ $$status -eq 0 ] && [ $$(grep -cE "$(reset_summary)" $$log) -eq 4 ] \
	        && grep -q "^reset X check: PASS" $$log; then exit 0; fi; \
	    if [ $$status -eq 1 ] && grep -q "reset X check: FAIL" $$log; then exit 1; fi; \
	    echo "ERROR: the simulation ended with status $$status without the summary of four sequences"; exit 2

# each check seen to fail on its own bad input
check-floorplan-self-test:
	$(PYTHON_EXE) scripts/check_floorplan.py --self-test

timing-reports-self-test:
	mkdir -p $(CHECKS_DIR)
	$(TIMING_CASE) TIMING_LOG=$(CHECKS_DIR)/clock_case.log $(timing_run) scripts/clock_report.tcl; \
	    test $$? -eq 1 && echo "self-test passed: the late clock branch fails the clock report"
	$(TIMING_CASE) TIMING_REPORT=$(CHECKS_DIR)/crossing_case.rst $(timing_run) scripts/crossing_report.tcl; \
	    test $$? -eq 1 && echo "self-test passed: the late clock branch fails the crossing report"
	$(TIMING_CASE) TX_REGISTER_LIMIT_PS=10 TIMING_LOG=$(CHECKS_DIR)/clock_no_transmit.log \
	    $(timing_run) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_no_transmit.out; \
	    test $$? -eq 2 && grep -q "ERROR: no tx_data or tx_mark port" $(CHECKS_DIR)/clock_no_transmit.out \
	    && echo "self-test passed: a transmit limit without transmit ports fails the clock report"
	$(TRANSMIT_CASE) TX_REGISTER_LIMIT_PS= TIMING_LOG=$(CHECKS_DIR)/clock_transmit.log $(timing_run) scripts/clock_report.tcl; \
	    test $$? -eq 0 && echo "self-test passed: the transmit case meets the clock report without a transmit limit"
	$(TRANSMIT_CASE) TX_REGISTER_LIMIT_PS=10 TIMING_LOG=$(CHECKS_DIR)/clock_transmit.log \
	    $(timing_run) scripts/clock_report.tcl; \
	    test $$? -eq 1 && echo "self-test passed: a transmit register 17 ps late fails a 10 ps limit"
	$(TRANSMIT_CASE) CLOCK_REFERENCE=tests/cases/timing_transmit/missing.txt TIMING_LOG=$(CHECKS_DIR)/clock_transmit.log \
	    $(timing_run) scripts/clock_report.tcl; \
	    test $$? -eq 2 && echo "self-test passed: a missing reference file fails the clock report"
	$(TRANSMIT_CASE) TIMING_SPEF_TT=tests/cases/timing_transmit/missing.spef TIMING_LOG=$(CHECKS_DIR)/clock_transmit.log \
	    $(timing_run) scripts/clock_report.tcl; \
	    test $$? -eq 2 && echo "self-test passed: missing TT parasitics fail the clock report"

slvt-share-self-test:
	$(PYTHON_EXE) scripts/slvt_share.py --self-test

scan-flush-self-test:
	$(PYTHON_EXE) scripts/scan_flush/make_bench.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_flush_cut \
	    --cut 5 $(addprefix --macro-model ,$(MACRO_MODELS))
	$(call own_simulation,$(CHECKS_DIR)/scan_flush_cut/files.f,scan_flush_tb,1,$(CHECKS_DIR)/scan_flush_cut/simulation.log); \
	    status=$$?; grep -E "^chain  5|scan flush" $(CHECKS_DIR)/scan_flush_cut/simulation.log; \
	    test $$status -eq 1 && echo "self-test passed: the cut chain fails the scan flush"

reset-xcheck-self-test:
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(abspath tests/cases/reset_xcheck_bad.sv scripts/reset_xcheck/reset_xcheck_tb.sv) > $(CHECKS_DIR)/reset_case.f
	$(call own_simulation,$(CHECKS_DIR)/reset_case.f,reset_xcheck_tb,1,$(CHECKS_DIR)/reset_case.log); \
	    status=$$?; grep -E "pslverr|reset X" $(CHECKS_DIR)/reset_case.log; \
	    test $$status -eq 1 && echo "self-test passed: the unreset error flag fails the reset check"

# release 1.1's RTL, synthesized in a folder of its own, and a missing netlist
RESET_OLD_BUILD_DIR ?= build/xcheck_old

reset-xcheck-netlist-self-test:
	mkdir -p $(CHECKS_DIR)
	$(MAKE) synth BUILD_DIR=$(RESET_OLD_BUILD_DIR)
	$(MAKE) reset-xcheck-netlist RESET_NETLIST=$(RESET_OLD_BUILD_DIR)/synth/$(DESIGN).v \
	    RESET_NETLIST_DIR=$(CHECKS_DIR)/reset_netlist_old; \
	    test $$? -ne 0 && grep -q "reset X check: FAIL" $(CHECKS_DIR)/reset_netlist_old/simulation.log \
	    && echo "self-test passed: the sequencer of release 1.1 leaves the netlist's outputs unknown"
	$(MAKE) reset-xcheck-netlist RESET_NETLIST=$(CHECKS_DIR)/missing.v RESET_NETLIST_DIR=$(CHECKS_DIR)/reset_netlist_missing \
	    > $(CHECKS_DIR)/reset_netlist_missing.out 2>&1; \
	    test $$? -ne 0 && grep -q "ERROR: missing" $(CHECKS_DIR)/reset_netlist_missing.out \
	    && echo "self-test passed: a missing netlist fails the netlist reset check"

# hold buffers by the class of endpoint that they serve, on 5_cts.def, 6_route.def or 7_final.def
HOLD_DEF ?= $(ROUTED_DEF)
HOLD_REPORT ?= $(CHECKS_DIR)/hold_buffers.rst

.PHONY: hold-buffers hold-buffers-self-test

hold-buffers:
	TIMING_DEF=$(HOLD_DEF) TIMING_REPORT=$(HOLD_REPORT) $(timing_run) scripts/hold_buffers.tcl

hold-buffers-self-test:
	mkdir -p $(CHECKS_DIR)
	TIMING_DEF=tests/cases/hold_bad/design.def TIMING_REPORT=$(CHECKS_DIR)/hold_case.rst \
	    $(timing_run) scripts/hold_buffers.tcl; \
	    test $$? -eq 1 && echo "self-test passed: a layout whose only delay cell is a setup repair's fails the count"

# every bench run of BENCH_DESIGN at one clk_line period, with +period_ns last as in sign-off;
# its paths start from the project root, where the runs start too
BENCH_DESIGN ?= design.json
BENCH_PERIOD ?= 0.625
BENCH_DIR ?= $(CHECKS_DIR)/bench_periods

.PHONY: bench-periods

bench-periods:
	mkdir -p $(BENCH_DIR)
	rm -f $(BENCH_DIR)/obj/bench
	$(PYTHON_EXE) scripts/bench_periods.py --design $(BENCH_DESIGN) --sources $(BENCH_DIR)/sources.f
	$(call bench_build,$(BENCH_DIR)/sources.f,$$($(PYTHON_EXE) scripts/bench_periods.py --design $(BENCH_DESIGN) --top),$(BENCH_DIR)/obj,$(BENCH_DIR)/build.log) \
	    || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	$(PYTHON_EXE) scripts/bench_periods.py --design $(BENCH_DESIGN) --period $(BENCH_PERIOD) \
	    --binary $(BENCH_DIR)/obj/bench --logs $(BENCH_DIR)/runs_$(BENCH_PERIOD)

# the scoreboard's slot history as a small case, built as sign-off builds the bench and run in the
# simulator of the own checks; a case passes with exit status 0 and CASE PASS as its last line
SLOT_CASE_DIR := $(CHECKS_DIR)/slot_history
SLOT_CASE := $(abspath tests/cases/slot_history.sv)

.PHONY: slot-history-case slot-history-case-self-test

# arguments: name, defines
define slot_case_build
	mkdir -p $(SLOT_CASE_DIR)
	printf '%s\n' $(2) $(SLOT_CASE) > $(SLOT_CASE_DIR)/$(1).f
	rm -f $(SLOT_CASE_DIR)/$(1)_obj/bench
	$(call bench_build,$(SLOT_CASE_DIR)/$(1).f,slot_history_case,$(SLOT_CASE_DIR)/$(1)_obj,$(SLOT_CASE_DIR)/$(1)_build.log) \
	    || { tail -n 20 $(SLOT_CASE_DIR)/$(1)_build.log; exit 1; }
	$(SLOT_CASE_DIR)/$(1)_obj/bench > $(SLOT_CASE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(SLOT_CASE_DIR)/$(1).log
	$(call own_simulation,$(SLOT_CASE_DIR)/$(1).f,slot_history_case,1,$(SLOT_CASE_DIR)/$(1)_own.log); \
	    echo "exit $$?" >> $(SLOT_CASE_DIR)/$(1)_own.log
	grep -h -E "^slot history|^exit" $(SLOT_CASE_DIR)/$(1).log $(SLOT_CASE_DIR)/$(1)_own.log
endef

case_passed = grep -qx "CASE PASS" $(1) && tail -n 1 $(1) | grep -qx "exit 0"
case_failed = grep -q "CASE FAIL" $(1) && ! tail -n 1 $(1) | grep -qx "exit 0"

slot-history-case:
	$(call slot_case_build,scoreboard,)
	$(call case_passed,$(SLOT_CASE_DIR)/scoreboard.log)
	$(call case_passed,$(SLOT_CASE_DIR)/scoreboard_own.log)
	@echo "slot history case passed in both builds"

# 255 indexes fail in the bench's build alone, a trim one write early in both
slot-history-case-self-test:
	$(call slot_case_build,odd_dimension,+define+SLOT_INDEXES=255)
	$(call case_failed,$(SLOT_CASE_DIR)/odd_dimension.log)
	$(call case_passed,$(SLOT_CASE_DIR)/odd_dimension_own.log)
	$(call slot_case_build,early_trim,+define+SLOT_TRIM_EARLY)
	$(call case_failed,$(SLOT_CASE_DIR)/early_trim.log)
	$(call case_failed,$(SLOT_CASE_DIR)/early_trim_own.log)
	@echo "self-test passed: both builds fail the early trim, and the bench's build fails 255 indexes"

# cell area, cells and registers of a synthesized netlist by unit, against a base netlist
UNIT_AREA_BASE ?= build/nebo_vwr/synth/$(DESIGN).v
UNIT_AREA_NETLIST ?= $(NETLIST)
UNIT_AREA_REPORT ?= $(CHECKS_DIR)/unit_area.rst

.PHONY: unit-area unit-area-self-test

unit-area:
	$(PYTHON_EXE) scripts/unit_area.py $(UNIT_AREA_BASE) $(UNIT_AREA_NETLIST) --report $(UNIT_AREA_REPORT)

unit-area-self-test:
	$(PYTHON_EXE) scripts/unit_area.py --self-test

# spare groups of a final layout against the list that the spare stage wrote
SPARE_DEF ?= $(ROUTED_DEF)
SPARE_GROUPS ?= $(BUILD_DIR)/spare_groups.txt

.PHONY: spare-report spare-report-self-test

spare-report:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/spare_report.py --def $(SPARE_DEF) --groups $(SPARE_GROUPS) \
	    | tee $(CHECKS_DIR)/spare_report.txt

spare-report-self-test:
	$(PYTHON_EXE) scripts/spare_report.py --self-test

# endpoint slack of a new layout against a base layout, setup at SS and hold at FF in both modes,
# with the rerouted nets on every path that lost more than SLACK_LOSS_PS
SLACK_BASE_DEF ?= build/nebo_vwr_eco/7_final.def
SLACK_BASE_PARASITICS ?= build/signoff/nebo_vwr-eco/parasitics
SLACK_BASE_SPEF_SS ?= $(SLACK_BASE_PARASITICS)/SS.spef
SLACK_BASE_SPEF_FF ?= $(SLACK_BASE_PARASITICS)/FF.spef
SLACK_NEW_DEF ?= build/nebo_vwr_spare/7_final.def
SLACK_NEW_PARASITICS ?= build/signoff/nebo_vwr-spare/parasitics
SLACK_NEW_SPEF_SS ?= $(SLACK_NEW_PARASITICS)/SS.spef
SLACK_NEW_SPEF_FF ?= $(SLACK_NEW_PARASITICS)/FF.spef
SLACK_LOSS_PS ?= 5

.PHONY: slack-compare slack-compare-self-test

slack-compare:
	$(PYTHON_EXE) scripts/slack_compare.py --timing-run "$(timing_run)" --loss-ps $(SLACK_LOSS_PS) \
	    --base-def $(SLACK_BASE_DEF) --base-spef-ss $(SLACK_BASE_SPEF_SS) --base-spef-ff $(SLACK_BASE_SPEF_FF) \
	    --new-def $(SLACK_NEW_DEF) --new-spef-ss $(SLACK_NEW_SPEF_SS) --new-spef-ff $(SLACK_NEW_SPEF_FF) \
	    --work $(CHECKS_DIR)/slack_compare --report $(CHECKS_DIR)/slack_compare.txt

slack-compare-self-test:
	$(PYTHON_EXE) scripts/slack_compare.py --self-test --timing-run "$(timing_run)" --work $(CHECKS_DIR)/slack_compare_cases

# picture of the spare groups, grid groups red and channel groups blue
SPARE_MAP_DEF ?= $(ROUTED_DEF)
SPARE_MAP_PNG ?= $(BUILD_DIR)/spare_map.png

.PHONY: spare-map

spare-map:
	$(PYTHON_EXE) scripts/spare_map.py --def $(SPARE_MAP_DEF) --out $(SPARE_MAP_PNG)
