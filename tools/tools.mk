# synthesis and layout commands
THREADS ?= 8

SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
# settings of the layout tool's own that every stage takes, sourced through LAYOUT_HOOKS
LAYOUT_HOOKS = tools/layout_hooks.tcl
TOOL_VERSIONS = gatesyn --version; laypnr --version

# every tool that the flow runs must be installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# simulator: four states, SIM_THREADS for both its build and its run
SIM_THREADS ?= 4
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2)
# a netlist runs with the cells' delays and timing checks off
simulate_netlist = $(call simulate,$(1),-nospecify $(2))
