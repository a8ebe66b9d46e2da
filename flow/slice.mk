SLICE := fic_slice
SLICE_DIR := build/$(SLICE)
SLICE_DESIGN := designs/$(SLICE).json
SLICE_CONFIG := signoff/$(SLICE).toml

SLICE_RTL ?= $(shell python3 scripts/design_files.py files $(SLICE_DESIGN) $(SLICE_CONFIG))
SLICE_MACROS := $(shell python3 scripts/design_files.py macros $(SLICE_DESIGN) $(SLICE_CONFIG))
SLICE_MACRO_LEFS := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
SLICE_SDC := constraints/$(SLICE).func.sdc constraints/$(SLICE).bist.sdc \
  constraints/$(SLICE).shift.sdc constraints/$(SLICE).common.sdc

# synthesis
SLICE_CLOCK_PERIOD := 941
SLICE_PARAMETERS :=

# floorplan
SLICE_UTILIZATION := 0.54
SLICE_MIN_LAYER := M2
SLICE_MIN_CLOCK_LAYER := M4
SLICE_MAX_LAYER := M6

# placement
SLICE_PLACE_DENSITY := 0.60

# views come from the latest stage that the flow reaches
SLICE_VIEW_SOURCE := $(SLICE_DIR)/4_place.odb

SLICE_ENV = LEVEL=$(SLICE) BUILD_DIR=$(SLICE_DIR) \
  MACRO_LEFS="$(SLICE_MACRO_LEFS)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
  LIBS_SLOW="$(STD_LIBS_SLOW) $(SLICE_MACRO_LIBS)" \
  LIBS_FAST="$(STD_LIBS_FAST) $(SLICE_MACRO_LIBS)" \
  LIBS_TYPICAL="$(STD_LIBS_TYPICAL) $(SLICE_MACRO_LIBS)" \
  FLOW_SDC=constraints/$(SLICE).func.sdc FLOW_FREE_PORTS="scan_en bist_en" \
  MIN_ROUTING_LAYER=$(SLICE_MIN_LAYER) MIN_CLOCK_LAYER=$(SLICE_MIN_CLOCK_LAYER) \
  MAX_ROUTING_LAYER=$(SLICE_MAX_LAYER)

SLICE_SYNTH_ENV = $(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" FLOP_LIB=$(FLOP_LIB) \
  CLOCK_PERIOD=$(SLICE_CLOCK_PERIOD)

.PHONY: synth-slice floorplan-slice pdn-slice place-slice slice-views ci-slice \
  slice-depths check-floorplan check-floorplan-fault slice-image clean-slice

synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/4_place.odb
slice-views: $(SLICE_DIR)/$(SLICE).lef $(foreach corner,slow fast typical,$(SLICE_DIR)/$(SLICE)_$(corner).lib)

$(SLICE_DIR)/logs $(SLICE_DIR)/reports:
	mkdir -p $@

# synthesis
$(SLICE_DIR)/synth.stamp: FORCE
	$(call hash_stamp,$@,$(SLICE_RTL) flow/scripts/synth.tcl,$(SLICE_PARAMETERS) $(SLICE_CLOCK_PERIOD) $(VT_FLAVORS) $(DONT_USE) $(SLICE_MACRO_LIBS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo synthesis of $(SLICE)
	@$(SLICE_SYNTH_ENV) SYNTH_PARAMETERS="$(SLICE_PARAMETERS)" SYNTH_OUTPUT=$@ \
	  SYNTH_REPORT=$(SLICE_DIR)/reports/1_synth_stat.rpt LIBS_SLOW="$(STD_LIBS_SLOW)" \
	  $(YOSYS) -q -c flow/scripts/synth.tcl -l $(SLICE_DIR)/logs/1_synth.log
	@grep -E "^ +[0-9]+ .*cells$$" $(SLICE_DIR)/reports/1_synth_stat.rpt | tail -n 1

# the descriptor queue depth against cell count, each depth in its own folder
SLICE_DEPTHS := 4 8 12
slice-depths: $(foreach depth,$(SLICE_DEPTHS),$(SLICE_DIR)/depth$(depth)/1_synth.v)
	@for depth in $(SLICE_DEPTHS); do \
	  printf 'DESC_DEPTH %-3s ' $$depth; \
	  grep -E "^ +[0-9]+ .*cells$$" $(SLICE_DIR)/depth$$depth/1_synth_stat.rpt | tail -n 1; \
	done

$(SLICE_DIR)/depth%/synth.stamp: FORCE
	$(call hash_stamp,$@,$(SLICE_RTL) flow/scripts/synth.tcl,$* $(SLICE_CLOCK_PERIOD) $(VT_FLAVORS) $(DONT_USE) $(SLICE_MACRO_LIBS))

$(SLICE_DIR)/depth%/1_synth.v: $(SLICE_DIR)/depth%/synth.stamp
	@echo synthesis of $(SLICE) at DESC_DEPTH $*
	@$(SLICE_SYNTH_ENV) SYNTH_PARAMETERS="DESC_DEPTH=$*" SYNTH_OUTPUT=$@ \
	  SYNTH_REPORT=$(SLICE_DIR)/depth$*/1_synth_stat.rpt LIBS_SLOW="$(STD_LIBS_SLOW)" \
	  $(YOSYS) -q -c flow/scripts/synth.tcl -l $(SLICE_DIR)/depth$*/1_synth.log

# floorplan
$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/$(SLICE)/floorplan.tcl,$(SLICE_UTILIZATION) $(SLICE_MIN_LAYER) $(SLICE_MIN_CLOCK_LAYER) $(SLICE_MAX_LAYER))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo floorplan of $(SLICE)
	@$(SLICE_ENV) CORNERS=slow CORE_UTILIZATION=$(SLICE_UTILIZATION) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/2_floorplan.log flow/scripts/floorplan.tcl

# power grid
$(SLICE_DIR)/pdn.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/pdn.tcl flow/$(SLICE)/pdn.tcl)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/pdn.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo power grid of $(SLICE)
	@$(SLICE_ENV) CORNERS=slow $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/3_pdn.log flow/scripts/pdn.tcl

# placement with scan flops
$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/3_pdn.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place.tcl flow/scripts/report.tcl,$(SLICE_PLACE_DENSITY))

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/place.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo placement of $(SLICE)
	@$(SLICE_ENV) CORNERS=slow PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/4_place.log flow/scripts/place.tcl
	@$(SLICE_ENV) CORNERS=slow REPORT_STAGE=4_place \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/4_place_report.log flow/scripts/report.tcl

# abstract and timing views for the top level, one openroad session per corner
$(SLICE_DIR)/views.stamp: $(SLICE_VIEW_SOURCE) FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/views.tcl)

$(SLICE_DIR)/$(SLICE).lef: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo abstract of $(SLICE)
	@$(SLICE_ENV) CORNERS=typical VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lef \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/views_lef.log flow/scripts/views.tcl

$(SLICE_DIR)/$(SLICE)_%.lib: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo $* timing view of $(SLICE)
	@$(SLICE_ENV) CORNERS=$* VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lib \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/views_$*.log flow/scripts/views.tcl

# continuous integration: every mode's constraints on the placed slice, then its layout
ci-slice: $(SLICE_DIR)/4_place.odb
	@for mode in func bist shift; do \
	  $(SLICE_ENV) CORNERS=slow CHECK_MODE=$$mode CHECK_SOURCE=$< \
	    $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/ci_$$mode.log flow/scripts/check_constraints.tcl || exit 1; \
	done
	@$(SLICE_ENV) CORNERS=slow CHECK_SOURCE=$< \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/ci_layout.log flow/scripts/check_layout.tcl

# floorplan and scan targets; the floorplan database, which has no scan flops yet, must fail them
$(SLICE_DIR)/flow_settings.txt: FORCE
	@printf 'MIN_ROUTING_LAYER %s\nMAX_ROUTING_LAYER %s\nCORE_UTILIZATION %s\n' \
	  $(SLICE_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_UTILIZATION) > $@

check-floorplan: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/flow_settings.txt
	LEVEL=$(SLICE) ODB=$< FLOW_SETTINGS=$(SLICE_DIR)/flow_settings.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-fault: $(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/flow_settings.txt
	@if LEVEL=$(SLICE) ODB=$< FLOW_SETTINGS=$(SLICE_DIR)/flow_settings.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan.tcl passed a slice without scan flops"; exit 1; \
	else \
	  echo "check_floorplan.tcl failed the slice without scan flops, as it must"; \
	fi

slice-image: $(SLICE_DIR)/4_place.odb
	@$(SLICE_ENV) CORNERS=slow IMAGE_SOURCE=$< IMAGE=runs/fic_slice_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/scripts/image.tcl

clean-slice:
	rm -rf $(SLICE_DIR)
