THREADS ?= 8

synthesis_run = SYNTH_DIR=$(2) gatesyn $(1) > $(3) 2>&1
layout_run = laypnr -threads $(THREADS) -exit -no_splash -log $(2) $(1) > /dev/null
layout_version = laypnr --version
synthesis_version = gatesyn --version
