# integration trial of the revision's views in a corner of the chip, with the abstract as written and with the
# obstructions that the chip needs (none above M7, the notch cut out, all clipped to the outline)
INTEGRATION_DIR = $(BUILD)/integration/sstb_$(REV)
INTEGRATION_NOTCH = 145.152 131.76

integration_trial = REVISION=sstb_$(REV) VIEWS_DIR=$(OUT)/views ABSTRACT=$(1) OUT_DIR=$(2) \
    $(LAYOUT) flow/integration/corner.tcl > $(2).log 2>&1

.PHONY: integration-trial integration-trial-cases
integration-trial: $(OUT)/views/sstb_$(REV).lef $(INTEGRATION_DIR)/amended.lef
	@status=0; \
	for variant in written amended; do \
	    abstract=$(OUT)/views/sstb_$(REV).lef; [ $$variant = written ] || abstract=$(INTEGRATION_DIR)/amended.lef; \
	    $(call integration_trial,$$abstract,$(INTEGRATION_DIR)/$$variant) || status=1; \
	    echo "== $$variant: $$abstract"; grep -E '^(ok|FAIL) |^integration trial' $(INTEGRATION_DIR)/$$variant.log \
	        || { tail -20 $(INTEGRATION_DIR)/$$variant.log; status=1; }; \
	done; \
	exit $$status

$(INTEGRATION_DIR)/amended.lef: $(OUT)/views/sstb_$(REV).lef flow/integration/amend_abstract.py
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
