export FLOW_BUILD := build/flow
DESIGN_JSON ?= design.json
THREADS     ?= 6
PLACED_ODB  := $(FLOW_BUILD)/place.odb

include flow/config.mk

export REPORTS := $(FLOW_BUILD)/reports
export LOGS    := $(FLOW_BUILD)/logs
export THREADS
export FUNC_SDC  := constraints/vsb_func.sdc
export SHIFT_SDC := constraints/vsb_shift.sdc

export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS    = yosys -c

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when their
# content or the stage's settings change. Make then skips a stage whose inputs
# were only touched or rebuilt to the same bytes.
define stamp
$(FLOW_BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; cat $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs one stage with its log and wall time.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(REPORTS)/$(1).seconds
endef

FLOW_COMMON := flow/config.mk flow/load.tcl

# SYNTHESIS
$(eval $(call stamp,synth,flow/config.mk flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(NUM_BANKS)))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.md5
	$(call run_stage,synth,NETLIST=$@ $(YOSYS) flow/synth.tcl)

# Cell counts at eight and ten pool banks
$(FLOW_BUILD)/banks/synth_%.v: $(FLOW_BUILD)/stamps/synth.md5
	@mkdir -p $(@D)
	$(call run_stage,synth_$*,NUM_BANKS=$* NETLIST=$@ $(YOSYS) flow/synth.tcl)

$(REPORTS)/bank_counts.txt: $(FLOW_BUILD)/banks/synth_8.v $(FLOW_BUILD)/banks/synth_10.v
	@for n in 8 10; do echo "NUM_BANKS $$n: $$(tr '\n' ' ' < $(REPORTS)/synth_$$n.cells.txt)"; done > $@
	@cat $@

# FLOORPLAN, SCAN SWAP, PINS, POWER GRID
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_BUILD)/synth.v))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.md5
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(eval $(call stamp,scan_swap,$(FLOW_COMMON) flow/scan_swap.tcl $(FLOW_BUILD)/floorplan.odb))
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/stamps/scan_swap.md5
	$(call run_stage,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(eval $(call stamp,pins,$(FLOW_COMMON) flow/pins.tcl $(FLOW_BUILD)/scan_swap.odb))
$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/stamps/pins.md5
	$(call run_stage,pins,$(OPENROAD) flow/pins.tcl)

$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_BUILD)/pins.odb))
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/stamps/pdn.md5
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT AND SCAN STITCHING
$(eval $(call stamp,global_place,$(FLOW_COMMON) flow/global_place.tcl $(FUNC_SDC) $(FLOW_BUILD)/pdn.odb))
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/stamps/global_place.md5
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(eval $(call stamp,scan_stitch,$(FLOW_COMMON) flow/scan_stitch.tcl $(FLOW_BUILD)/global_place.odb))
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/stamps/scan_stitch.md5
	$(call run_stage,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/scan_stitch.odb))
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stamps/place.md5
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# CHECKS AND PICTURE
CHECK = CHECK_START=$(FLOW_BUILD)/scan_swap.odb CHECK_TOML=signoff/vsb.toml $(OPENROAD) scripts/check_layout.tcl

$(REPORTS)/layout_check.txt: scripts/check_layout.tcl signoff/vsb.toml signoff/pending $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan_swap.odb
	$(call run_stage,layout_check,CHECK_ODB=$(FLOW_BUILD)/place.odb CHECK_PENDING=signoff/pending $(CHECK))
	@grep -E "^(PASS|FAIL|MISS)" $(LOGS)/layout_check.log | tee $@

$(REPORTS)/place.png: flow/image.tcl flow/image.py $(FLOW_BUILD)/place.odb
	$(call run_stage,image_def,IMAGE_ODB=$(FLOW_BUILD)/place.odb IMAGE_DEF=$(FLOW_BUILD)/place.def $(OPENROAD) flow/image.tcl)
	$(call run_stage,image,IMAGE_DEF=$(FLOW_BUILD)/place.def IMAGE_PNG=$@ klayout -zz -r flow/image.py)

.PHONY: flow-synth flow-banks flow-place flow-check flow-check-fail flow-stage-fail flow-early flow-image flow-ci flow-clean
.PHONY: place place-ci check-floorplan check-floorplan-bad FORCE
FORCE:

flow-synth: $(FLOW_BUILD)/synth.v
flow-banks: $(REPORTS)/bank_counts.txt
flow-place: $(FLOW_BUILD)/place.odb
flow-check: $(REPORTS)/layout_check.txt
flow-image: $(REPORTS)/place.png

# The layout check must reject a database with a turned macro, a pin on the
# wrong edge and a cut scan chain.
flow-check-fail: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/scan_swap.odb
	$(call run_stage,bad_layout,$(OPENROAD) tests/cases/bad_layout.tcl)
	@if CHECK_ODB=$(FLOW_BUILD)/bad_layout.odb CHECK_PENDING=signoff/pending $(CHECK) > $(LOGS)/check_fail.log 2>&1; then \
	  echo "flow: the layout check passed a bad layout"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_fail.log
	@echo "flow: the layout check rejected the bad layout"

# The placed layout must then fail on utilization with its pending row
# flipped: taken out while the figure misses, or put in while it meets the bar.
	@row=check_layout.utilization; \
	if grep -q "^$$row[[:space:]]" signoff/pending; then \
	  grep -v "^$$row[[:space:]]" signoff/pending || true; \
	else \
	  cat signoff/pending; echo "$$row   row with nothing to hold"; \
	fi > $(FLOW_BUILD)/pending_flipped
	@if CHECK_ODB=$(FLOW_BUILD)/place.odb CHECK_PENDING=$(FLOW_BUILD)/pending_flipped $(CHECK) > $(LOGS)/check_pending_fail.log 2>&1; then \
	  echo "flow: the layout check passed with the utilization row flipped"; exit 1; fi
	@grep "^FAIL utilization" $(LOGS)/check_pending_fail.log || { \
	  echo "flow: the layout check failed, but not on utilization"; exit 1; }
	@echo "flow: the layout check rejected the flipped pending row"

# The placement stage's checks must stop on a constraint that matches nothing,
# an unconstrained endpoint, an illegal macro and a supply pin off its net.
BAD_CASES := unmatched:FLW-0002 unconstrained:FLW-0067 macro:FLW-0064 supply:FLW-0066

flow-stage-fail: $(FLOW_BUILD)/place.odb
	@mkdir -p $(LOGS)
	@sed 's/usb_tx_ready usb_ack_\*/usb_tx_ready usb_acknowledge_*/' $(FUNC_SDC) > $(FLOW_BUILD)/unmatched.sdc
	@grep -v 'set_output_delay {\*}$$outside -m.. .* $$usb_outputs' $(FUNC_SDC) > $(FLOW_BUILD)/unconstrained.sdc
	@for entry in $(BAD_CASES); do \
	  case=$${entry%%:*}; code=$${entry#*:}; sdc=$(FUNC_SDC); \
	  if [ -f $(FLOW_BUILD)/$$case.sdc ]; then sdc=$(FLOW_BUILD)/$$case.sdc; fi; \
	  if BAD_CASE=$$case BAD_SDC=$$sdc $(OPENROAD) tests/cases/bad_stage.tcl > $(LOGS)/bad_$$case.log 2>&1; then \
	    echo "flow: the stage checks passed the $$case case"; exit 1; fi; \
	  grep -m1 "$$code" $(LOGS)/bad_$$case.log || { echo "flow: the $$case case failed without $$code"; exit 1; }; \
	done
	@echo "flow: the stage checks stopped every bad case"

flow-early: $(FLOW_BUILD)/place.odb
	signoff run signoff/vsb.toml --early $(FLOW_BUILD)/place.odb --out $(FLOW_BUILD)/early

flow-ci: flow-place flow-check flow-check-fail flow-stage-fail flow-early

# Names that the top Makefile and CI use
place: flow-place
place-ci: flow-place flow-stage-fail
check-floorplan: flow-check
check-floorplan-bad: flow-check-fail

flow-clean:
	rm -rf $(FLOW_BUILD)

# UNIT SIZE
# Cells and flops per unit from a synthesis that keeps the hierarchy, for the
# plan's section "Size".
.PHONY: unit-size
unit-size:
	$(YOSYS) scripts/unit_size.tcl
