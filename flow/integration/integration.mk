# integration trial of the revision's views in a corner of the chip, with the abstract as written and with the
# obstructions that the chip needs (none above M7, the notch cut out, all clipped to the outline)
INTEGRATION_DIR = $(BUILD)/integration/sstb_$(REV)
# a finished build's views may be named by a path that no layout rule makes, so that the trial starts no stage
INTEGRATION_VIEWS = $(OUT)/views
INTEGRATION_NOTCH = 145.152 131.76
CHIP_EXCEPTIONS = constraints/chip_exceptions.sdc

# $(call integration_trial,ABSTRACT,OUTPUT[,EXCEPTIONS])
integration_trial = REVISION=sstb_$(REV) VIEWS_DIR=$(INTEGRATION_VIEWS) ABSTRACT=$(1) OUT_DIR=$(2) \
    EXCEPTIONS_SDC=$(or $(3),$(CHIP_EXCEPTIONS)) $(LAYOUT) flow/integration/corner.tcl > $(2).log 2>&1

.PHONY: integration-trial integration-trial-cases
integration-trial: $(INTEGRATION_VIEWS)/sstb_$(REV).lef $(INTEGRATION_DIR)/amended.lef $(CHIP_EXCEPTIONS)
	@status=0; \
	for variant in written amended; do \
	    abstract=$(INTEGRATION_VIEWS)/sstb_$(REV).lef; [ $$variant = written ] || abstract=$(INTEGRATION_DIR)/amended.lef; \
	    $(call integration_trial,$$abstract,$(INTEGRATION_DIR)/$$variant) || status=1; \
	    echo "== $$variant: $$abstract"; grep -E '^(ok|FAIL) |^integration trial' $(INTEGRATION_DIR)/$$variant.log \
	        || { tail -20 $(INTEGRATION_DIR)/$$variant.log; status=1; }; \
	done; \
	exit $$status

$(INTEGRATION_DIR)/amended.lef: $(INTEGRATION_VIEWS)/sstb_$(REV).lef flow/integration/amend_abstract.py
	@mkdir -p $(@D)
	python3 flow/integration/amend_abstract.py $< $@ --notch $(INTEGRATION_NOTCH)

# the amended abstract without its VDD pin must fail on that rail and nothing else
integration-trial-cases: $(INTEGRATION_DIR)/amended.lef
	@case=tests/cases/integration_no_supply; folder=$(BUILD)/cases/integration_no_supply; mkdir -p $$folder; \
	sed -f $$case/abstract.sed $(INTEGRATION_DIR)/amended.lef > $$folder/abstract.lef; \
	! cmp -s $(INTEGRATION_DIR)/amended.lef $$folder/abstract.lef || { echo "$$case: the abstract did not change"; exit 1; }; \
	if $(call integration_trial,$$folder/abstract.lef,$$folder/trial); then \
	    grep -E '^(ok|FAIL) ' $$folder/trial.log; echo "$$case: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$folder/trial.log,$$case)

# the chip's exceptions with no input delay of the control port outside the block must fail on hresetn and on the
# bounds alone
integration-trial-cases: integration-exceptions-case
.PHONY: integration-exceptions-case
integration-exceptions-case: $(INTEGRATION_DIR)/amended.lef $(CHIP_EXCEPTIONS)
	@folder=$(BUILD)/cases/integration_exceptions; mkdir -p $$folder; \
	sed 's/^set sstb_control_input_delay .*/set sstb_control_input_delay 0/' $(CHIP_EXCEPTIONS) > $$folder/exceptions.sdc; \
	! cmp -s $(CHIP_EXCEPTIONS) $$folder/exceptions.sdc || { echo "$$folder: the exceptions did not change"; exit 1; }; \
	if $(call integration_trial,$(INTEGRATION_DIR)/amended.lef,$$folder/trial,$$folder/exceptions.sdc); then \
	    grep -E '^(ok|FAIL) ' $$folder/trial.log; echo "$$folder: passed, but must fail"; exit 1; \
	fi; \
	grep '^FAIL' $$folder/trial.log | cut -d: -f1 | sed 's/^FAIL //' | sort > $$folder/failed; \
	if [ "$$(echo $$(cat $$folder/failed))" != "exceptions-bounds exceptions-hresetn" ]; then \
	    grep -E '^(ok|FAIL) ' $$folder/trial.log; echo "$$folder: failed other checks than exceptions-bounds and exceptions-hresetn"; exit 1; \
	fi; \
	grep '^FAIL' $$folder/trial.log; echo "$$folder: refused as expected"
