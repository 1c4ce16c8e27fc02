# the simulator's command line for the project's own checks: file list, top, seed, log
own_simulation = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ps/1ps > $(4) 2>&1

# The same for a gate-level netlist with the kit's cell models. Their timing checks are turned off, because
# with zero delays a data pin that changes on its own clock edge can trip a check and set the flop unknown.
own_netlist_simulation = poppy sim -nospecify -f $(1) --top $(2) --seed $(3) --timescale 1ps/1ps > $(4) 2>&1

# The bench is built with Verilator itself, with sign-off's options. Its C++ is compiled without
# optimization, because the ECO bench's largest file took over 20 minutes at -O1. poppy verilate accepted a comment
# that Verilator rejects as a bad pragma, and its resets runs took other paths than Verilator's.
# arguments: file list, top, build folder, log
bench_build = verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --prefix Vbench --top-module $(2) --Mdir $(3) -o bench -f $(1) > $(4) 2>&1 && \
    $(MAKE) -s -C $(3) -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(4) 2>&1
