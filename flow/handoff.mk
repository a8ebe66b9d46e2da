# hand-off views of the block, with the views of the slice that it was built with
HANDOFF_DIR := build/handoff

.PHONY: handoff-views
handoff-views: $(TOP_DIR)/8_final.gds $(TOP_DIR)/8_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/8_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/8_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_DIR)/8_final.spef $(HANDOFF_DIR)/$(TOP).spef
	@$(TOP_ENV) BUILD_DIR=$(HANDOFF_DIR) CORNERS=typical VIEW_SOURCE=$(TOP_DIR)/8_final.odb VIEW=lef \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/views_lef.log flow/scripts/views.tcl
	@for corner in slow fast typical; do \
	  $(TOP_ENV) BUILD_DIR=$(HANDOFF_DIR) CORNERS=$$corner VIEW_SOURCE=$(TOP_DIR)/8_final.odb \
	    VIEW_SPEF=$(TOP_DIR)/8_final.spef VIEW=lib \
	    $(OPENROAD_RUN) -log $(HANDOFF_DIR)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	@for mode in func bist shift; do \
	  $(TOP_ENV) CORNERS=slow HANDOFF_SOURCE=$(TOP_DIR)/8_final.odb HANDOFF_SPEF=$(TOP_DIR)/8_final.spef \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP).$$mode.sdc \
	    $(OPENROAD_RUN) -log $(HANDOFF_DIR)/sdc_$$mode.log flow/$(TOP)/handoff_sdc.tcl || exit 1; \
	done
	cp $(TOP_SLICE_VIEWS)/$(SLICE).abstract.lef $(HANDOFF_DIR)/$(SLICE).lef
	cp $(foreach corner,slow fast typical,$(TOP_SLICE_VIEWS)/$(SLICE)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(TOP_SLICE_SOURCE)/8_final.v $(HANDOFF_DIR)/$(SLICE).v
	cp $(TOP_SLICE_SOURCE)/8_final.spef $(HANDOFF_DIR)/$(SLICE).spef
