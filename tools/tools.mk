# synthesis and layout commands
THREADS ?= 8

SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
TOOL_VERSIONS = gatesyn --version; laypnr --version

# every tool that the flow runs must be installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
