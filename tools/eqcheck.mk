DESIGN ?= nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/vwr_pkg.sv $(filter-out rtl/vwr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON_EXE ?= python3

EQCHECK_TOP ?= $(DESIGN)

# the flow's last netlist: CI routes, make signoff goes on to the final stage
EQCHECK_DEF ?= $(BUILD_DIR)/6_route.def
EQCHECK_RTL ?= $(RTL_FILES)
EQCHECK_STAGES ?= $(BUILD_DIR)/synth/stages
EQCHECK_WALL_S ?= 3000
EQCHECK_THREADS ?= 4
EQCHECK_GOLDEN_X ?= free

# eqcheck refuses paths through a symbolic link, and build/ is one
EQCHECK_DIR ?= $(shell realpath -m $(BUILD_DIR)/eqcheck)
EQCHECK_LIBS = $(realpath $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck eqcheck-self-test

# Scan is compared in functional mode: scan_en and test_mode are held at 0
# and scan_out is taken off both designs. With three clock inputs and two
# divided clocks the pulse rule is off, so glitches and crossings are left
# to the crossing checks.
eqcheck:
	@test -f $(EQCHECK_DEF) || { echo "ERROR: missing $(EQCHECK_DEF)"; exit 2; }
	@test -z "$(EQCHECK_STAGES)" -o -d "$(EQCHECK_STAGES)" || { echo "ERROR: missing $(EQCHECK_STAGES)"; exit 2; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	NETLIST_DEF=$(EQCHECK_DEF) NETLIST_OUT=$(EQCHECK_DIR)/in/layout.v \
	    openroad -no_init -exit scripts/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	$(PYTHON_EXE) scripts/drop_port.py --port scan_out --top $(EQCHECK_TOP) $(EQCHECK_DIR)/in/layout.v $(EQCHECK_DIR)/in/candidate.v
	gatesyn ref --top $(EQCHECK_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/reference.v $(EQCHECK_RTL) \
	    > $(EQCHECK_DIR)/reference.log 2>&1
	$(if $(EQCHECK_STAGES),cp -rl $(realpath $(EQCHECK_STAGES)) $(EQCHECK_DIR)/in/stages)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/candidate.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(EQCHECK_TOP)" \
	    "verilog_design2_top: $(EQCHECK_TOP)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: $(EQCHECK_GOLDEN_X)" \
	    "coarse_cells: true" \
	    "clock: [clk_line, clk_trc, pclk]" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "control_rule: off" \
	    $(if $(EQCHECK_STAGES),"hints: ['in/stages']") \
	    "threads: $(EQCHECK_THREADS)" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

# a two-flop case whose layout lacks one output inverter must be found unequal
EQCHECK_CASE_DIR = $(shell realpath -m $(BUILD_DIR)/eqcheck_case)

eqcheck-self-test:
	-$(MAKE) -f tools/eqcheck.mk eqcheck EQCHECK_TOP=equivalence_case EQCHECK_STAGES= EQCHECK_WALL_S=120 \
	    EQCHECK_DEF=tests/cases/equivalence_bad/layout.def EQCHECK_RTL=tests/cases/equivalence_bad/register.sv \
	    EQCHECK_DIR=$(EQCHECK_CASE_DIR)
	grep -q "Verdict: NOT-EQUIVALENT" $(EQCHECK_CASE_DIR)/eqcheck.log
	@echo "self-test passed: the missing inverter fails the equivalence check"
