# hand-off views of the block, with the views of the slice that it was built with
HANDOFF_DIR := build/handoff

# The views are taken from the routed databases as they stand and never rebuild them, so a
# hand-off always describes the layout that was signed off. make signoff builds those first.
HANDOFF_TOP_SOURCES := $(addprefix $(TOP_DIR)/,8_final.odb 8_final.gds 8_final.v 8_final.spef 1_synth.v)
HANDOFF_SLICE_SOURCES := $(addprefix $(TOP_SLICE_SOURCE)/,8_final.odb 8_final.v 8_final.spef) \
  $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) $(foreach corner,slow fast typical,$(call TOP_SLICE_LIB,$(corner))) \
  $(TOP_SLICE_SOURCE)/1_synth.v

.PHONY: handoff-views

$(HANDOFF_DIR)/sources.stamp: FORCE
	@mkdir -p $(HANDOFF_DIR)
	@test $(TOP_DIR)/8_final.spef -nt $(TOP_DIR)/8_final.odb -a $(TOP_DIR)/8_final.gds -nt $(TOP_DIR)/8_final.odb || \
	  { echo "$(TOP_DIR) holds no complete routed top"; exit 1; }
	@cd $(TOP_SLICE_VIEWS) && md5sum --quiet -c sources.md5 || \
	  { echo "$(TOP_SLICE_VIEWS) differs from the slice views that the top was built with"; exit 1; }
	$(call hash_stamp,$@,$(HANDOFF_TOP_SOURCES) $(HANDOFF_SLICE_SOURCES))

# layout: the top's GDS already holds the slice's, which must be placed four times
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/sources.stamp flow/handoff/gds_cells.py
	cp $(TOP_DIR)/8_final.gds $@.tmp
	klayout -b -r flow/handoff/gds_cells.py -rd gds=$@.tmp -rd top=$(TOP) -rd block=$(SLICE) -rd count=4 \
	  > $(HANDOFF_DIR)/gds_cells.log 2>&1 || { cat $(HANDOFF_DIR)/gds_cells.log; exit 1; }
	@cat $(HANDOFF_DIR)/gds_cells.log
	mv $@.tmp $@

$(HANDOFF_DIR)/$(SLICE).gds: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_GDS) $@

# abstracts: the top's own, and the trimmed slice abstract that the top was placed and routed with
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/sources.stamp flow/scripts/views.tcl
	@echo abstract of $(TOP)
	@$(TOP_ENV) BUILD_DIR=$(HANDOFF_DIR) CORNERS=typical VIEW_SOURCE=$(TOP_DIR)/8_final.odb VIEW=lef \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/views_lef.log flow/scripts/views.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/views_lef.log; exit 1; }
	@test -s $@

$(HANDOFF_DIR)/$(SLICE).lef: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_LEF) $@

# timing models, one openroad session per corner, because with several corners loaded every view
# gets the slow delays
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/sources.stamp flow/scripts/views.tcl
	@echo $* timing view of $(TOP)
	@$(TOP_ENV) BUILD_DIR=$(HANDOFF_DIR) CORNERS=$* VIEW_SOURCE=$(TOP_DIR)/8_final.odb \
	  VIEW_SPEF=$(TOP_DIR)/8_final.spef VIEW=lib \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/views_$*.log flow/scripts/views.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/views_$*.log; exit 1; }
	@test -s $@

$(HANDOFF_DIR)/$(SLICE)_%.lib: $(HANDOFF_DIR)/sources.stamp
	cp $(call TOP_SLICE_LIB,$*) $@

# netlists: routed with stitched scan chains, and synthesized before the flow swaps in scan flops
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_DIR)/8_final.v $@

$(HANDOFF_DIR)/$(TOP)_noscan.v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_DIR)/1_synth.v $@

$(HANDOFF_DIR)/$(SLICE).v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/8_final.v $@

$(HANDOFF_DIR)/$(SLICE)_noscan.v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/1_synth.v $@

# parasitics: the kit has one extraction rule set, so one file serves both corners
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_DIR)/8_final.spef $@

$(HANDOFF_DIR)/$(SLICE).spef: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/8_final.spef $@

# constraints of each mode, in plain SDC
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_DIR)/sources.stamp flow/$(TOP)/handoff_sdc.tcl $(TOP_SDC)
	@echo $* constraints of $(TOP)
	@$(TOP_ENV) CORNERS=slow HANDOFF_SOURCE=$(TOP_DIR)/8_final.odb HANDOFF_SPEF=$(TOP_DIR)/8_final.spef \
	  HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/sdc_$*.log flow/$(TOP)/handoff_sdc.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	@test -s $@

# Slice budgets from the flat design, one sta session per corner. The flat SPEF is taken as
# check-flat-timing left it, and must be newer than both levels' parasitics.
BUDGET_DIR = $(HANDOFF_DIR)/budget

$(BUDGET_DIR)/$(SLICE)_%.txt: $(HANDOFF_DIR)/sources.stamp flow/handoff/slice_budget.tcl flow/$(TOP)/flat_load.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).common.sdc
	@mkdir -p $(@D)
	@test $(FLAT_SPEF) -nt $(FLAT_TOP_SPEF) -a $(FLAT_SPEF) -nt $(FLAT_SLICE_SPEF) || \
	  { echo "$(FLAT_SPEF) is older than the routed levels; make check-flat-timing merges it"; exit 1; }
	@echo slice budget at the $* corner
	@$(FLAT_ENV) FLAT_CORNER=$* FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_$*)" \
	  BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF) BUDGET_OUTPUT=$@.tmp \
	  $(STA_RUN) flow/handoff/slice_budget.tcl > $(BUDGET_DIR)/$*.log 2>&1 || { tail -n 20 $(BUDGET_DIR)/$*.log; exit 1; }
	@tail -n 1 $(BUDGET_DIR)/$*.log
	@mv $@.tmp $@

# a budget for each corner, and one over both for a flow that takes a single file
$(HANDOFF_DIR)/$(SLICE).budget.sdc: $(BUDGET_DIR)/$(SLICE)_slow.txt $(BUDGET_DIR)/$(SLICE)_fast.txt flow/handoff/budget_sdc.tcl
	tclsh flow/handoff/budget_sdc.tcl $(BUDGET_DIR)/$(SLICE)_slow.txt $(BUDGET_DIR)/$(SLICE)_fast.txt $(BUDGET_DIR)/$(SLICE).budget
	cp $(addprefix $(BUDGET_DIR)/$(SLICE).budget,.slow.sdc .fast.sdc .txt) $(HANDOFF_DIR)/
	cp $(BUDGET_DIR)/$(SLICE).budget.sdc $@

$(HANDOFF_DIR)/$(SLICE).budget.slow.sdc $(HANDOFF_DIR)/$(SLICE).budget.fast.sdc: $(HANDOFF_DIR)/$(SLICE).budget.sdc
	@test -f $@

HANDOFF_VIEWS := $(foreach level,$(TOP) $(SLICE),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef _slow.lib _fast.lib _typical.lib .v _noscan.v .spef)) \
  $(foreach mode,func bist shift,$(HANDOFF_DIR)/$(TOP).$(mode).sdc) \
  $(foreach budget,budget budget.slow budget.fast,$(HANDOFF_DIR)/$(SLICE).$(budget).sdc)

# the chain description comes from the scan flow
handoff-views: $(HANDOFF_VIEWS) handoff-chains
	@test -s $(HANDOFF_DIR)/$(TOP).chains || { echo "no chain description at $(HANDOFF_DIR)/$(TOP).chains"; exit 1; }
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) $(SLICE).budget.txt $(TOP).chains
