VIEWS := $(FLOW_BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS)/vsb_$(mode)_$(corner)_max.lib $(VIEWS)/vsb_$(mode)_$(corner)_min.lib))

# HAND-OFF VIEWS
# One session for each mode and corner writes the late (max) and early (min)
# Liberty views. The functional session at SS also writes the abstract and the
# netlist, and each mode's session at SS the resolved constraints.
define view_session
$(VIEWS)/vsb_$(1)_$(2)_max.lib $(VIEWS)/vsb_$(1)_$(2)_min.lib $(3) &: flow/views.tcl constraints/vsb_$(1).sdc \
  $(FLOW_BUILD)/eco.odb
	$$(call run_stage,views_$(1)_$(2),VIEWS=$(VIEWS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=constraints/vsb_$(1).sdc \
	  VIEW_ODB=$(FLOW_BUILD)/eco.odb VIEW_SPEF=$(FLOW_BUILD)/eco.spef $(ROUTE_OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session,$(mode),$(corner),\
  $(if $(filter ss,$(corner)),$(VIEWS)/vsb_$(mode)_resolved.sdc) \
  $(if $(filter func_ss,$(mode)_$(corner)),$(VIEWS)/vsb.lef $(VIEWS)/vsb.v)))))

# ASAP7 has one set of extraction rules, so the corners' SPEF are the same
# extraction under each corner's name.
$(VIEWS)/vsb_%.spef: $(FLOW_BUILD)/eco.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/eco.spef $@

$(VIEWS)/vsb.gds: $(FLOW_BUILD)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vsb_func.sdc $(VIEWS)/vsb_shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_LIBS) $(VIEWS)/vsb.lef $(VIEWS)/vsb.v $(VIEWS)/vsb.gds $(VIEW_CORNERS:%=$(VIEWS)/vsb_%.spef) \
  $(VIEW_MODES:%=$(VIEWS)/vsb_%.sdc) $(VIEW_MODES:%=$(VIEWS)/vsb_%_resolved.sdc)
