DESIGN ?= nebo_vwr
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/vwr_pkg.sv $(filter-out rtl/vwr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON_EXE ?= python3

EQUIVALENCE_TOP ?= $(DESIGN)

# the flow's last netlist: CI routes, make signoff goes on to the final stage
EQUIVALENCE_DEF ?= $(BUILD_DIR)/6_route.def
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIVALENCE_WALL_S ?= 3000
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_GOLDEN_X ?= free

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIVALENCE_DIR ?= $(shell realpath -m $(BUILD_DIR)/equivalence)
EQUIVALENCE_LIBS = $(realpath $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equivalence equivalence-self-test

# Scan is compared in functional mode: scan_en and test_mode are held at 0
# and scan_out is taken off both designs. With three clock inputs and two
# divided clocks the pulse rule is off, so glitches and crossings are left
# to the crossing checks.
equivalence:
	@test -f $(EQUIVALENCE_DEF) || { echo "ERROR: missing $(EQUIVALENCE_DEF)"; exit 2; }
	@test -z "$(EQUIVALENCE_STAGES)" -o -d "$(EQUIVALENCE_STAGES)" || { echo "ERROR: missing $(EQUIVALENCE_STAGES)"; exit 2; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	NETLIST_DEF=$(EQUIVALENCE_DEF) NETLIST_OUT=$(EQUIVALENCE_DIR)/in/layout.v \
	    openroad -no_init -exit scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	$(PYTHON_EXE) scripts/drop_port.py --port scan_out --top $(EQUIVALENCE_TOP) $(EQUIVALENCE_DIR)/in/layout.v $(EQUIVALENCE_DIR)/in/candidate.v
	gatesyn ref --top $(EQUIVALENCE_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(if $(EQUIVALENCE_STAGES),cp -rl $(realpath $(EQUIVALENCE_STAGES)) $(EQUIVALENCE_DIR)/in/stages)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/candidate.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(EQUIVALENCE_TOP)" \
	    "verilog_design2_top: $(EQUIVALENCE_TOP)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: $(EQUIVALENCE_GOLDEN_X)" \
	    "coarse_cells: true" \
	    "clock: [clk_line, clk_trc, pclk]" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "control_rule: off" \
	    $(if $(EQUIVALENCE_STAGES),"hints: ['in/stages']") \
	    "threads: $(EQUIVALENCE_THREADS)" \
	    "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml

# a two-flop case whose layout lacks one output inverter must be found unequal
EQUIVALENCE_CASE_DIR = $(shell realpath -m $(BUILD_DIR)/equivalence_case)

equivalence-self-test:
	-$(MAKE) -f tools/equivalence.mk equivalence EQUIVALENCE_TOP=equivalence_case EQUIVALENCE_STAGES= EQUIVALENCE_WALL_S=120 \
	    EQUIVALENCE_DEF=tests/cases/equivalence_bad/layout.def EQUIVALENCE_RTL=tests/cases/equivalence_bad/register.sv \
	    EQUIVALENCE_DIR=$(EQUIVALENCE_CASE_DIR)
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIVALENCE_CASE_DIR)/equivalence.log
	@echo "self-test passed: the missing inverter fails the equivalence check"
