THREADS ?= 8

synthesis_run = SYNTH_DIR=$(2) gatesyn $(1) > $(3) 2>&1
layout_run = laypnr -threads $(THREADS) -exit -no_splash -log $(2) $(1) > /dev/null
# the own timing reports, one session per corner, read from the script's command line
timing_run = laypnr -no_init -exit
layout_version = laypnr --version
synthesis_version = gatesyn --version
