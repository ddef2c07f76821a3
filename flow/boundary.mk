# boundary paths through the timing model against flat timing of the routed netlist, at each corner of the
# views, each session alone; the views are those of make views unless BOUNDARY_VIEWS names others, and
# BOUNDARY_NAME keeps the results of such a run apart
BOUNDARY_CORNERS ?= SS TT FF
BOUNDARY_VIEWS ?= $(OUT)/views
BOUNDARY_NAME ?= boundary
# results can go to another build folder than the layouts they time, so a read-only build can be timed
BOUNDARY_BUILD ?= $(BUILD)
BOUNDARY_DIR = $(BOUNDARY_BUILD)/sstb_$(REV)/$(BOUNDARY_NAME)

.PHONY: boundary-timing boundary-paths boundary-timing-case boundary-timing-negative-case
# the views take the derates of their session from this script
$(foreach corner,$(VIEW_CORNERS),$(OUT)/views/sstb_$(REV)_$(corner).lib): flow/model_derates.py

boundary-timing:
	status=0; for rev in $(REVS); do $(MAKE) boundary-paths REV=$$rev || status=1; done; exit $$status
	python3 checks/boundary_timing.py $(foreach rev,$(REVS),--run $(rev)=$(BOUNDARY_BUILD)/sstb_$(rev)/$(BOUNDARY_NAME)) \
	    --corners $(BOUNDARY_CORNERS) --table $(BOUNDARY_BUILD)/$(BOUNDARY_NAME)_timing.rst

# no prerequisites on the layout files, so that a missing one stops the sessions rather than starting a layout
boundary-paths:
	@mkdir -p $(BOUNDARY_DIR)
	@for corner in $(BOUNDARY_CORNERS); do \
	    VIEW_CORNER=$$corner BOUNDARY_DIR=$(BOUNDARY_DIR) $(LAYOUT_ENV) $(LAYOUT) flow/boundary_flat.tcl \
	        > $(BOUNDARY_DIR)/flat_$$corner.log 2>&1 || { tail -20 $(BOUNDARY_DIR)/flat_$$corner.log; exit 1; }; \
	    python3 flow/boundary_top.py --netlist $(OUT)/final.v --sdc $(BOUNDARY_DIR)/flat_$$corner.sdc \
	        --references $(BOUNDARY_DIR)/references_$$corner.txt --model-cell sstb_$(REV)_$$corner/sstb \
	        --verilog $(BOUNDARY_DIR)/top.v --top-sdc $(BOUNDARY_DIR)/top_$$corner.sdc || exit 1; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(BOUNDARY_VIEWS) BOUNDARY_DIR=$(BOUNDARY_DIR) $(LAYOUT_ENV) $(LAYOUT) \
	        flow/boundary_model.tcl > $(BOUNDARY_DIR)/model_$$corner.log 2>&1 || \
	        { tail -20 $(BOUNDARY_DIR)/model_$$corner.log; exit 1; }; \
	done

# A0 at the fast corner on the views of build rel-1 (commit 9268f52)
check-cases: boundary-timing-case boundary-timing-negative-case
boundary-timing-case:
	@out=$(BUILD)/cases/boundary_timing_over.out; mkdir -p $(BUILD)/cases; \
	if python3 checks/boundary_timing.py --run a0=tests/cases/boundary_timing_over --corners FF > $$out 2>&1; then \
	    cat $$out; echo "tests/cases/boundary_timing_over: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,tests/cases/boundary_timing_over)

# B0 at the slow corner on the views of release 1.0 (commit 11f7953), where the stream outputs miss setup
boundary-timing-negative-case:
	@out=$(BUILD)/cases/boundary_timing_negative.out; mkdir -p $(BUILD)/cases; \
	if python3 checks/boundary_timing.py --run b0=tests/cases/boundary_timing_negative --corners SS > $$out 2>&1; then \
	    cat $$out; echo "tests/cases/boundary_timing_negative: passed, but must fail"; exit 1; \
	fi; \
	$(call expect_failures,$$out,tests/cases/boundary_timing_negative)
