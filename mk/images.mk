# LAYOUT PICTURES BY UNIT AND OF THE CLOCK TREE
# OpenROAD writes the cells, their connections and the clock network as a
# table, and KLayout draws both pictures from it without a display.
UNIT_IMAGE_ODB ?= $(FLOW_BUILD)/eco.odb
UNIT_IMAGE_TABLE := $(FLOW_BUILD)/unit_images.txt
export UNIT_IMAGE_CAPTION ?= $(UNIT_IMAGE_ODB)

$(REPORTS)/units.png $(REPORTS)/clock_tree.png &: flow/image_units.tcl flow/image_units.py $(FLOW_COMMON) $(FUNC_SDC) $(UNIT_IMAGE_ODB)
	$(call run_stage,unit_image_table,IMAGE_ODB=$(UNIT_IMAGE_ODB) IMAGE_TABLE=$(UNIT_IMAGE_TABLE) $(OPENROAD) flow/image_units.tcl)
	$(call run_stage,unit_images,IMAGE_TABLE=$(UNIT_IMAGE_TABLE) UNITS_PNG=$(REPORTS)/units.png CLOCK_PNG=$(REPORTS)/clock_tree.png klayout -zz -r flow/image_units.py)
	@test -s $(REPORTS)/units.png && test -s $(REPORTS)/clock_tree.png

.PHONY: unit-images
unit-images: $(REPORTS)/units.png $(REPORTS)/clock_tree.png
