# equivalence of the flow's netlists with the RTL
EQUIVALENCE_DIR ?= $(OUT)/equivalence
EQUIVALENCE_NETLIST ?= $(OUT)/place.v
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/synth_stages

# the libraries of tools/synth.tcl
EQUIVALENCE_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY = $(foreach flavour,L SL, \
    $(EQUIVALENCE_KIT)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
    $(EQUIVALENCE_KIT)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
    $(EQUIVALENCE_KIT)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(EQUIVALENCE_KIT)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(EQUIVALENCE_KIT)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz) \
    $(foreach memory,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(EQUIVALENCE_KIT)/$(memory).lib)

EQUIVALENCE_ENV = TOP=sstb CLOCKS='clk hclk' LIBERTY='$(strip $(EQUIVALENCE_LIBERTY))' THREADS=$(THREADS) \
    BUDGET_S=1800 BUDGET_GB=16 DIGEST=$(SYNTH_DIR)/synth.digest

# functional mode after the scan swap: scan_en low and the chain outputs left out
EQUIVALENCE_SCAN = SCAN_PORTS=scan_out CONSTANTS='scan_en: 0'

.PHONY: equivalence equivalence-synth equivalence-fault

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/synth.v
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_SCAN) tools/equivalence.sh $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_STAGES) \
	    $(EQUIVALENCE_DIR)/$(basename $(notdir $(EQUIVALENCE_NETLIST))) $(RTL)

equivalence-synth: $(SYNTH_DIR)/synth.v
	$(EQUIVALENCE_ENV) tools/equivalence.sh $< $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/synth $(RTL)

# one AND2 turned into an OR2; the proof must end as not equivalent (exit 1), and no answer fails too
equivalence-fault: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/synth.v
	@mkdir -p $(EQUIVALENCE_DIR)
	sed '0,/^\( *\)AND2x2_ASAP7_75t_L /s//\1OR2x2_ASAP7_75t_L /' $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/fault.v
	@! cmp -s $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/fault.v || { echo "no AND2x2 to change"; exit 1; }
	@status=0; \
	$(EQUIVALENCE_ENV) $(EQUIVALENCE_SCAN) tools/equivalence.sh $(EQUIVALENCE_DIR)/fault.v $(EQUIVALENCE_STAGES) \
	    $(EQUIVALENCE_DIR)/fault $(RTL) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIVALENCE_DIR)/fault/run.log; then \
	    echo "changed gate: exit $$status, expected 1 (not equivalent)"; exit 1; \
	fi; \
	echo "changed gate: not equivalent, as expected"

# netlist of a layout stage, without its physical-only cells
$(OUT)/%.v: $(OUT)/%.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
