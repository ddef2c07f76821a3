# synthesis and layout commands
THREADS ?= 8

SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version
