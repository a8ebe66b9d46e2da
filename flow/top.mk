TOP := fic_top
TOP_DIR := build/$(TOP)
TOP_DESIGN := design.json
TOP_CONFIG := signoff/$(TOP).toml

TOP_RTL ?= $(shell python3 scripts/design_files.py files $(TOP_DESIGN) $(TOP_CONFIG))
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).bist.sdc \
  constraints/$(TOP).shift.sdc constraints/$(TOP).common.sdc

# The top's own macros. Synthesis reads every macro of the configuration, because the
# slice's RTL is parsed for its ports and names the counter macro.
TOP_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TOP_SYNTH_MACRO_LIBS := $(foreach macro,$(shell python3 scripts/design_files.py macros $(TOP_DESIGN) $(TOP_CONFIG)),$(LIB_DIR)/$(macro).lib)

# slice abstract and timing views, from the slice flow unless given on the command line
TOP_SLICE_VIEWS ?= $(SLICE_DIR)
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB = $(TOP_SLICE_VIEWS)/$(SLICE)_$(1).lib

# synthesis
TOP_CLOCK_PERIOD := 941

# routing layers; M8 and M9 carry only the power mesh
TOP_MIN_LAYER := M2
TOP_MIN_CLOCK_LAYER := M4
TOP_MAX_LAYER := M7

# placement
TOP_PLACE_DENSITY := 0.50

TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) \
  MACRO_LEFS="$(TOP_MACRO_LEF) $(TOP_SLICE_LEF)" MACRO_LIBS="$(TOP_MACRO_LIB)" \
  LIBS_SLOW="$(STD_LIBS_SLOW) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,slow)" \
  LIBS_FAST="$(STD_LIBS_FAST) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,fast)" \
  LIBS_TYPICAL="$(STD_LIBS_TYPICAL) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,typical)" \
  FLOW_SDC=constraints/$(TOP).func.sdc FLOW_FREE_PORTS="scan_en bist_en" \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER)

.PHONY: synth-top floorplan-top pdn-top place-top top-image clean-top \
  check-floorplan-top check-floorplan-top-fault

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb

$(TOP_DIR)/logs $(TOP_DIR)/reports:
	mkdir -p $@

# synthesis, with fic_slice as a black box
$(TOP_DIR)/synth.stamp: FORCE
	$(call hash_stamp,$@,$(TOP_RTL) flow/$(TOP)/synth.tcl,$(TOP_CLOCK_PERIOD) $(VT_FLAVORS) $(DONT_USE) $(TOP_SYNTH_MACRO_LIBS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo synthesis of $(TOP)
	@$(TOP_ENV) MACRO_LIBS="$(TOP_SYNTH_MACRO_LIBS)" RTL_FILES="$(TOP_RTL)" FLOP_LIB=$(FLOP_LIB) CLOCK_PERIOD=$(TOP_CLOCK_PERIOD) \
	  SYNTH_OUTPUT=$@ SYNTH_REPORT=$(TOP_DIR)/reports/1_synth_stat.rpt LIBS_SLOW="$(STD_LIBS_SLOW)" \
	  $(YOSYS) -q -c flow/$(TOP)/synth.tcl -l $(TOP_DIR)/logs/1_synth.log
	@grep -E "^ +[0-9]+ .*cells$$" $(TOP_DIR)/reports/1_synth_stat.rpt | tail -n 1

# floorplan: slices, register files and pins
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_SLICE_LEF) $(call TOP_SLICE_LIB,slow) FORCE
	$(call hash_stamp,$@,$(TOP_DIR)/1_synth.v $(TOP_SLICE_LEF) flow/scripts/load.tcl flow/scripts/floorplan.tcl flow/$(TOP)/floorplan.tcl,$(TOP_MIN_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_MAX_LAYER))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo floorplan of $(TOP)
	@$(TOP_ENV) CORNERS=slow $(OPENROAD_RUN) -log $(TOP_DIR)/logs/2_floorplan.log flow/scripts/floorplan.tcl

# power grid
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/pdn.tcl flow/$(TOP)/pdn.tcl)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo power grid of $(TOP)
	@$(TOP_ENV) CORNERS=slow $(OPENROAD_RUN) -log $(TOP_DIR)/logs/3_pdn.log flow/scripts/pdn.tcl

# placement of the top's own cells, timed against the slices' slow view
$(TOP_DIR)/place.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call hash_stamp,$@,$< $(call TOP_SLICE_LIB,slow) $(TOP_SDC) flow/scripts/load.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place.tcl flow/$(TOP)/place_report.tcl,$(TOP_PLACE_DENSITY))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo placement of $(TOP)
	@$(TOP_ENV) CORNERS=slow PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/4_place.log flow/scripts/place.tcl
	@$(TOP_ENV) CORNERS=slow $(OPENROAD_RUN) -log $(TOP_DIR)/logs/4_place_report.log flow/$(TOP)/place_report.tcl

# floorplan and scan targets; the floorplan database, which has no scan flops yet, must fail them
$(TOP_DIR)/flow_settings.txt: FORCE
	@printf 'MIN_ROUTING_LAYER %s\nMAX_ROUTING_LAYER %s\n' $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) > $@

check-floorplan-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/flow_settings.txt
	LEVEL=$(TOP) ODB=$< FLOW_SETTINGS=$(TOP_DIR)/flow_settings.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-top-fault: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/flow_settings.txt
	@if LEVEL=$(TOP) ODB=$< FLOW_SETTINGS=$(TOP_DIR)/flow_settings.txt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan.tcl passed a top without scan flops"; exit 1; \
	else \
	  echo "check_floorplan.tcl failed the top without scan flops, as it must"; \
	fi

top-image: $(TOP_DIR)/4_place.odb
	@$(TOP_ENV) CORNERS=slow IMAGE_SOURCE=$< IMAGE=runs/fic_top_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/$(TOP)/image.tcl

clean-top:
	rm -rf $(TOP_DIR)
