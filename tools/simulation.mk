# the simulator's command line for the project's own checks: file list, top, seed, log
own_simulation = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ps/1ps > $(4) 2>&1
