REV ?= a0
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/sstb_a0
OUT ?= $(BUILD)/sstb_$(REV)
RTL ?= $(sort $(wildcard rtl/*.sv))

SDC_FILES := constraints/flow.sdc constraints/interfaces.sdc
REV_FILES := flow/sstb_a0.tcl $(if $(filter-out a0,$(REV)),flow/sstb_$(REV).tcl)

include tools/tools.mk
include tools/equivalence.mk

export FLOW_HOME ?= /opt/orfs/flow
LAYOUT_ENV = REV_FILE=flow/sstb_$(REV).tcl OUT_DIR=$(OUT) SDC_FILE=constraints/flow.sdc NETLIST=$(SYNTH_DIR)/synth.v

.PHONY: all synth floorplan place groute check check-floorplan check-floorplan-cases clean FORCE
all: groute check-floorplan

synth: $(SYNTH_DIR)/synth.v
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/place.odb
groute: $(OUT)/groute_cuts.rpt

# a checkout gives every source a new date, so each stage depends on a digest of its inputs' contents,
# which is rewritten only when it changes
define digest
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	$(call digest,$(OUT)/floorplan.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/cell_mix.tcl flow/vt_budget.tcl)

$(OUT)/place.odb: $(OUT)/place.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(OUT)/place.log 2>&1 || { tail -20 $(OUT)/place.log; exit 1; }

$(OUT)/groute.digest: $(OUT)/place.odb FORCE
	$(call digest,$(OUT)/place.odb $(SDC_FILES) $(REV_FILES) flow/setup.tcl flow/groute.tcl)

$(OUT)/groute_cuts.rpt: $(OUT)/groute.digest
	$(LAYOUT_ENV) $(LAYOUT) flow/groute.tcl > $(OUT)/groute.log 2>&1 || { tail -20 $(OUT)/groute.log; exit 1; }

# floorplan and scan targets on the placed design
check: check-floorplan check-floorplan-cases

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

# sign-off groups that CI runs on every landing, each into its own folder
SIGNOFF_CONFIG = signoff/sstb_$(REV).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench

.PHONY: signoff-ci signoff-early signoff
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci/sstb_$(REV)

signoff-early: $(OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def --out $(BUILD)/signoff-early/sstb_$(REV)

# what CI runs: model, sign-off function checks, the flow as far as it goes, equivalence and early sign-off
.PHONY: ci
ci: model-test signoff-ci groute check flow-gate flow-gate-case equivalence signoff-early

# layout picture for the README, drawn finely so that cells show and then scaled down
.PHONY: picture
picture: $(OUT)/place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(OUT)/place.def PICTURE_FILE=$(OUT)/place_full.png \
	    openroad -no_init -exit flow/picture.tcl > $(OUT)/picture.log 2>&1
	convert $(OUT)/place_full.png -resize 900x runs/sstb_$(REV)_place.png

# negative slack or route overflow fails unless signoff/pending lists it
.PHONY: flow-gate flow-gate-case
flow-gate: $(OUT)/groute_cuts.rpt
	python3 checks/flow_gate.py --revision $(REV) --stage place --slack $(OUT)/place_slack.rpt
	python3 checks/flow_gate.py --revision $(REV) --stage groute --slack $(OUT)/groute_slack.rpt --route-log $(OUT)/groute.log

flow-gate-case:
	@if python3 checks/flow_gate.py --revision a0 --stage groute --slack tests/cases/flow_gate_bad/slack.rpt \
	    --route-log tests/cases/flow_gate_bad/groute.log --pending tests/cases/flow_gate_bad/pending; then \
	    echo "tests/cases/flow_gate_bad: passed, but must fail"; exit 1; fi
