# the simulator's command line for the project's own checks: file list, top, seed, log
own_simulation = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ps/1ps > $(4) 2>&1

# The bench is built with Verilator itself, as sign-off builds it. poppy verilate accepted a comment
# that Verilator rejects as a bad pragma, and its resets runs took other paths than Verilator's.
# arguments: file list, top, build folder, log
bench_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module $(2) --Mdir $(3) -o bench -f $(1) > $(4) 2>&1
