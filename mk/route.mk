ROUTE_THREADS ?= 8
ROUTE_OPENROAD = THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# CLOCK TREE
export CLOCK_LAYERS     := M5-M7
export CLOCK_BUFFER     := BUFx12f_ASAP7_75t_$(VT_FIRST)
export CLOCK_BUFFERS    := BUFx4_ASAP7_75t_$(VT_FIRST) BUFx8_ASAP7_75t_$(VT_FIRST) BUFx12f_ASAP7_75t_$(VT_FIRST)
export PAD_BUFFER       := BUFx4_ASAP7_75t_$(VT_FIRST)
export DIVIDER_FLOP     := SDFHx4_ASAP7_75t_$(VT_FIRST)
export DIVIDER_INVERTER := INVx4_ASAP7_75t_$(VT_FIRST)
export MACRO_LEAD       := 15
export CSI_CANDIDATES   := 4
export CLUSTER_SIZE     := 20
export CLUSTER_DIAMETER := 40
# The trees are padded on placement estimates of the late (derated) arrival.
# Against the routed and extracted layout these read about 10% above the
# mid-way mean of early and late arrival that sign-off reports, which lands
# near 370 ps on the core tree and 395 ps to 410 ps on the divided trees.
# Both lie inside their windows, with the core high and the divided clocks
# low, so that registers at the crossings stay within 80 ps of each other.
export CORE_INSERTION   := 395
export DIVIDED_INSERTION := 452
export HOLD_MARGIN      := 5

# ROUTING
export LAYER_ADJUSTMENT := 0.25
export SLEW_MARGIN      := 20
export CAP_MARGIN       := 10
export ECO_SLEW_MARGIN  := 10
# R8 closed at +8.2 ps of setup from a margin of 0. The setup round now
# leaves 10 ps. Hold inside a block reads 4 to 6 ps worse once it is timed
# flat at the level above, so the block keeps at least 6 ps of hold at every
# corner and mode. With a 5 ps margin R12 signed off at +4.4 ps (shift, FF)
# and +5.0 ps (func, FF), so the hold rounds now leave 8 ps. In R9 a 10 ps
# margin took 709 hold buffers in the functional round and 1,033 in scan
# shift, and the shift round's router then found a scan enable pin without an
# access point; new cells now keep a free site on either side, and a pin left
# without access has its net routed again.
export ECO_SETUP_MARGIN := 10
export ECO_HOLD_MARGIN  := 8
# Each tree is brought this far inside the low end of its insertion window.
export TREE_MARGIN      := 12
# Leaf swaps at the clk_core/clk_half crossing keep each domain's skew and
# insertion this far inside their limits.
export CROSSING_SKEW_MARGIN := 10
export CROSSING_SWAPS   := 60
export ROUTE_ITERATIONS := 64

# FINISH
export FILL_CELLS  := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
export TT_LIBS     := $(call corner_lib,TT)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS    := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# A stamp holds its stage's settings, so that an edit elsewhere in this file
# does not start the back end again from the tree.
ROUTE_COMMON := $(FLOW_COMMON) flow/summary.tcl
CTS_SETTINGS := $(CLOCK_LAYERS) $(CLOCK_BUFFER) $(CLOCK_BUFFERS) $(PAD_BUFFER) $(DIVIDER_FLOP) $(DIVIDER_INVERTER) \
  $(MACRO_LEAD) $(CSI_CANDIDATES) $(CLUSTER_SIZE) $(CLUSTER_DIAMETER) $(CORE_INSERTION) $(DIVIDED_INSERTION)
ROUTE_SETTINGS := $(CLOCK_LAYERS) $(LAYER_ADJUSTMENT) $(ROUTE_ITERATIONS) $(SLEW_MARGIN) $(CAP_MARGIN)

# CLOCK TREE
$(eval $(call stamp,cts,$(ROUTE_COMMON) flow/cts.tcl $(FUNC_SDC) $(FLOW_BUILD)/place.odb,$(CTS_SETTINGS)))
$(FLOW_BUILD)/cts_tree.odb: $(FLOW_BUILD)/stamps/cts.md5
	$(call run_stage,cts,$(ROUTE_OPENROAD) flow/cts.tcl)

# Repair runs one corner and mode a session: setup at SS, then hold at FF in
# the functional and in the scan shift mode.
REPAIR = $(ROUTE_OPENROAD) flow/cts_repair.tcl
$(eval $(call stamp,cts_repair,$(ROUTE_COMMON) flow/cts_repair.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/cts_tree.odb,$(CLOCK_LAYERS) $(HOLD_MARGIN)))
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stamps/cts_repair.md5
	$(call run_stage,cts_func_ss,REPAIR_CORNER=ss REPAIR_MODE=func REPAIR_IN=$(FLOW_BUILD)/cts_tree.odb REPAIR_OUT=$(FLOW_BUILD)/cts_setup.odb $(REPAIR))
	$(call run_stage,cts_func_ff,REPAIR_CORNER=ff REPAIR_MODE=func REPAIR_IN=$(FLOW_BUILD)/cts_setup.odb REPAIR_OUT=$(FLOW_BUILD)/cts_hold.odb $(REPAIR))
	$(call run_stage,cts_shift_ff,REPAIR_CORNER=ff REPAIR_MODE=shift REPAIR_IN=$(FLOW_BUILD)/cts_hold.odb REPAIR_OUT=$@ $(REPAIR))

# GLOBAL AND DETAILED ROUTING
$(eval $(call stamp,grt,$(ROUTE_COMMON) flow/global_route.tcl $(FUNC_SDC) $(FLOW_BUILD)/cts.odb,$(ROUTE_SETTINGS)))
$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/stamps/grt.md5
	$(call run_stage,grt,$(ROUTE_OPENROAD) flow/global_route.tcl)

$(eval $(call stamp,route,$(ROUTE_COMMON) flow/detail_route.tcl $(FLOW_BUILD)/grt.odb,$(ROUTE_SETTINGS)))
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/stamps/route.md5
	$(call run_stage,route,$(ROUTE_OPENROAD) flow/detail_route.tcl)

# FILL, FINAL DATABASE AND GDS
$(eval $(call stamp,finish,$(ROUTE_COMMON) flow/finish.tcl $(FUNC_SDC) $(FLOW_BUILD)/route.odb,$(FILL_CELLS)))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/finish.md5
	$(call run_stage,finish,$(ROUTE_OPENROAD) flow/finish.tcl)

$(FLOW_BUILD)/final.gds: flow/gds.py $(FLOW_BUILD)/final.odb
	$(call run_stage,gds,GDS_DEF=$(FLOW_BUILD)/final.def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py)

$(REPORTS)/final.png: flow/image.tcl flow/image.py $(FLOW_BUILD)/final.odb
	$(call run_stage,final_image_def,IMAGE_ODB=$(FLOW_BUILD)/final.odb IMAGE_DEF=$(FLOW_BUILD)/final_image.def $(OPENROAD) flow/image.tcl)
	$(call run_stage,final_image,IMAGE_DEF=$(FLOW_BUILD)/final_image.def IMAGE_PNG=$@ klayout -zz -r flow/image.py)

# ECO
# Rounds on the final database: the tree step (Vt swaps, no wiring changes),
# then setup by sizing on sign-off's own slow-corner extraction, then slew,
# capacitance and slow-corner hold, then hold at the fast corner in each mode,
# then hold at the slow corner, in the functional mode once more and then in
# scan shift, and last hold at the fast corner in scan shift once more. A
# port's budget counts from a clk_core register, so at SS, where clk_half's
# flops are clocked furthest behind it, a scan input binds hold (R11: -8.7 ps
# on scan_in[0], left after the earlier SS round). In scan shift at SS the
# ring's snapshot registers bound hold (R12: +5.9 ps), which no fast-corner
# round judges. The first shift round at FF read 8.0 ps on its estimates and
# 5.8 ps once its 1,325 nets were routed (R13), so the last round repairs
# scan shift at FF on finished wiring. Each round routes what it touched, and
# the fixed database is left beside the final one. The hand-off views and
# sign-off are taken from it, after the last setup round below.
FINAL_SIGNOFF := $(BUILD)/signoff/final
ECO = $(ROUTE_OPENROAD) flow/eco.tcl
export ECO_ROUTE_SESSIONS := 3
$(eval $(call stamp,eco,$(ROUTE_COMMON) flow/eco_tree.tcl flow/eco.tcl flow/eco_route.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/final.odb,$(ROUTE_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(TREE_MARGIN) $(CROSSING_SKEW_MARGIN) $(CROSSING_SWAPS) $(ECO_ROUTE_SESSIONS)))
$(FLOW_BUILD)/eco_rounds.odb: $(FLOW_BUILD)/stamps/eco.md5
	$(call run_stage,final_parasitics,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D layout=final --only parasitics --out $(FINAL_SIGNOFF))
	$(call run_stage,eco_tree,ECO_SPEF=$(FINAL_SIGNOFF)/parasitics/SS.spef ECO_IN=$(FLOW_BUILD)/final.odb ECO_OUT=$(FLOW_BUILD)/eco_tree.odb $(ROUTE_OPENROAD) flow/eco_tree.tcl)
	$(call run_stage,eco_func_ss_setup,ECO_ROUND=func_ss_setup ECO_CORNER=ss ECO_MODE=func ECO_REPAIR=setup ECO_SPEF=$(FINAL_SIGNOFF)/parasitics/SS.spef ECO_IN=$(FLOW_BUILD)/eco_tree.odb ECO_OUT=$(FLOW_BUILD)/eco_setup.odb $(ECO))
	$(call run_stage,eco_func_ss,ECO_ROUND=func_ss ECO_CORNER=ss ECO_MODE=func ECO_REPAIR=slew ECO_SPEF=$(FLOW_BUILD)/eco_setup.spef ECO_IN=$(FLOW_BUILD)/eco_setup.odb ECO_OUT=$(FLOW_BUILD)/eco_slew.odb $(ECO))
	$(call run_stage,eco_func_ff,ECO_ROUND=func_ff ECO_CORNER=ff ECO_MODE=func ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_slew.spef ECO_IN=$(FLOW_BUILD)/eco_slew.odb ECO_OUT=$(FLOW_BUILD)/eco_hold.odb $(ECO))
	$(call run_stage,eco_shift_ff,ECO_ROUND=shift_ff ECO_CORNER=ff ECO_MODE=shift ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_hold.spef ECO_IN=$(FLOW_BUILD)/eco_hold.odb ECO_OUT=$(FLOW_BUILD)/eco_shift.odb $(ECO))
	$(call run_stage,eco_func_ss_hold,ECO_ROUND=func_ss_hold ECO_CORNER=ss ECO_MODE=func ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_shift.spef ECO_IN=$(FLOW_BUILD)/eco_shift.odb ECO_OUT=$(FLOW_BUILD)/eco_ss_hold.odb $(ECO))
	$(call run_stage,eco_shift_ss_hold,ECO_ROUND=shift_ss_hold ECO_CORNER=ss ECO_MODE=shift ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_ss_hold.spef ECO_IN=$(FLOW_BUILD)/eco_ss_hold.odb ECO_OUT=$(FLOW_BUILD)/eco_shift_ss.odb $(ECO))
	$(call run_stage,eco_shift_ff_last,ECO_ROUND=shift_ff_last ECO_CORNER=ff ECO_MODE=shift ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_shift_ss.spef ECO_IN=$(FLOW_BUILD)/eco_shift_ss.odb ECO_OUT=$@ $(ECO))

# The last stage starts from the rounds' database, so that a change to it
# does not route the block again. The tree step runs once more, without leaf
# swaps, which would move single registers that the functional hold rounds
# have already judged, and slows the whole core tree where the
# clk_core/clk_half crossing is still above its limit (flow/eco_skew.tcl).
# In R16 no functional path from a divided clock to a core register had less
# than 30 ps of hold at FF, but in scan shift 730 such paths had less than
# 25 ps, so a hold round in scan shift at FF follows. The hold rounds at
# FF cannot see setup at SS, so a last round repairs setup there by sizing,
# and keeps every hold buffer (flow/eco_last.tcl).
$(eval $(call stamp,eco_last,$(ROUTE_COMMON) flow/eco_tree.tcl flow/eco_skew.tcl flow/eco_last.tcl flow/eco.tcl flow/eco_route.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/eco_rounds.odb,$(ROUTE_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(TREE_MARGIN) $(CROSSING_SKEW_MARGIN) $(CROSSING_SWAPS) $(ECO_ROUTE_SESSIONS)))
$(FLOW_BUILD)/eco_sized.odb: $(FLOW_BUILD)/stamps/eco_last.md5
	$(call run_stage,eco_skew,CROSSING_SWAPS=0 ECO_SPEF=$(FLOW_BUILD)/eco_rounds.spef ECO_IN=$(FLOW_BUILD)/eco_rounds.odb ECO_OUT=$(FLOW_BUILD)/eco_skew.odb $(ROUTE_OPENROAD) flow/eco_skew.tcl)
	$(call run_stage,eco_shift_ff_skew,ECO_ROUND=shift_ff_skew ECO_CORNER=ff ECO_MODE=shift ECO_REPAIR=hold ECO_SPEF=$(FLOW_BUILD)/eco_rounds.spef ECO_IN=$(FLOW_BUILD)/eco_skew.odb ECO_OUT=$(FLOW_BUILD)/eco_skew_hold.odb $(ECO))
	$(call run_stage,eco_func_ss_setup_last,ECO_ROUND=func_ss_setup_last ECO_CORNER=ss ECO_MODE=func ECO_REPAIR=setup ECO_SPEF=$(FLOW_BUILD)/eco_skew_hold.spef ECO_IN=$(FLOW_BUILD)/eco_skew_hold.odb ECO_OUT=$@ $(ROUTE_OPENROAD) flow/eco_last.tcl)

# ROUTING REPAIR
# The router's own check passed every ECO route of R17, and sign-off's routing
# check still found an M3 corner-spacing marker between two nets that the last
# round had drawn; routing one of them again drew the same shape. Sign-off's
# routing check therefore judges the sized database first, and each marker it
# lists is routed again around an obstruction over its spot
# (flow/eco_drc.tcl, flow/eco_route.tcl, flow/eco_drc_finish.tcl). The check
# fails on a marker, so its exit status is not the stage's: the stage needs
# the check's pass or fail in its report, with every failed item a rule
# marker in its list (scripts/routing_markers.py). With no marker the router
# runs on an unchanged database.
SIZED_SIGNOFF := $(BUILD)/signoff/eco_sized
ECO_DRC_WORK := $(FLOW_BUILD)/eco_drc
$(eval $(call stamp,eco_drc,$(ROUTE_COMMON) flow/eco_drc.tcl flow/eco_route.tcl flow/eco_drc_finish.tcl $(FUNC_SDC) $(FLOW_BUILD)/eco_sized.odb,$(ROUTE_SETTINGS)))
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/stamps/eco_drc.md5
	$(call run_stage,sized_routing,{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D layout=eco_sized --only routing \
	  --out $(SIZED_SIGNOFF) || true; python3 scripts/routing_markers.py --run $(SIZED_SIGNOFF) --out $(ECO_DRC_WORK)/markers.txt; })
	$(call run_stage,eco_drc_prepare,ECO_MARKERS=$(ECO_DRC_WORK)/markers.txt ECO_IN=$(FLOW_BUILD)/eco_sized.odb \
	  ECO_DRC_BOXES=$(ECO_DRC_WORK)/boxes.txt ECO_ROUTE_IN=$(ECO_DRC_WORK)/grt.odb $(ROUTE_OPENROAD) flow/eco_drc.tcl)
	$(call run_stage,eco_drc_route,ECO_ROUND=drc ECO_ROUTE_SESSION=1 ECO_ROUTE_IN=$(ECO_DRC_WORK)/grt.odb ECO_OUT=$(ECO_DRC_WORK)/routed.odb \
	  ECO_CORNER=ss ECO_MODE=func ECO_BOTH_CHECKS=1 $(ROUTE_OPENROAD) flow/eco_route.tcl)
	$(call run_stage,eco_drc_finish,ECO_DRC_IN=$(ECO_DRC_WORK)/routed.odb ECO_DRC_BOXES=$(ECO_DRC_WORK)/boxes.txt ECO_OUT=$@ \
	  $(ROUTE_OPENROAD) flow/eco_drc_finish.tcl)
	cp $(ECO_DRC_WORK)/routed.spef $(FLOW_BUILD)/eco.spef

# The repair's check on the sized database, before any repair, with the
# preparation's spot list: it must find the marker that sign-off found. It
# needs a run whose sized database had a marker, as R17's had. A
# marker list with a line that is not in sign-off's form must stop the
# preparation, and a routing report that fails on an open net must stop the
# marker reader.
ECO_DRC_BAD := $(BUILD)/eco_drc_bad
eco-drc-bad: $(FLOW_BUILD)/eco.odb
	rm -rf $(ECO_DRC_BAD)
	mkdir -p $(ECO_DRC_BAD)
	@status=0; REPORTS=$(ECO_DRC_BAD) ECO_DRC_IN=$(FLOW_BUILD)/eco_sized.odb ECO_DRC_BOXES=$(ECO_DRC_WORK)/boxes.txt \
	  ECO_OUT=$(ECO_DRC_BAD)/eco.odb $(ROUTE_OPENROAD) flow/eco_drc_finish.tcl > $(ECO_DRC_BAD)/finish.log 2>&1 || status=$$?; \
	grep "FLW-0168\|FLW-0170" $(ECO_DRC_BAD)/finish.log || true; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0170" $(ECO_DRC_BAD)/finish.log || [ -e $(ECO_DRC_BAD)/eco.odb ]; then \
	  echo "eco-drc-bad: the repair's check passed the unrepaired database (exit $$status)"; exit 1; fi
	@printf 'Corner Spacing/M3: _025455_ and net21876 at 128.295 71.844 um\nCorner Spacing/M3 near 128.295 71.844\n' > $(ECO_DRC_BAD)/markers.txt
	@status=0; REPORTS=$(ECO_DRC_BAD) ECO_MARKERS=$(ECO_DRC_BAD)/markers.txt ECO_IN=$(FLOW_BUILD)/eco_sized.odb \
	  ECO_DRC_BOXES=$(ECO_DRC_BAD)/boxes.txt ECO_ROUTE_IN=$(ECO_DRC_BAD)/grt.odb $(ROUTE_OPENROAD) flow/eco_drc.tcl \
	  > $(ECO_DRC_BAD)/prepare.log 2>&1 || status=$$?; \
	grep "FLW-0161" $(ECO_DRC_BAD)/prepare.log || true; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0161" $(ECO_DRC_BAD)/prepare.log || [ -e $(ECO_DRC_BAD)/grt.odb ]; then \
	  echo "eco-drc-bad: the preparation read a marker list with a line out of form (exit $$status)"; exit 1; fi
	@mkdir -p $(ECO_DRC_BAD)/run/routing
	@echo '{"checks": {"routing": {"status": "fail", "items": [{"name": "opens", "status": "fail", "text": "1 of 2 signal nets open"}]}}}' \
	  > $(ECO_DRC_BAD)/run/report.json
	@status=0; python3 scripts/routing_markers.py --run $(ECO_DRC_BAD)/run --out $(ECO_DRC_BAD)/run_markers.txt || status=$$?; \
	if [ $$status -eq 0 ] || [ -e $(ECO_DRC_BAD)/run_markers.txt ]; then \
	  echo "eco-drc-bad: the marker reader took an open net for a rule marker (exit $$status)"; exit 1; fi
	@echo "eco-drc-bad: the repair's check found the marker on the unrepaired database, the preparation refused a line out of form, and the marker reader refused an open net"

# An ECO route cut short after two passes (the router runs iterations 0 to
# ROUTE_ITERATIONS) must leave violations, which
# the routing session must refuse (exit 3, FLW-0143) without writing a
# database. It takes the last round's database before detailed routing.
ECO_ROUTE_BAD := $(BUILD)/eco_route_bad
eco-route-bad: $(FLOW_BUILD)/eco.odb
	rm -rf $(ECO_ROUTE_BAD)
	mkdir -p $(ECO_ROUTE_BAD)
	@status=0; REPORTS=$(ECO_ROUTE_BAD) ROUTE_ITERATIONS=1 ECO_ROUND=route_bad ECO_ROUTE_SESSION=1 \
	  ECO_ROUTE_IN=$(FLOW_BUILD)/eco_grt.odb ECO_OUT=$(ECO_ROUTE_BAD)/eco.odb ECO_CORNER=ff ECO_MODE=shift ECO_BOTH_CHECKS=0 \
	  $(ROUTE_OPENROAD) flow/eco_route.tcl > $(ECO_ROUTE_BAD)/route.log 2>&1 || status=$$?; \
	grep "FLW-0143" $(ECO_ROUTE_BAD)/route.log || true; \
	if [ $$status -ne 3 ] || ! grep -q "FLW-0143" $(ECO_ROUTE_BAD)/route.log || [ -e $(ECO_ROUTE_BAD)/eco.odb ]; then \
	  echo "eco-route-bad: the route check did not refuse a route cut short (exit $$status)"; exit 1; fi; \
	echo "eco-route-bad: the route check refused a route cut short"

$(FLOW_BUILD)/eco.gds: flow/gds.py $(FLOW_BUILD)/eco.odb
	$(call run_stage,eco_gds,GDS_DEF=$(FLOW_BUILD)/eco.def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py)

$(REPORTS)/eco.png: flow/image.tcl flow/image.py $(FLOW_BUILD)/eco.odb
	$(call run_stage,eco_image_def,IMAGE_ODB=$(FLOW_BUILD)/eco.odb IMAGE_DEF=$(FLOW_BUILD)/eco_image.def $(OPENROAD) flow/image.tcl)
	$(call run_stage,eco_image,IMAGE_DEF=$(FLOW_BUILD)/eco_image.def IMAGE_PNG=$@ klayout -zz -r flow/image.py)

# SIGN-OFF TIMING TABLE
# Setup and hold per clock for every mode and corner, on the ECO database with
# sign-off's parasitics, for the run records.
SIGNOFF_SPEF := $(BUILD)/signoff/vsb/parasitics
TABLE_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff

# The reports follow the ECO database and sign-off's extraction of it.
$(REPORTS)/table_%.txt: flow/timing_table.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/eco.odb $(SIGNOFF_SPEF)/SS.spef
	$(call run_stage,table_$*,TABLE_MODE=$(word 1,$(subst _, ,$*)) TABLE_CORNER=$(word 2,$(subst _, ,$*)) \
	  TABLE_ODB=$(FLOW_BUILD)/eco.odb TABLE_SPEF=$(SIGNOFF_SPEF)/$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z).spef \
	  TABLE_OUT=$@ THREADS=2 openroad -no_init -no_splash -threads 2 -exit flow/timing_table.tcl)

$(REPORTS)/signoff_timing.txt: $(TABLE_RUNS:%=$(REPORTS)/table_%.txt)
	cat $^ > $@

.PHONY: cts grt route final gds eco eco-route-bad eco-drc-bad route-image eco-image timing-table
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
gds: $(FLOW_BUILD)/final.gds
eco: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.gds
route-image: $(REPORTS)/final.png
eco-image: $(REPORTS)/eco.png
timing-table: $(REPORTS)/signoff_timing.txt
