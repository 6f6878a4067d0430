# RUN RECORD REPORTS
# The worst setup paths per PLL clock at SS and hold paths at FF, and every
# crossing between the PLL clocks by unit, on the ECO database with sign-off's
# parasitics. They feed the run records and judge nothing.
$(REPORTS)/paths_%.crossings: flow/timing_paths.tcl $(FUNC_SDC) $(FLOW_BUILD)/eco.odb $(BUILD)/signoff/vsb/parasitics/SS.spef
	$(call run_stage,paths_$*,TABLE_CORNER=$* TABLE_ODB=$(FLOW_BUILD)/eco.odb \
	  TABLE_SPEF=$(SIGNOFF_SPEF)/$(shell echo $* | tr a-z A-Z).spef TABLE_OUT=$(REPORTS)/paths_$* \
	  THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/timing_paths.tcl)

.PHONY: timing-paths
timing-paths: $(REPORTS)/paths_ss.crossings $(REPORTS)/paths_ff.crossings

# Clock insertion and skew at TT and FF for the integration notes. The clock
# tree check judges SS only.
$(REPORTS)/clock_%.txt: scripts/clock_tree.tcl $(FUNC_SDC) $(FLOW_BUILD)/eco.odb
	@mkdir -p $(@D)
	CLOCK_ODB=$(FLOW_BUILD)/eco.odb CLOCK_CORNER=$* CLOCK_BUILD=$(CHECKS_BUILD)/clock_$* THREADS=$(CHECKS_THREADS) \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_$*.log 2>&1
	grep '^clock_tree: ' $(CHECKS_BUILD)/clock_$*.log > $@
	grep -q 'measured, not judged' $@

.PHONY: clock-corners
clock-corners: $(REPORTS)/clock_tt.txt $(REPORTS)/clock_ff.txt
