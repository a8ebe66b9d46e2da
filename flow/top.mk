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

# The top works on its own copy of the slice abstract and timing views, taken by make
# top-slice-views, so that a new slice view never restarts a top run halfway.
TOP_SLICE_VIEWS ?= $(TOP_DIR)/slice_views
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB = $(TOP_SLICE_VIEWS)/$(SLICE)_$(1).lib

# The top is timed through the slice views of the hand-off, which are written from those copies:
# the late view at slow and typical and the early view at fast, the files that its sign-off
# reads. Their setup and hold tables follow the data transition at each slice pin, where the
# copies give one value.
HANDOFF_DIR := build/handoff
HANDOFF_SLICE_VIEWS := $(HANDOFF_DIR)/slice_views
HANDOFF_SLICE_LIB = $(HANDOFF_SLICE_VIEWS)/$(SLICE)_$(1).lib
HANDOFF_SLICE_SIDE_LIB = $(HANDOFF_SLICE_VIEWS)/$(SLICE)_$(1)_$(2).lib
TOP_TIMING_SLICE_LIB = $(call HANDOFF_SLICE_LIB,$(1))

# synthesis
TOP_CLOCK_PERIOD := $(FLOW_PERIOD)

# routing layers; M8 and M9 carry only the power mesh
TOP_MIN_LAYER := M2
TOP_MIN_CLOCK_LAYER := M4
TOP_MAX_LAYER := M7

# placement
TOP_PLACE_DENSITY := 0.50

# Spare cells in the slice's clusters, 2.3% of the 13,860 logic cells of release 1.2. Four
# clusters more than 2% bring the port buffers along the north and south edges within 44 um of
# a cluster, where 23 left them 55 um away.
TOP_SPARE_CLUSTERS := 27
TOP_SPARE_CELLS := $(SLICE_SPARE_CELLS)
TOP_SPARE_TIE := $(SLICE_SPARE_TIE)
TOP_SPARE_MAX_DISTANCE := 44
TOP_SPARE_ENV = SPARE_CLUSTERS=$(TOP_SPARE_CLUSTERS) SPARE_CELLS="$(TOP_SPARE_CELLS)" \
  SPARE_TIE=$(TOP_SPARE_TIE) SPARE_MAX_DISTANCE=$(TOP_SPARE_MAX_DISTANCE)

# clock tree
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
TOP_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_R
TOP_CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
# Clusters of 16 flops within 15 um, as in the slice. With 24 within 40 um the leaves of the
# delayed register branch reached 114 ps of clock-pin slew at the typical corner.
TOP_CTS_CLUSTER_SIZE := 16
TOP_CTS_CLUSTER_DIAMETER := 15

# timing repair after the tree and at global route, in ps, with the slice's super-low-Vt
# flavours on the worst paths from the tree onwards
TOP_REPAIR_FLAVORS := $(SLICE_REPAIR_FLAVORS)
TOP_REPAIR_LEFS := $(foreach vt,$(TOP_REPAIR_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
top_repair_libs = $(foreach VT_FLAVORS,$(TOP_REPAIR_FLAVORS),$(call stdcell_libs,$(1)))
# Flat timing reads the crossings into the slices 5 to 10 ps worse than the top's own timing
# through the slice views (top run T23: +4.9 ps flat at 800 ps), so setup is repaired to 20 ps.
TOP_SETUP_MARGIN := 20
TOP_HOLD_MARGIN := 10
TOP_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
TOP_HOLD_BUFFER_PERCENT := 60

# ECO after routing, in ps
TOP_ECO_SETUP_MARGIN := 20
TOP_ECO_HOLD_MARGIN := 15
# The ECO's hold cells are timed on estimated wires, and on the rerouted nets the register port
# inputs ended 6.7 ps short at 800 ps. After the reroute, cells on setup paths below this margin
# are swapped to SLVT on the extracted parasitics.
TOP_VT_SETUP_MARGIN := 10
TOP_ECO_SLEW_MARGIN := 25

# global route: share of each layer's tracks held back
TOP_ROUTING_ADJUSTMENT := M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1

# fill in each flavour, because each threshold implant needs its own filler
TOP_FILL_CELLS := $(foreach vt,$(VT_FLAVORS) $(TOP_REPAIR_FLAVORS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# layout; the register files have none of their own
TOP_GDS_FILES = $(foreach vt,$(VT_FLAVORS) $(TOP_REPAIR_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/$(SLICE).gds

TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORE_PERIOD_PS=$(FLOW_PERIOD) \
  MACRO_LEFS="$(TOP_MACRO_LEF) $(TOP_SLICE_LEF)" MACRO_LIBS="$(TOP_MACRO_LIB)" \
  LIBS_SLOW="$(STD_LIBS_SLOW) $(call top_repair_libs,SS) $(TOP_MACRO_LIB) $(call TOP_TIMING_SLICE_LIB,slow)" \
  LIBS_FAST="$(STD_LIBS_FAST) $(call top_repair_libs,FF) $(TOP_MACRO_LIB) $(call TOP_TIMING_SLICE_LIB,fast)" \
  LIBS_TYPICAL="$(STD_LIBS_TYPICAL) $(call top_repair_libs,TT) $(TOP_MACRO_LIB) $(call TOP_TIMING_SLICE_LIB,typical)" \
  FLOW_SDC=constraints/$(TOP).func.sdc FLOW_FREE_PORTS="scan_en bist_en" \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_LAYER)

.PHONY: top-slice-views synth-top floorplan-top pdn-top place-top spares-top cts-top groute-top route-top eco-top final-top gds-top \
  top-image top-route-image clean-top \
  check-floorplan-top check-floorplan-top-fault

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb
spares-top: $(TOP_DIR)/4_1_spares.odb
cts-top: $(TOP_DIR)/5_1_repair.odb
groute-top: $(TOP_DIR)/6_groute.odb
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/7_1_eco.odb
final-top: $(TOP_DIR)/8_final.odb
gds-top: $(TOP_DIR)/8_final.gds

$(TOP_DIR)/logs $(TOP_DIR)/reports:
	mkdir -p $@

# The top's copy of the slice views is written in one go from the routed slice (database,
# parasitics and layout copied first), with the slice's own view script, so that abstract,
# timing views and merged layout always describe the same slice. The abstract is then opened
# at its pin edges against that slice's metal.
TOP_SLICE_SOURCE := $(TOP_SLICE_VIEWS)/source

define take_slice_views
	@mkdir -p $(TOP_SLICE_SOURCE)
	@test $(SLICE_DIR)/8_final.spef -nt $(SLICE_DIR)/8_final.odb -a $(SLICE_DIR)/8_final.gds -nt $(SLICE_DIR)/8_final.odb || \
	  { echo "$(SLICE_DIR) holds no complete routed slice"; exit 1; }
	cp $(SLICE_DIR)/8_final.odb $(SLICE_DIR)/8_final.spef $(SLICE_DIR)/8_final.v $(TOP_SLICE_SOURCE)/
	cp $(SLICE_DIR)/reports/scan_chains.rpt $(SLICE_DIR)/1_synth.v $(TOP_SLICE_SOURCE)/
	cp $(SLICE_DIR)/8_final.gds $(TOP_SLICE_GDS)
	@$(SLICE_ENV) BUILD_DIR=$(TOP_SLICE_VIEWS) CORNERS=typical VIEW_SOURCE=$(TOP_SLICE_SOURCE)/8_final.odb VIEW=lef \
	  $(OPENROAD_RUN) -log $(TOP_SLICE_VIEWS)/views_lef.log flow/scripts/views.tcl
	mv $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/$(SLICE).abstract.lef
	@for corner in slow fast typical; do \
	  $(SLICE_ROUTE_ENV) BUILD_DIR=$(TOP_SLICE_VIEWS) CORNERS=$$corner VIEW_SOURCE=$(TOP_SLICE_SOURCE)/8_final.odb \
	    VIEW_SPEF=$(TOP_SLICE_SOURCE)/8_final.spef VIEW=lib VIEW_FREE_PORTS=bist_en \
	    $(OPENROAD_RUN) -log $(TOP_SLICE_VIEWS)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	@SLICE_ODB=$(TOP_SLICE_SOURCE)/8_final.odb SLICE_ABSTRACT=$(TOP_SLICE_VIEWS)/$(SLICE).abstract.lef \
	  SLICE_TRIMMED=$(TOP_SLICE_LEF) $(OPENROAD_RUN) -log $(TOP_SLICE_VIEWS)/abstract.log \
	  flow/$(TOP)/slice_abstract.tcl
	@cd $(TOP_SLICE_VIEWS) && md5sum source/* $(SLICE).gds *.lef *.lib > sources.md5
endef

top-slice-views:
	$(take_slice_views)

# a missing copy is taken from the slice flow as it stands, never rebuilt from here
$(TOP_SLICE_LEF):
	$(take_slice_views)

$(TOP_SLICE_VIEWS)/$(SLICE)_%.lib: $(TOP_SLICE_LEF)
	@test -f $@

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
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_SLICE_LEF) $(foreach corner,slow fast typical,$(call TOP_TIMING_SLICE_LIB,$(corner))) FORCE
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
	$(call hash_stamp,$@,$< $(call TOP_TIMING_SLICE_LIB,slow) $(TOP_SDC) flow/scripts/load.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place.tcl flow/$(TOP)/place_report.tcl,$(TOP_PLACE_DENSITY) $(FLOW_PERIOD))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo placement of $(TOP)
	@$(TOP_ENV) CORNERS=slow PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/4_place.log flow/scripts/place.tcl
	@$(TOP_ENV) CORNERS=slow $(OPENROAD_RUN) -log $(TOP_DIR)/logs/4_place_report.log flow/$(TOP)/place_report.tcl

# spare cells, fixed in place ahead of the tree
$(TOP_DIR)/spares.stamp: $(TOP_DIR)/4_place.odb FORCE
	$(call hash_stamp,$@,$< $(call TOP_TIMING_SLICE_LIB,slow) flow/scripts/load.tcl flow/scripts/spares.tcl flow/$(TOP)/spares.tcl,$(TOP_SPARE_CLUSTERS) $(TOP_SPARE_CELLS) $(TOP_SPARE_TIE) $(TOP_SPARE_MAX_DISTANCE))

$(TOP_DIR)/4_1_spares.odb: $(TOP_DIR)/spares.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo spare cells of $(TOP)
	@$(TOP_ENV) $(TOP_SPARE_ENV) CORNERS=slow \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/4_1_spares.log flow/scripts/spares.tcl
	@grep -E '^spares:' $(TOP_DIR)/logs/4_1_spares.log

# clock tree, with the top's registers delayed to the slices' own insertion
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/4_1_spares.odb FORCE
	$(call hash_stamp,$@,$< $(call TOP_TIMING_SLICE_LIB,slow) flow/scripts/load.tcl flow/scripts/clock_rule.tcl flow/$(TOP)/cts.tcl,$(TOP_REPAIR_FLAVORS) $(TOP_CTS_BUFFERS) $(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/cts.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo clock tree of $(TOP)
	@$(TOP_ENV) CORNERS=slow REPAIR_LEFS="$(TOP_REPAIR_LEFS)" CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
	  CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/5_cts.log flow/$(TOP)/cts.tcl
	@grep -E '^(u_slice. clock pin|top registers)' $(TOP_DIR)/logs/5_cts.log

# setup and hold repair on the tree, at the slow and fast corners
$(TOP_DIR)/repair.stamp: $(TOP_DIR)/5_cts.odb FORCE
	$(call hash_stamp,$@,$< $(call TOP_TIMING_SLICE_LIB,slow) $(call TOP_TIMING_SLICE_LIB,fast) $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/$(TOP)/cts_repair.tcl,$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_DELAY_CELLS) $(TOP_HOLD_BUFFER_PERCENT) $(FLOW_PERIOD))

$(TOP_DIR)/5_1_repair.odb: $(TOP_DIR)/repair.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo timing repair of $(TOP) on its clock tree
	@$(TOP_ENV) CORNERS="slow fast" SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  HOLD_DELAY_CELLS="$(TOP_HOLD_DELAY_CELLS)" HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/5_1_repair.log flow/$(TOP)/cts_repair.tcl
	@grep -E '^5_1_repair (slow|fast)' $(TOP_DIR)/logs/5_1_repair.log

# global route
$(TOP_DIR)/groute.stamp: $(TOP_DIR)/5_1_repair.odb FORCE
	$(call hash_stamp,$@,$< $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/groute.tcl,$(TOP_ROUTING_ADJUSTMENT) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(FLOW_PERIOD))

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/groute.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo global route of $(TOP)
	@$(TOP_ENV) CORNERS="slow fast" ROUTING_ADJUSTMENT="$(TOP_ROUTING_ADJUSTMENT)" \
	  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/6_groute.log flow/scripts/groute.tcl
	@grep -E '^6_groute(_before_repair)? (slow|fast):' $(TOP_DIR)/logs/6_groute.log

# detailed route and fill
$(TOP_DIR)/route.stamp: $(TOP_DIR)/6_groute.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/route.tcl,$(TOP_FILL_CELLS))

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/route.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo detailed route of $(TOP)
	@$(TOP_ENV) CORNERS=slow FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/7_route.log flow/scripts/route.tcl

# ECO on the routed database: port and long nets repaired for slew with extracted parasitics,
# the last hold misses mended with delay cells, the changed nets routed again, and the setup
# paths that the new routes leave below margin mended by threshold swaps
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/7_route.odb FORCE
	$(call hash_stamp,$@,$< $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/eco.tcl flow/$(TOP)/eco_vt.tcl,$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SLEW_MARGIN) $(TOP_VT_SETUP_MARGIN) $(ECO_HOLD_DELAY_CELLS) $(TOP_FILL_CELLS) $(FLOW_PERIOD))

$(TOP_DIR)/7_1_eco.odb: $(TOP_DIR)/eco.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo ECO of $(TOP)
	@$(TOP_ENV) CORNERS="slow fast" ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  HOLD_DELAY_CELLS="$(ECO_HOLD_DELAY_CELLS)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/7_1_eco.log flow/scripts/eco.tcl
	@grep -E '^(7_1_eco_before (slow|fast):|eco:)' $(TOP_DIR)/logs/7_1_eco.log
	@$(TOP_ENV) CORNERS="slow fast" VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) VT_STEP=choose \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/7_2_vt.log flow/$(TOP)/eco_vt.tcl
	@grep -E '^(7_2_vt(_before)? (slow|fast):|vt:)' $(TOP_DIR)/logs/7_2_vt.log
	@$(TOP_ENV) CORNERS="slow fast" VT_STEP=apply \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/7_2_vt_apply.log flow/$(TOP)/eco_vt.tcl
	@grep -E '^vt:' $(TOP_DIR)/logs/7_2_vt_apply.log

# final database, netlist and extracted parasitics
$(TOP_DIR)/final.stamp: $(TOP_DIR)/7_1_eco.odb FORCE
	$(call hash_stamp,$@,$< $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/final.tcl,$(FLOW_PERIOD))

$(TOP_DIR)/8_final.odb: $(TOP_DIR)/final.stamp | $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo final database of $(TOP)
	@$(TOP_ENV) CORNERS="slow fast" \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/8_final.log flow/scripts/final.tcl
	@grep -E '^8_final (slow|fast):' $(TOP_DIR)/logs/8_final.log

$(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef $(TOP_DIR)/8_final.v: $(TOP_DIR)/8_final.odb

# GDS with the slice layout merged in and the kit's cells kept as instances
$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(TOP_REPAIR_LEFS) $(TOP_MACRO_LEF) $(TOP_SLICE_LEF) --reference-dir $(TOP_DIR)

# The slice's GDS is taken as it stands and never rebuilt from here.
$(TOP_DIR)/8_final.gds: $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.odb $(TOP_DIR)/klayout.lyt | $(TOP_DIR)/logs
	@echo GDS of $(TOP)
	@test -f $(TOP_SLICE_GDS) || { echo "no slice layout at $(TOP_SLICE_GDS)"; exit 1; }
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/8_gds.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/8_gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# supply sources for sign-off's IR check, to be copied into the [power] table of $(TOP_CONFIG)
$(TOP_DIR)/bump_sources.toml: $(TOP_DIR)/3_pdn.odb flow/$(TOP)/bump_sources.tcl
	@$(TOP_ENV) CORNERS=slow BUMP_SOURCE=$< BUMP_OUTPUT=$@ \
	  $(OPENROAD_RUN) -log $(TOP_DIR)/logs/bump_sources.log flow/$(TOP)/bump_sources.tcl
	@grep '^#' $@

# floorplan and scan targets; the floorplan database, which has no scan flops yet, must fail them
$(TOP_DIR)/flow_settings.txt: FORCE
	@printf 'MIN_ROUTING_LAYER %s\nMAX_ROUTING_LAYER %s\n' $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) > $@

FLOORPLAN_TOP_ODB ?= $(TOP_DIR)/4_1_spares.odb

check-floorplan-top: $(FLOORPLAN_TOP_ODB) $(TOP_DIR)/flow_settings.txt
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

top-route-image: $(TOP_DIR)/8_final.odb
	@$(TOP_ENV) CORNERS=slow IMAGE_SOURCE=$< IMAGE=runs/fic_top_route.png IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/$(TOP)/image.tcl

clean-top:
	rm -rf $(TOP_DIR)

# Flat analysis over both levels, from the top's final netlist, the slice that the top was
# built with, and the flow's own extraction. The slice netlist is read once for all four
# copies, and their parasitics go into one flat SPEF with the top's, because each read_spef
# replaces a corner's parasitics.
FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/8_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/8_final.spef
FLAT_SLICE_NETLIST ?= $(TOP_SLICE_SOURCE)/8_final.v
FLAT_SLICE_SPEF ?= $(TOP_SLICE_SOURCE)/8_final.spef
FLAT_SPEF ?= $(FLAT_DIR)/$(TOP).spef
FLAT_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
FLAT_MODES := func bist shift
MAX_INSERTION := 595
MAX_SKEW := 100
MAX_SLVT_PCT := 32

FLAT_LIBS_slow := $(STD_LIBS_SLOW) $(call slice_repair_libs,SS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast := $(STD_LIBS_FAST) $(call slice_repair_libs,FF) $(FLAT_MACRO_LIBS)
FLAT_ENV = FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)" FLAT_SPEF=$(FLAT_SPEF)
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

# the grade that flat timing judges, 941 ps unless given
FLAT_PERIOD ?= 941

.PHONY: check-flat-timing check-clock check-slvt check-flat-timing-fault check-clock-fault check-slvt-fault
.PHONY: check-flat-electrical-fault

$(FLAT_DIR)/$(TOP).spef: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) flow/$(TOP)/merge_spef.py
	@mkdir -p $(@D)
	python3 flow/$(TOP)/merge_spef.py $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $@ u_slice0 u_slice1 u_slice2 u_slice3

# every mode at the slow and fast corners, one session each
check-flat-timing: $(FLAT_SPEF)
	@mkdir -p $(FLAT_DIR)
	@failed=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = fast && libs="$(FLAT_LIBS_fast)"; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" CORE_PERIOD_PS=$(FLAT_PERIOD) \
	    $(STA_RUN) flow/$(TOP)/check_flat_timing.tcl > $(FLAT_DIR)/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(flat |Error)' $(FLAT_DIR)/timing_$${mode}_$$corner.log || \
	    { echo "flat $$mode $$corner: no result"; failed=1; }; \
	  grep -q '^flat .* electrical: ' $(FLAT_DIR)/timing_$${mode}_$$corner.log || \
	    { echo "flat $$mode $$corner electrical: no result"; failed=1; }; \
	done; done; exit $$failed

# insertion delay and skew over every register and macro clock pin of both levels
check-clock: $(FLAT_SPEF)
	@mkdir -p $(FLAT_DIR)
	@failed=0; for corner in slow fast; do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = fast && libs="$(FLAT_LIBS_fast)"; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" MAX_INSERTION=$(MAX_INSERTION) MAX_SKEW=$(MAX_SKEW) \
	    $(STA_RUN) flow/$(TOP)/check_clock.tcl > $(FLAT_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(flat |top |u_slice|Error)' $(FLAT_DIR)/clock_$$corner.log || \
	    { echo "clock $$corner: no result"; failed=1; }; \
	done; exit $$failed

# share of SLVT cells at each level and over the flat design
check-slvt:
	tclsh flow/$(TOP)/check_slvt.tcl $(MAX_SLVT_PCT) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)

# Bad inputs. The flat SPEF with 200 times the resistance on the clock net into u_slice1 clocks
# the slices on that branch late, and a netlist of SLVT cells alone breaks the share.
$(FLAT_DIR)/$(TOP)_slow_branch.spef: $(FLAT_DIR)/$(TOP).spef flow/$(TOP)/slow_clock_branch.tcl
	@mkdir -p $(@D)
	tclsh flow/$(TOP)/slow_clock_branch.tcl $< $@ u_slice1:clk 200

check-clock-fault: $(FLAT_DIR)/$(TOP)_slow_branch.spef
	@if $(MAKE) -s check-clock FLAT_SPEF=$< FLAT_DIR=$(FLAT_DIR)/fault; then \
	  echo "check-clock passed a slow clock branch to u_slice1"; exit 1; \
	else \
	  echo "check-clock failed the slow clock branch to u_slice1, as it must"; \
	fi

# The check also fails on electrical violators, so the slow branch must show in setup or hold.
FLAT_FAULT_SPEF ?= $(FLAT_DIR)/$(TOP)_slow_branch.spef
check-flat-timing-fault: $(FLAT_FAULT_SPEF)
	@mkdir -p $(FLAT_DIR)/fault
	@if $(MAKE) -s check-flat-timing FLAT_SPEF=$< FLAT_DIR=$(FLAT_DIR)/fault FLAT_MODES=func \
	    > $(FLAT_DIR)/fault/timing.log 2>&1; then \
	  cat $(FLAT_DIR)/fault/timing.log; echo "check-flat-timing passed a slow clock branch to u_slice1"; exit 1; \
	fi
	@grep -E '^(flat |Error)' $(FLAT_DIR)/fault/timing.log; \
	if grep -qE '^flat func (slow|fast): (setup -|.*, hold -)' $(FLAT_DIR)/fault/timing.log; then \
	  echo "check-flat-timing failed the slow clock branch to u_slice1, as it must"; \
	else \
	  echo "check-flat-timing did not fail the slow clock branch to u_slice1 in setup or hold"; exit 1; \
	fi

check-slvt-fault: $(FLAT_TOP_NETLIST)
	@mkdir -p $(FLAT_DIR)
	@sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $< > $(FLAT_DIR)/all_slvt.v
	@if tclsh flow/$(TOP)/check_slvt.tcl $(MAX_SLVT_PCT) $(FLAT_DIR)/all_slvt.v $(FLAT_SLICE_NETLIST); then \
	  echo "check-slvt passed a top of SLVT cells alone"; exit 1; \
	else \
	  echo "check-slvt failed the top of SLVT cells alone, as it must"; \
	fi

# A slice input whose net from the top has 30 times its resistance must break the transition
# limit at the slice's first cells.
FAULT_SLEW_PIN := u_slice1:sreg_wdata[24]
FAULT_SLEW_FACTOR := 30

$(FLAT_DIR)/$(TOP)_slow_input.spef: $(FLAT_DIR)/$(TOP).spef flow/$(TOP)/slow_clock_branch.tcl
	@mkdir -p $(@D)
	tclsh flow/$(TOP)/slow_clock_branch.tcl $< $@ $(FAULT_SLEW_PIN) $(FAULT_SLEW_FACTOR)

check-flat-electrical-fault: $(FLAT_DIR)/$(TOP)_slow_input.spef
	@mkdir -p $(FLAT_DIR)/fault_slew
	@if $(MAKE) -s check-flat-timing FLAT_MODES=func FLAT_DIR=$(FLAT_DIR)/fault_slew FLAT_SPEF=$< \
	    > $(FLAT_DIR)/fault_slew/check.log 2>&1; then \
	  cat $(FLAT_DIR)/fault_slew/check.log; echo "check-flat-timing passed a slow net into $(FAULT_SLEW_PIN)"; exit 1; \
	fi
	@log=$(FLAT_DIR)/fault_slew/check.log; grep -E '^(flat |Error)' $$log; \
	if grep -qE '^flat func slow electrical: transition [1-9][0-9]* over' $$log && ! grep -qE '^Error|no result' $$log; then \
	  echo "check-flat-timing failed the slow net into $(FAULT_SLEW_PIN) on transition, as it must"; \
	else \
	  echo "check-flat-timing did not fail the slow net into $(FAULT_SLEW_PIN) on transition ($$log)"; exit 1; \
	fi

# the same checks at the 1.25 GHz grade, on the same layout and flat parasitics
.PHONY: check-flat-timing-1g25 check-flat-timing-fault-1g25
check-flat-timing-1g25: $(FLAT_SPEF)
	@$(MAKE) -s check-flat-timing FLAT_PERIOD=800 FLAT_DIR=$(FLAT_DIR)/1g25 FLAT_SPEF=$(FLAT_SPEF)

check-flat-timing-fault-1g25: $(FLAT_DIR)/$(TOP)_slow_branch.spef
	@$(MAKE) -s check-flat-timing-fault FLAT_PERIOD=800 FLAT_DIR=$(FLAT_DIR)/1g25 FLAT_SPEF=$(FLAT_SPEF) FLAT_FAULT_SPEF=$<
