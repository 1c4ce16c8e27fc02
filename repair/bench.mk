# Testbench of the repaired function. REPAIR_BENCH_RTL=delivered builds the
# same bench, tests included, on the delivered RTL of the error summary, in
# folders of its own.

REPAIR_BENCH_RTL ?= repaired
REPAIR_BENCH_SUFFIX := $(if $(filter delivered,$(REPAIR_BENCH_RTL)),_delivered)
REPAIR_BENCH_DIR := build/repair_bench$(REPAIR_BENCH_SUFFIX)
REPAIR_DEPTH8_DIR := build/repair_depth8$(REPAIR_BENCH_SUFFIX)

.PHONY: repair-bench repair-depth8 repair-powerup-seeds clock-gen-powerup

# repair_bench_source(folder): the frozen sources with both patches, or with
# the delivered RTL kept under the repair's tests
define repair_bench_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	patch -p1 -s -d $(1) < $(ECO_PATCH)
	$(if $(REPAIR_BENCH_SUFFIX),cp -r $(1)/rtl $(1)/rtl_delivered)
	patch -p1 -s -d $(1) < $(REPAIR_PATCH)
	$(if $(REPAIR_BENCH_SUFFIX),rm -rf $(1)/rtl && mv $(1)/rtl_delivered $(1)/rtl)
	$(PYTHON_EXE) grade/design_json.py $(1)/design.json --period-ns $(REPAIR_PERIOD_NS) \
	    --from-source $(PATCHED_SOURCE) --to-source $(1) --note-key comment
endef

# repair_bench_binary(folder): the bench of folder/src, built as sign-off builds it
define repair_bench_binary
	$(PYTHON_EXE) scripts/bench_periods.py --design $(1)/src/design.json --sources $(1)/sources.f
	rm -f $(1)/obj/bench
	$(call bench_build,$(1)/sources.f,nebo_vwr_tb,$(1)/obj,$(1)/build.log) \
	    || { tail -n 20 $(1)/build.log; exit 1; }
endef

# every run of the bench, four at a time, each to end with BENCH PASS
$(REPAIR_BENCH_DIR)/src/design.json: $(PATCHED_INPUTS)
	$(call repair_bench_source,$(@D))

$(REPAIR_BENCH_DIR)/obj/bench: $(REPAIR_BENCH_DIR)/src/design.json
	$(call repair_bench_binary,$(REPAIR_BENCH_DIR))

repair-bench: $(REPAIR_BENCH_DIR)/obj/bench
	$(PYTHON_EXE) scripts/bench_periods.py --design $(REPAIR_BENCH_DIR)/src/design.json \
	    --period $(REPAIR_PERIOD_NS) --binary $< --logs $(REPAIR_BENCH_DIR)/runs

# DEPTH 8, where a fill can differ from 0; the top's default and the bench
# package's DEPTH are rewritten in a copy, since the bench sets no parameter
REPAIR_DEPTH8_RUNS := +test=workload +test=fill_enable +test=schedule +test=conflicts

$(REPAIR_DEPTH8_DIR)/src/design.json: $(PATCHED_INPUTS) repair/depth_source.py
	$(call repair_bench_source,$(@D))
	$(PYTHON_EXE) repair/depth_source.py $(@D) --depth 8 $(addprefix --run ,$(REPAIR_DEPTH8_RUNS))

$(REPAIR_DEPTH8_DIR)/obj/bench: $(REPAIR_DEPTH8_DIR)/src/design.json
	$(call repair_bench_binary,$(REPAIR_DEPTH8_DIR))

repair-depth8: $(REPAIR_DEPTH8_DIR)/obj/bench
	$(PYTHON_EXE) scripts/bench_periods.py --design $(REPAIR_DEPTH8_DIR)/src/design.json \
	    --period $(REPAIR_PERIOD_NS) --binary $< --logs $(REPAIR_DEPTH8_DIR)/runs

# The powerup test from POWERUP_SEEDS random start states, four at a time.
# Each seed sets both the bench's seed and Verilator's, which draws the start
# state of every flop and memory.
POWERUP_SEEDS ?= 200
POWERUP_FIRST_SEED ?= 1
POWERUP_DIR := $(REPAIR_BENCH_DIR)/powerup_seeds

repair-powerup-seeds: $(REPAIR_BENCH_DIR)/obj/bench
	rm -rf $(POWERUP_DIR)
	mkdir -p $(POWERUP_DIR)
	seq $(POWERUP_FIRST_SEED) $$(($(POWERUP_FIRST_SEED) + $(POWERUP_SEEDS) - 1)) | xargs -P 4 -I SEED sh -c \
	    'timeout 150 $< +test=powerup +seed=SEED +verilator+seed+SEED +verilator+rand+reset+2 \
	    +period_ns=$(REPAIR_PERIOD_NS) > $(POWERUP_DIR)/SEED.log 2>&1; echo "exit $$?" >> $(POWERUP_DIR)/SEED.log'
	@failed=0; total=0; for log in $(POWERUP_DIR)/*.log; do \
	    total=$$((total + 1)); \
	    if ! grep -qx "BENCH PASS" $$log || ! tail -n 1 $$log | grep -qx "exit 0"; then \
	        failed=$$((failed + 1)); echo "$$log: $$(grep -m 1 -E 'FAIL|rror|exit' $$log)"; \
	    fi; \
	done; \
	echo "power-up sweep: $$failed of $$total seeds failed ($(REPAIR_BENCH_RTL) RTL)"; \
	test $$total -eq $(POWERUP_SEEDS) && test $$failed -eq 0

# The clock generator alone from named and random power-up states. Point
# CLOCK_GEN_FILE at rtl/clock_gen.sv to run it on the delivered generator.
CLOCK_GEN_FILE ?= $(REPAIR_BENCH_DIR)/src/rtl/clock_gen.sv
CLOCK_GEN_CASE_DIR := $(REPAIR_BENCH_DIR)/clock_gen_powerup

clock-gen-powerup: $(REPAIR_BENCH_DIR)/src/design.json
	mkdir -p $(CLOCK_GEN_CASE_DIR)
	printf '%s\n' $(abspath rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv $(sort $(wildcard tb/cells/*.v)) \
	    $(CLOCK_GEN_FILE) tests/clock_gen_powerup_tb.sv) > $(CLOCK_GEN_CASE_DIR)/files.f
	$(call own_simulation,$(CLOCK_GEN_CASE_DIR)/files.f,clock_gen_powerup_tb,1,$(CLOCK_GEN_CASE_DIR)/simulation.log); \
	    echo "exit $$?" >> $(CLOCK_GEN_CASE_DIR)/simulation.log
	grep -E "^clock_gen|^exit" $(CLOCK_GEN_CASE_DIR)/simulation.log | tail -n 12
	$(call case_passed,$(CLOCK_GEN_CASE_DIR)/simulation.log)
