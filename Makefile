REV ?= a0
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/sstb_a0
OUT ?= $(BUILD)/sstb_$(REV)
RTL ?= $(sort $(wildcard rtl/*.sv))

SDC_FILES := constraints/flow.sdc constraints/interfaces.sdc
REV_FILES := flow/sstb_a0.tcl $(if $(filter-out a0,$(REV)),flow/sstb_$(REV).tcl)

include tools/tools.mk
# equivalence proves the routed netlist
EQUIVALENCE_NETLIST = $(OUT)/final.v
include tools/equivalence.mk

export FLOW_HOME ?= /opt/orfs/flow
LAYOUT_ENV = LAYOUT_HOOKS=$(LAYOUT_HOOKS) REV_FILE=flow/sstb_$(REV).tcl OUT_DIR=$(OUT) SDC_FILE=constraints/flow.sdc NETLIST=$(SYNTH_DIR)/synth.v

.PHONY: all synth floorplan place cts global-route route eco final gds groute check check-floorplan check-floorplan-cases clean FORCE
all: groute check-floorplan

synth: $(SYNTH_DIR)/synth.v
cts: $(OUT)/cts.odb
global-route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.def
gds: $(OUT)/final.gds
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/place.odb
groute: $(OUT)/groute_cuts.rpt

# a checkout gives every source a new date, so each stage depends on a digest of its inputs' contents,
# which is rewritten only when it changes (through a file of the shell's own, since the two layouts of
# make signoff check the synthesis digest side by side)
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(TOOL_VERSIONS); sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(SYNTH_DIR)/synth.digest: FORCE
	$(call digest,$(RTL) $(SDC_FILES) tools/synth.tcl)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.digest
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/flow.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(OUT)/floorplan.digest: $(SYNTH_DIR)/synth.v FORCE
	$(call digest,$(SYNTH_DIR)/synth.v $(SDC_FILES) $(REV_FILES) flow/setup.tcl flow/floorplan.tcl flow/cell_mix.tcl)

$(OUT)/floorplan.odb: $(OUT)/floorplan.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan.log; exit 1; }

$(OUT)/place.digest: $(OUT)/floorplan.odb FORCE
	$(call digest,$(OUT)/floorplan.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/cell_mix.tcl flow/vt_budget.tcl)

$(OUT)/place.odb: $(OUT)/place.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(OUT)/place.log 2>&1 || { tail -20 $(OUT)/place.log; exit 1; }

$(OUT)/groute.digest: $(OUT)/place.odb FORCE
	$(call digest,$(OUT)/place.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl flow/groute.tcl)

$(OUT)/groute_cuts.rpt: $(OUT)/groute.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/groute.tcl > $(OUT)/groute.log 2>&1 || { tail -20 $(OUT)/groute.log; exit 1; }

# the clock tree stage: the tree builder's tree (flow/cts.tcl), or the designed tree (flow/cts_designed.tcl)
CTS_SCRIPT ?= flow/cts.tcl
CTS_FILES = $(CTS_SCRIPT) $(if $(filter flow/cts_designed.tcl,$(CTS_SCRIPT)),flow/clock_gates.tcl flow/clock_trunk.tcl \
    flow/clock_leaves.tcl flow/clock_route.tcl)

$(OUT)/cts.digest: $(OUT)/place.odb FORCE
	$(call digest,$(OUT)/place.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl $(CTS_FILES) flow/supply_ends.tcl flow/clock_balance.tcl flow/scan_reorder.tcl flow/clock_arrival.tcl flow/clock_report.tcl flow/cell_mix.tcl)

$(OUT)/cts.odb: $(OUT)/cts.digest
	$(LAYOUT_ENV) $(LAYOUT) $(CTS_SCRIPT) > $(OUT)/cts.log 2>&1 || { tail -20 $(OUT)/cts.log; exit 1; }

$(OUT)/global_route.digest: $(OUT)/cts.odb FORCE
	$(call digest,$(OUT)/cts.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl flow/global_route.tcl flow/vt_budget.tcl)

$(OUT)/global_route.odb: $(OUT)/global_route.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/global_route.tcl > $(OUT)/global_route.log 2>&1 || { tail -20 $(OUT)/global_route.log; exit 1; }

$(OUT)/route.digest: $(OUT)/global_route.odb FORCE
	$(call digest,$(OUT)/global_route.odb $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl flow/detail_route.tcl)

$(OUT)/route.odb: $(OUT)/route.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/detail_route.tcl > $(OUT)/route.log 2>&1 || { tail -20 $(OUT)/route.log; exit 1; }

$(OUT)/eco.digest: $(OUT)/route.odb FORCE
	$(call digest,$(OUT)/route.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl flow/eco.tcl flow/supply_ends.tcl flow/clock_arrival.tcl flow/clock_balance.tcl flow/vt_budget.tcl)

$(OUT)/eco.odb: $(OUT)/eco.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(OUT)/eco.log 2>&1 || { tail -20 $(OUT)/eco.log; exit 1; }

# the last ECO stage (flow/eco_setup_stage.tcl): the reset synchronizer's clock and setup, on the final stage's own
# timing
$(OUT)/eco_setup.digest: $(OUT)/eco.odb FORCE
	$(call digest,$(OUT)/eco.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl flow/eco_setup_stage.tcl flow/clock_arrival.tcl flow/clock_balance.tcl flow/vt_budget.tcl)

$(OUT)/eco_setup.odb: $(OUT)/eco_setup.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/eco_setup_stage.tcl > $(OUT)/eco_setup.log 2>&1 || { tail -20 $(OUT)/eco_setup.log; exit 1; }

# the routed database that the final stage takes: eco_setup.odb, or route.odb without the ECO stages. B0's last
# ECO stage of release 1.2 (flow/eco_reset_stage.tcl, eco_reset.odb) ran at commit 2cc5efa; the build no longer
# runs it
ROUTED_DB ?= eco_setup.odb

$(OUT)/final.digest: $(OUT)/$(ROUTED_DB) FORCE
	$(call digest,$(OUT)/$(ROUTED_DB) $(SDC_FILES) $(REV_FILES) flow/setup.tcl $(LAYOUT_HOOKS) flow/stages.tcl flow/final.tcl flow/routed_checks.tcl flow/supply_ends.tcl flow/clock_arrival.tcl flow/clock_report.tcl flow/cell_mix.tcl)

$(OUT)/final.def: $(OUT)/final.digest
	ROUTED_DB=$(ROUTED_DB) $(LAYOUT_ENV) $(LAYOUT) flow/final.tcl > $(OUT)/final.log 2>&1 || { tail -20 $(OUT)/final.log; exit 1; }

# GDS: the cells' layouts merged under the routed DEF; the memories have abstracts only, so their LEF
# shapes stand in for them
KIT = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach memory,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(KIT)/lef/$(memory).lef)
GDS_CELLS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(OUT)/final.gds: $(OUT)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(OUT))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sstb -rd in_def=$(OUT)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(OUT)/final.new.gds -rd tech_file=$(OUT)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	@if grep -q ERROR $(OUT)/gds.log; then grep ERROR $(OUT)/gds.log | head; exit 1; fi
	mv $(OUT)/final.new.gds $@

# hand-off views, each written by the layout tool in a session of its own from the routed database that sign-off
# judges, final.odb with its extraction final.spef (flow/views.tcl): the timing model of each corner from the
# constraints without port drivers, the abstract, and the constraints of each sign-off mode
VIEW_CORNERS = SS TT FF
VIEWS_DIR = $(OUT)/views
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=constraints/views.sdc $(LAYOUT_ENV)
# the modes of the revision's sign-off configuration, as words NAME=SDC[,SDC...]
comma = ,
VIEW_MODES := $(shell python3 flow/signoff_modes.py signoff/sstb_$(REV).toml)
VIEW_MODE_NAMES = $(foreach mode,$(VIEW_MODES),$(firstword $(subst =, ,$(mode))))
mode_sdc = $(subst $(comma), ,$(lastword $(subst =, ,$(filter $(1)=%,$(VIEW_MODES)))))
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sstb_$(REV)_$(corner).lib \
    $(VIEWS_DIR)/sstb_$(REV)_$(corner)_clocks.txt) $(VIEWS_DIR)/sstb_$(REV).lef $(foreach mode,$(VIEW_MODE_NAMES),$(VIEWS_DIR)/sstb_$(REV)_$(mode).sdc)
# the abstract's obstructions: the layers that the block routes on, as the sign-off limits' [routing] give them
ABSTRACT_LAYERS = M1 M2 M3 M4 M5 M6 M7

# $(call write_view,VIEW[,ENVIRONMENT[,LOG SUFFIX]]): one session, logged in views_VIEW[SUFFIX].log
define write_view
	@mkdir -p $(VIEWS_DIR)
	$(2) VIEW=$(1) $(VIEW_ENV) $(LAYOUT) flow/views.tcl > $(OUT)/views_$(1)$(3).log 2>&1 || \
	    { tail -20 $(OUT)/views_$(1)$(3).log; exit 1; }
	@grep '^view ' $(OUT)/views_$(1)$(3).log
endef

# a corner's timing model, and beside it the clock arrivals from which its port budgets count
$(VIEWS_DIR)/sstb_$(REV)_%.lib $(VIEWS_DIR)/sstb_$(REV)_%_clocks.txt: $(OUT)/final.def flow/views.tcl flow/setup.tcl \
    constraints/views.sdc $(SDC_FILES)
	$(call write_view,$*)

$(VIEWS_DIR)/sstb_$(REV).lef: $(OUT)/final.def flow/views.tcl flow/setup.tcl flow/abstract_lef.py
	$(call write_view,abstract)
	python3 flow/abstract_lef.py --def $(OUT)/final.def $(VIEWS_DIR)/sstb_$(REV).tool.lef $@ --layers $(ABSTRACT_LAYERS)

# the constraints of each mode, one a session
$(foreach mode,$(VIEW_MODE_NAMES),$(VIEWS_DIR)/sstb_$(REV)_$(mode).sdc): $(VIEWS_DIR)/sstb_$(REV)_%.sdc: \
    $(OUT)/final.def flow/views.tcl flow/setup.tcl $(sort $(foreach mode,$(VIEW_MODE_NAMES),$(call mode_sdc,$(mode)))) \
    constraints/interfaces.sdc signoff/sstb_$(REV).toml
	$(call write_view,mode,VIEW_MODE=$* VIEW_MODE_SDC="$(call mode_sdc,$*)",_$*)

$(OUT)/final.v $(OUT)/final.odb $(OUT)/final.spef: $(OUT)/final.def ;

# feed points of the sign-off configuration's [power] section, at the chip's M8 straps
FEED_PITCH = 21.6
FEED_VDD_Y = 5.4
FEED_VSS_Y = 16.2

.PHONY: feed-points
feed-points: $(OUT)/final.def
	python3 flow/feed_points.py $< --pitch $(FEED_PITCH) --vdd-y $(FEED_VDD_Y) --vss-y $(FEED_VSS_Y)

.PHONY: views handoff
views: $(VIEWS) $(OUT)/final.gds

# the hand-off folder of one revision: GDS, abstract, the timing model of each corner with its clock arrivals,
# netlist, the parasitics of each corner and the constraints of each mode, all of the routed database that sign-off
# judges.
# The parasitics: the kit's extraction rules (rcx_patterns.rules) hold one process model and no other (laypnr's
# define_process_corner -ext_model_index 1 stops with 'rcx_patterns.rules has no model 1'), so R and C are the same at
# SS, TT and FF, and each corner's SPEF is a copy of final.spef, the one extraction of the routed database
# (flow/final.tcl), with which the timing model of every corner was written.
HANDOFF = $(BUILD)/handoff/sstb_$(REV)
handoff: views $(OUT)/final.v $(OUT)/final.spef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(OUT)/final.gds $(HANDOFF)/sstb_$(REV).gds
	cp $(VIEWS) $(HANDOFF)/
	cp $(OUT)/final.v $(HANDOFF)/sstb_$(REV).v
	for corner in $(VIEW_CORNERS); do cp $(OUT)/final.spef $(HANDOFF)/sstb_$(REV)_$$corner.spef || exit 1; done
	cp constraints/chip_exceptions.sdc $(HANDOFF)/sstb_$(REV)_exceptions.sdc
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

# floorplan and scan targets on the placed design, and the design checks below with their refused cases
check: check-floorplan check-floorplan-cases check-scan-shift check-reset-x check-utilization check-slvt check-cases

check-floorplan: $(OUT)/place.odb
	python3 checks/floorplan_check.py --def $(OUT)/place.def --revision flow/sstb_$(REV).tcl

# each case under tests/cases/floorplan_* must fail exactly the checks that its file expected names
check-floorplan-cases:
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*; do \
	    out=$(BUILD)/cases/$$(basename $$case).out; \
	    if python3 checks/floorplan_check.py --def $$case/place.def --revision $$case/revision.tcl > $$out 2>&1; then \
	        cat $$out; echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    grep '^FAIL' $$out | cut -d: -f1 | sed 's/^FAIL //' | sort > $$out.failed; \
	    if ! sort $$case/expected | cmp -s - $$out.failed; then \
	        cat $$out; echo "$$case: failed other checks than expected"; exit 1; \
	    fi; \
	    echo "$$case: refused as expected ($$(wc -l < $$out.failed) checks)"; \
	done

clean:
	rm -rf $(OUT)

# reference model
.PHONY: model-test
model-test:
	python3 model/sstb_model.py --self-test
	python3 model/sstb_model.py check tests/cases/basic tests/cases/restarts tests/cases/separators \
	    tests/cases/long_values tests/cases/files tests/cases/top_full

# the testbench's sorted counter keys, and counter keys and stepped numbers that end at every byte of every length
# before a constant tail, with one record lane, where a beat of two starts takes two cycles; sign-off's bench runs
# them with two lanes (the first in its fullrate run, the others in its hot_bank run), and refuses a bench that sets
# the design's parameters, so the configuration tb/sstb_tb_one_lane.sv sets them for this run. bench-rates runs
# the long files of stepped numbers and of partitions that close at their key capacity, with two lanes and with
# one, which are too long for sign-off's bench
BENCH_FILES = tb/sstb_tb_pkg.sv tb/sstb_tb.sv

# $(1): log name, $(2): top, $(3): extra files, $(4): plusargs, $(5): what the run is
define bench_run
	@mkdir -p $(BUILD)/bench
	@log=$(BUILD)/bench/$(1).log; \
	$(call simulate,$(2),$(SIM_MODELS) $(RTL) $(BENCH_FILES) $(3)) $(4) > $$log 2>&1; status=$$?; \
	grep -E 'counter keys|stepped numbers with|keys, a number|capacity closes|FAIL' $$log; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "$(5): failed, see $$log"; exit 1; \
	fi; \
	echo "$(5): passed"
endef

.PHONY: bench-one-lane bench-rates bench-rates-two-lanes bench-rates-one-lane bench-close-rate
bench-one-lane:
	$(call bench_run,one_lane,sstb_tb_one_lane,tb/sstb_tb_one_lane.sv,+test=counter_keys,bench with one record lane)

bench-rates: bench-rates-two-lanes bench-rates-one-lane
bench-rates-two-lanes:
	$(call bench_run,rates,sstb_tb,,+test=rates,long rate files with two record lanes)
bench-rates-one-lane:
	$(call bench_run,rates_one_lane,sstb_tb_one_lane,tb/sstb_tb_one_lane.sv,+test=rates,long rate files with one record lane)

# every partition closing at its key capacity as a full block starts to go out; a listed miss, outside CI
bench-close-rate:
	$(call bench_run,close_rate,sstb_tb,,+test=close_rate,capacity closes behind a full block with two record lanes)

# sign-off groups that CI runs on every landing, each into its own folder
SIGNOFF_CONFIG = signoff/sstb_$(REV).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-ci signoff-early signoff design-checks
SIGNOFF_JOBS ?= 12
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci/sstb_$(REV)

# both revisions from the frozen netlist: synthesis once, the two layouts side by side, then each revision's
# whole sign-off alone on the machine, A0 first since B0's freeze check starts from A0's final DEF, and the
# pin comparison of the final DEFs. Every step runs to the end, and the target fails if any failed.
# SIGNOFF_FLAGS takes --record or --release.
REVS = a0 b0
SIGNOFF_FLAGS ?=
.PHONY: signoff-rev layouts $(addprefix layout-,$(REVS))
signoff:
	$(MAKE) synth
	$(MAKE) -j2 layouts
	status=0; \
	for rev in $(REVS); do $(MAKE) signoff-rev REV=$$rev || status=1; done; \
	$(MAKE) check-pins REV=b0 STAGE=final || status=1; \
	$(MAKE) check-pins-lef REV=b0 || status=1; \
	exit $$status

layouts: $(addprefix layout-,$(REVS))
$(addprefix layout-,$(REVS)): layout-%:
	$(MAKE) views REV=$*

# the whole sign-off of one revision from its GDS and views, then the project's own checks of the final stage
signoff-rev: $(OUT)/final.gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sstb_$(REV); status=$$?; \
	$(MAKE) -k design-checks STAGE=final REV=$(REV) || status=1; \
	exit $$status

design-checks: check-scan-shift check-reset-x check-utilization check-slvt check-clock-tree

signoff-early: $(OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def --out $(BUILD)/signoff-early/sstb_$(REV)

# what CI runs: the model, the function checks of sign-off, the bench with one record lane, the flow at full size to the routed design with
# its gates and the design checks, equivalence of the routed netlist and early sign-off of the placement;
# then B0 from the same netlist through placement, with its floorplan check, pin comparison and early sign-off
.PHONY: ci ci-b0
ci: model-test signoff-ci bench-one-lane bench-rates groute check flow-gate flow-gate-case flow-gate-route equivalence signoff-early
	$(MAKE) ci-b0 REV=b0

ci-b0: check-floorplan signoff-early
	$(MAKE) check-pins STAGE=place

# layout picture for the README, drawn finely so that cells show and then scaled down
.PHONY: picture
PICTURE_STAGE ?= final
picture: $(OUT)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/$(PICTURE_STAGE).def PICTURE_FILE=$(OUT)/$(PICTURE_STAGE)_full.png \
	    openroad -no_init -exit flow/picture.tcl > $(OUT)/picture.log 2>&1
	convert $(OUT)/$(PICTURE_STAGE)_full.png -resize 900x runs/sstb_$(REV)_$(PICTURE_STAGE).png

# negative slack or route overflow fails beyond what its row in signoff/pending lists
.PHONY: flow-gate flow-gate-case flow-gate-route flow-gate-route-case
flow-gate: $(OUT)/groute_cuts.rpt
	python3 checks/flow_gate.py --revision $(REV) --stage place --slack $(OUT)/place_slack.rpt
	python3 checks/flow_gate.py --revision $(REV) --stage groute --slack $(OUT)/groute_slack.rpt --route-log $(OUT)/groute.log

# the routed design: slack, router markers at the pins of the DEF, constraints that match nothing, and the
# counts of the final stage with their names
flow-gate-route: $(OUT)/final.def
	python3 checks/flow_gate.py --revision $(REV) --stage route --slack $(OUT)/final_slack.rpt \
	    --checks $(OUT)/final_checks.rpt --names $(OUT)/final_names.rpt \
	    --router-markers $(OUT)/$(ROUTED_DB:.odb=_drc.rpt) --def $(OUT)/final.def --stage-log $(OUT)/final.log

# a case must fail exactly the checks that its expected file names, and pass each check of its listed file
# through its pending row
expect_listed = if [ -f $(2)/listed ]; then \
	    for check in $$(cat $(2)/listed); do \
	        grep -q "^ok   $$check: .*pending row" $(1) || { cat $(1); echo "$(2): $$check did not pass on its row"; exit 1; }; \
	    done; \
	fi

# trial routes with overflow or slack beyond their rows
FLOW_GATE_CASES = flow_gate_bad flow_gate_over
flow-gate-case: flow-gate-route-case
	@mkdir -p $(BUILD)/cases; for name in $(FLOW_GATE_CASES); do \
	    case=tests/cases/$$name; out=$(BUILD)/cases/$$name.out; \
	    if python3 checks/flow_gate.py --revision a0 --stage groute --slack $$case/slack.rpt --route-log $$case/groute.log \
	            --pending $$case/pending > $$out 2>&1; then \
	        cat $$out; echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failures,$$out,$$case); \
	    $(call expect_listed,$$out,$$case); \
	done

# routed designs with faults beyond their rows; each case holds only the reports that it needs
ROUTE_GATE_CASES = route_gate_bad route_gate_endpoints route_gate_markers route_gate_elsewhere route_gate_slack \
    route_gate_unreadable
ROUTE_GATE_INPUTS = final_checks.rpt:--checks final_names.rpt:--names route_drc.rpt:--router-markers \
    final.def:--def final.log:--stage-log
flow-gate-route-case:
	@mkdir -p $(BUILD)/cases; for name in $(ROUTE_GATE_CASES); do \
	    case=tests/cases/$$name; out=$(BUILD)/cases/$$name.out; options=""; \
	    for input in $(ROUTE_GATE_INPUTS); do \
	        if [ -f $$case/$${input%%:*} ]; then options="$$options $${input#*:} $$case/$${input%%:*}"; fi; \
	    done; \
	    if python3 checks/flow_gate.py --revision a0 --stage route --slack $$case/final_slack.rpt $$options \
	            --pending $$case/pending > $$out 2>&1; then \
	        cat $$out; echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failures,$$out,$$case); \
	    $(call expect_listed,$$out,$$case); \
	done

# design checks of what sign-off does not measure; each takes REV and a stage's DEF or netlist
STAGE ?= place
STAGE_DEF ?= $(OUT)/$(STAGE).def
STAGE_NETLIST ?= $(OUT)/$(STAGE).v
UTILIZATION_MAX ?= 0.65
SLVT_MAX ?= 0.28
CHECKS_DIR = $(BUILD)/checks/sstb_$(REV)

.PHONY: check-scan-shift check-reset-x check-utilization check-slvt check-clock-tree check-pins
.PHONY: check-cases check-scan-shift-cases check-reset-x-case check-utilization-case check-slvt-case
.PHONY: check-clock-tree-cases check-pins-cases check-pins-lef check-views check-views-cases
check-cases: check-scan-shift-cases check-reset-x-case check-utilization-case check-slvt-case \
    check-clock-tree-cases check-pins-cases check-views-cases

# a case must fail exactly the checks that its expected file names
expect_failures = grep '^FAIL' $(1) | cut -d: -f1 | sed 's/^FAIL //' | sort > $(1).failed; \
	if ! sort $(2)/expected | cmp -s - $(1).failed; then \
	    cat $(1); echo "$(2): failed other checks than expected"; exit 1; \
	fi; \
	grep '^FAIL' $(1); echo "$(2): refused as expected"

# the kit's cell models are RVT only, so LVT and SLVT copies are made outside the repository; the project's
# own clock gate models (sim/ICG*_ASAP7_75t_L.sv and _SL.sv) replace the kit's of the same flavour
KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CELL_MODELS = $(BUILD)/cell_models/cells_L.v $(BUILD)/cell_models/cells_SL.v
SIM_MODELS = $(sort $(wildcard sim/*.sv))
own_cells = $(patsubst sim/%_ASAP7_75t_$(1).sv,%,$(filter sim/%_ASAP7_75t_$(1).sv,$(SIM_MODELS)))

$(BUILD)/cell_models/cells_%.v: $(KIT_MODELS) $(SIM_MODELS)
	@mkdir -p $(@D)
	sed $(foreach cell,$(call own_cells,$*),-e '/^module $(cell)_ASAP7_75t_R /,/^endmodule/d') \
	    -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@.new
	mv $@.new $@

# scan shift through every chain of the stage's netlist, against the layout's chain report
# the clock tree stage orders the chains again, so the stages after it have their own chain report
SCAN_CHAINS = $(OUT)/$(if $(filter floorplan place,$(STAGE)),,cts_)scan_chains.rpt
scan_shift = python3 checks/scan_shift.py --netlist $(1) --chains $(SCAN_CHAINS) --folder $(2) \
    --simulate "$(call simulate_netlist,scan_shift_tb,tb/scan_shift_tb.sv $(1) $(CELL_MODELS) $(SIM_MODELS))"

check-scan-shift: $(STAGE_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(STAGE_NETLIST),$(CHECKS_DIR)/scan_shift)

# a flop whose scan enable is tied low, and two flops of different clocks that change places
check-scan-shift-cases: $(STAGE_NETLIST) $(CELL_MODELS)
	@for fault in enable_low swap; do \
	    folder=$(BUILD)/cases/scan_shift_$$fault; mkdir -p $$folder; \
	    PYTHONPATH=checks python3 tests/cases/scan_shift_bad/mutate.py --netlist $(STAGE_NETLIST) \
	        --chains $(SCAN_CHAINS) --fault $$fault --out $$folder/netlist.v || exit 1; \
	    if $(call scan_shift,$$folder/netlist.v,$$folder) > $$folder/check.out 2>&1; then \
	        cat $$folder/check.out; echo "scan shift, $$fault: passed, but must fail"; exit 1; \
	    fi; \
	    grep -q '^FAIL chain [0-9]* shift' $$folder/check.out || { cat $$folder/check.out; \
	        echo "scan shift, $$fault: failed before the shift"; exit 1; }; \
	    grep '^FAIL' $$folder/check.out; echo "scan shift, $$fault: refused as expected"; \
	done

# control outputs known in every cycle after reset, on the RTL and on the stage's netlist
reset_x = python3 checks/reset_x.py --folder $(1) --simulate "$(2)"

check-reset-x: $(STAGE_NETLIST) $(CELL_MODELS)
	$(call reset_x,$(CHECKS_DIR)/reset_x_rtl,$(call simulate,reset_x_tb,tb/reset_x_tb.sv $(RTL) $(SIM_MODELS)))
	$(call reset_x,$(CHECKS_DIR)/reset_x_netlist,$(call simulate_netlist,reset_x_tb,tb/reset_x_tb.sv \
	    $(STAGE_NETLIST) $(CELL_MODELS) $(SIM_MODELS)))

# the bench with hresp left unconnected
check-reset-x-case:
	@mkdir -p $(BUILD)/cases/reset_x_bad
	@sed -f tests/cases/reset_x_bad/bench.sed tb/reset_x_tb.sv > $(BUILD)/cases/reset_x_bad/reset_x_tb.sv
	@! cmp -s tb/reset_x_tb.sv $(BUILD)/cases/reset_x_bad/reset_x_tb.sv || { echo "the bench did not change"; exit 1; }
	@out=$(BUILD)/cases/reset_x_bad/check.out; \
	if $(call reset_x,$(BUILD)/cases/reset_x_bad,$(call simulate,reset_x_tb, \
	        $(BUILD)/cases/reset_x_bad/reset_x_tb.sv $(RTL) $(SIM_MODELS))) > $$out 2>&1; then \
	    cat $$out; echo "tests/cases/reset_x_bad: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,tests/cases/reset_x_bad)

check-utilization: $(STAGE_DEF)
	python3 checks/utilization.py --def $(STAGE_DEF) --limit $(UTILIZATION_MAX)

check-utilization-case:
	@out=$(BUILD)/cases/utilization_over.out; mkdir -p $(BUILD)/cases; \
	if python3 checks/utilization.py --def tests/cases/utilization_over/place.def --limit 0.65 > $$out 2>&1; then \
	    cat $$out; echo "tests/cases/utilization_over: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,tests/cases/utilization_over)

check-slvt: $(STAGE_DEF)
	python3 checks/slvt_share.py --def $(STAGE_DEF) --limit $(SLVT_MAX)

check-slvt-case:
	@out=$(BUILD)/cases/slvt_over.out; mkdir -p $(BUILD)/cases; \
	if python3 checks/slvt_share.py --def tests/cases/slvt_over/place.def --limit $(SLVT_MAX) > $$out 2>&1; then \
	    cat $$out; echo "tests/cases/slvt_over: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,tests/cases/slvt_over)

# insertion delay and skew of the clock tree stage's report, for every clock and corner
CLOCK_TREE = --clocks clk hclk --corners SS TT FF --insertion-max 300 --skew-max 30

check-clock-tree:
	python3 checks/clock_tree.py --report $(OUT)/$(if $(filter final,$(STAGE)),final,cts)_clock.rpt $(CLOCK_TREE)

check-clock-tree-cases:
	@mkdir -p $(BUILD)/cases
	@python3 checks/clock_tree.py --report tests/cases/clock_tree_within/cts_clock.rpt $(CLOCK_TREE) \
	    > $(BUILD)/cases/clock_tree_within.out || { cat $(BUILD)/cases/clock_tree_within.out; \
	    echo "tests/cases/clock_tree_within: failed, but must pass"; exit 1; }
	@for case in tests/cases/clock_tree_over tests/cases/clock_tree_missing tests/cases/clock_tree_inconsistent; do \
	    out=$(BUILD)/cases/$$(basename $$case).out; \
	    if python3 checks/clock_tree.py --report $$case/cts_clock.rpt $(CLOCK_TREE) > $$out 2>&1; then \
	        cat $$out; echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failures,$$out,$$case); \
	done

# pins of this revision against revision A0's at the same stage
PINS_REFERENCE ?= $(BUILD)/sstb_a0/$(STAGE).def

check-pins: $(PINS_REFERENCE) $(STAGE_DEF)
	python3 checks/pin_compare.py --reference $(PINS_REFERENCE) --revised $(STAGE_DEF)

# the abstract of this revision against A0's, by the same rules
PINS_LEF_REFERENCE ?= $(BUILD)/sstb_a0/views/sstb_a0.lef

check-pins-lef: $(PINS_LEF_REFERENCE) $(VIEWS_DIR)/sstb_$(REV).lef
	python3 checks/pin_compare.py --reference $(PINS_LEF_REFERENCE) --revised $(VIEWS_DIR)/sstb_$(REV).lef

# a south pin moved by one M5 track, two east pins that changed places, and an east pin moved to M6; each as a DEF
# and as the abstract that tests/cases/pins_lef.py writes of it
check-pins-cases:
	@mkdir -p $(BUILD)/cases
	@PYTHONPATH=checks python3 tests/cases/pins_lef.py tests/cases/pins_a0/place.def $(BUILD)/cases/pins_a0.lef
	@for case in tests/cases/pins_b0_moved tests/cases/pins_b0_swapped tests/cases/pins_b0_layer; do \
	    name=$$(basename $$case); \
	    PYTHONPATH=checks python3 tests/cases/pins_lef.py $$case/place.def $(BUILD)/cases/$$name.lef || exit 1; \
	    for form in def lef; do \
	        out=$(BUILD)/cases/$$name.$$form.out; \
	        if [ $$form = def ]; then reference=tests/cases/pins_a0/place.def; revised=$$case/place.def; \
	        else reference=$(BUILD)/cases/pins_a0.lef; revised=$(BUILD)/cases/$$name.lef; fi; \
	        if python3 checks/pin_compare.py --reference $$reference --revised $$revised > $$out 2>&1; then \
	            cat $$out; echo "$$case, $$form: passed, but must fail"; exit 1; \
	        fi; \
	        echo "$$case, $$form:"; \
	        $(call expect_failures,$$out,$$case); \
	    done; \
	done

# the hand-off views against the layout and the specification (checks/view_check.py)
check-views: handoff
	python3 checks/view_check.py --folder $(HANDOFF) --name sstb_$(REV) --def $(OUT)/final.def \
	    --corners $(VIEW_CORNERS) --layers $(ABSTRACT_LAYERS)

# an abstract as the layout tool writes it, its obstructions over the notch and on M8 and M9, and a model whose
# record input is timed by hclk
check-views-cases:
	@mkdir -p $(BUILD)/cases
	@out=$(BUILD)/cases/views_bad.out; case=tests/cases/views_bad; \
	if python3 checks/view_check.py --folder $$case --name sstb_case --def $$case/final.def --corners SS \
	        --interface $$case/interface.rst > $$out 2>&1; then \
	    cat $$out; echo "$$case: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,$$case)

# boundary timing through the timing models, and the integration trial of the views
include flow/boundary.mk
include flow/integration/integration.mk
