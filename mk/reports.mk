# RUN RECORD REPORTS
# The worst setup paths per PLL clock at SS and hold paths at FF, and every
# crossing between the PLL clocks by unit, on the ECO database with sign-off's
# parasitics. They feed the run records and judge nothing.
$(REPORTS)/paths_%.crossings: flow/timing_paths.tcl $(FUNC_SDC)
	$(call run_stage,paths_$*,TABLE_CORNER=$* TABLE_ODB=$(FLOW_BUILD)/eco.odb \
	  TABLE_SPEF=$(SIGNOFF_SPEF)/$(shell echo $* | tr a-z A-Z).spef TABLE_OUT=$(REPORTS)/paths_$* \
	  THREADS=1 openroad -no_init -no_splash -threads 1 -exit flow/timing_paths.tcl)

.PHONY: timing-paths
timing-paths: $(REPORTS)/paths_ss.crossings $(REPORTS)/paths_ff.crossings
