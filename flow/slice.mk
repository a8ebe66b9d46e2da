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
SLICE_CLOCK_PERIOD := $(FLOW_PERIOD)
SLICE_PARAMETERS :=

# floorplan
# The core's side follows from the cell area at this utilization, rounded up to the 0.432 um
# grid. 54.2% gives 102.22 um and so the 102.384 um that the top floorplan is drawn for, where
# 54% gives one step more.
SLICE_UTILIZATION := 0.542
SLICE_MIN_LAYER := M2
SLICE_MIN_CLOCK_LAYER := M4
SLICE_MAX_LAYER := M6

# placement
SLICE_PLACE_DENSITY := 0.60

# Spare cells for metal-only fixes, 2% of the 23,869 logic cells of release 1.2 in clusters of
# 12 gates and a tie cell. Each cluster's tie cell drives all 24 inputs, because neither the
# Liberty nor the SDC sets a capacitance or fanout limit on it.
SLICE_SPARE_CLUSTERS := 40
SLICE_SPARE_CELLS := INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:1 \
  AND2x2_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1
SLICE_SPARE_TIE := TIELOx1_ASAP7_75t_R
# largest Manhattan distance in um from a logic cell to the nearest cluster
SLICE_SPARE_MAX_DISTANCE := 18
SLICE_SPARE_ENV = SPARE_CLUSTERS=$(SLICE_SPARE_CLUSTERS) SPARE_CELLS="$(SLICE_SPARE_CELLS)" \
  SPARE_TIE=$(SLICE_SPARE_TIE) SPARE_MAX_DISTANCE=$(SLICE_SPARE_MAX_DISTANCE)

# clock tree: low-Vt buffers, with the counter macros hung on the register tree afterwards
# Clusters of 16 flops within 15 um keep the leaf slew near 47 ps at the typical corner,
# where sign-off allows 60 ps at a clock pin. Clusters of 30 within 20 um reached 57 ps.
SLICE_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
SLICE_CTS_CLUSTER_SIZE := 16
SLICE_CTS_CLUSTER_DIAMETER := 15
SLICE_CTS_LATE_MACROS := $(SLICE_MACROS)

# timing repair after the tree and at global route, in ps, with super-low-Vt cells on the
# worst paths (the specification allows up to 32% of the cells)
SLICE_REPAIR_FLAVORS := SL
SLICE_REPAIR_LEFS := $(foreach vt,$(SLICE_REPAIR_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
slice_repair_libs = $(foreach VT_FLAVORS,$(SLICE_REPAIR_FLAVORS),$(call stdcell_libs,$(1)))
SLICE_SETUP_MARGIN := 30
SLICE_HOLD_MARGIN := 15

# ECO after routing, in ps
SLICE_ECO_SETUP_MARGIN := 10
SLICE_ECO_HOLD_MARGIN := 10
SLICE_ECO_SLEW_MARGIN := 10

# global route: share of each layer's tracks held back
SLICE_ROUTING_ADJUSTMENT := M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1

# fill, in every flavour, because each threshold implant needs its own filler
SLICE_FILL_CELLS := $(foreach vt,$(VT_FLAVORS) $(SLICE_REPAIR_FLAVORS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SLICE_GDS_FILES := $(foreach vt,$(VT_FLAVORS) $(SLICE_REPAIR_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# views come from the routed slice with its extracted parasitics
SLICE_VIEW_SOURCE := $(SLICE_DIR)/8_final.odb
SLICE_VIEW_SPEF := $(SLICE_DIR)/8_final.spef

SLICE_ENV = LEVEL=$(SLICE) BUILD_DIR=$(SLICE_DIR) CORE_PERIOD_PS=$(FLOW_PERIOD) \
  MACRO_LEFS="$(SLICE_MACRO_LEFS)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
  LIBS_SLOW="$(STD_LIBS_SLOW) $(SLICE_MACRO_LIBS)" \
  LIBS_FAST="$(STD_LIBS_FAST) $(SLICE_MACRO_LIBS)" \
  LIBS_TYPICAL="$(STD_LIBS_TYPICAL) $(SLICE_MACRO_LIBS)" \
  FLOW_SDC=constraints/$(SLICE).func.sdc FLOW_FREE_PORTS="scan_en bist_en" \
  MIN_ROUTING_LAYER=$(SLICE_MIN_LAYER) MIN_CLOCK_LAYER=$(SLICE_MIN_CLOCK_LAYER) \
  MAX_ROUTING_LAYER=$(SLICE_MAX_LAYER)

# stages from the tree's repair onwards also time the repair flavours
SLICE_ROUTE_ENV = $(SLICE_ENV) \
  LIBS_SLOW="$(STD_LIBS_SLOW) $(call slice_repair_libs,SS) $(SLICE_MACRO_LIBS)" \
  LIBS_FAST="$(STD_LIBS_FAST) $(call slice_repair_libs,FF) $(SLICE_MACRO_LIBS)" \
  LIBS_TYPICAL="$(STD_LIBS_TYPICAL) $(call slice_repair_libs,TT) $(SLICE_MACRO_LIBS)"

SLICE_SYNTH_ENV = $(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" FLOP_LIB=$(FLOP_LIB) \
  CLOCK_PERIOD=$(SLICE_CLOCK_PERIOD)

.PHONY: synth-slice floorplan-slice pdn-slice place-slice spares-slice cts-slice groute-slice route-slice eco-slice \
  final-slice gds-slice slice-views ci-slice slice-depths check-floorplan check-floorplan-fault \
  slice-image slice-route-image clean-slice

synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/4_place.odb
spares-slice: $(SLICE_DIR)/4_1_spares.odb
cts-slice: $(SLICE_DIR)/5_1_repair.odb
groute-slice: $(SLICE_DIR)/6_groute.odb
route-slice: $(SLICE_DIR)/7_route.odb
eco-slice: $(SLICE_DIR)/7_1_eco.odb
final-slice: $(SLICE_DIR)/8_final.odb
gds-slice: $(SLICE_DIR)/8_final.gds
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
SLICE_DEPTHS := 4 8 9 10 12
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
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place.tcl flow/scripts/report.tcl,$(SLICE_PLACE_DENSITY) $(FLOW_PERIOD))

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/place.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo placement of $(SLICE)
	@$(SLICE_ENV) CORNERS=slow PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/4_place.log flow/scripts/place.tcl
	@$(SLICE_ENV) CORNERS=slow REPORT_STAGE=4_place \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/4_place_report.log flow/scripts/report.tcl

# spare cells, fixed in place ahead of the tree
$(SLICE_DIR)/spares.stamp: $(SLICE_DIR)/4_place.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/spares.tcl flow/$(SLICE)/spares.tcl,$(SLICE_SPARE_CLUSTERS) $(SLICE_SPARE_CELLS) $(SLICE_SPARE_TIE) $(SLICE_SPARE_MAX_DISTANCE))

$(SLICE_DIR)/4_1_spares.odb: $(SLICE_DIR)/spares.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo spare cells of $(SLICE)
	@$(SLICE_ENV) $(SLICE_SPARE_ENV) CORNERS=slow \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/4_1_spares.log flow/scripts/spares.tcl
	@grep -E '^spares:' $(SLICE_DIR)/logs/4_1_spares.log

# clock tree at the slow corner
$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/4_1_spares.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/clock_rule.tcl,$(SLICE_REPAIR_FLAVORS) $(SLICE_CTS_BUFFERS) $(SLICE_CTS_ROOT_BUFFER) $(SLICE_CTS_CLUSTER_SIZE) $(SLICE_CTS_CLUSTER_DIAMETER) $(SLICE_CTS_LATE_MACROS))

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/cts.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo clock tree of $(SLICE)
	@$(SLICE_ENV) CORNERS=slow REPAIR_LEFS="$(SLICE_REPAIR_LEFS)" CTS_LATE_MACROS="$(SLICE_CTS_LATE_MACROS)" \
	  CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(SLICE_CTS_ROOT_BUFFER) \
	  CTS_CLUSTER_SIZE=$(SLICE_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(SLICE_CTS_CLUSTER_DIAMETER) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/5_cts.log flow/scripts/cts.tcl

# setup and hold repair on the tree, at the slow and fast corners
$(SLICE_DIR)/repair.stamp: $(SLICE_DIR)/5_cts.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/cts_repair.tcl,$(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(FLOW_PERIOD))

$(SLICE_DIR)/5_1_repair.odb: $(SLICE_DIR)/repair.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo timing repair of $(SLICE) on its clock tree
	@$(SLICE_ROUTE_ENV) CORNERS="slow fast" SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/5_1_repair.log flow/scripts/cts_repair.tcl
	@grep -E '^5_1_repair (slow|fast)' $(SLICE_DIR)/logs/5_1_repair.log

# global route
$(SLICE_DIR)/groute.stamp: $(SLICE_DIR)/5_1_repair.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/groute.tcl,$(SLICE_ROUTING_ADJUSTMENT) $(SLICE_SETUP_MARGIN) $(SLICE_HOLD_MARGIN) $(FLOW_PERIOD))

$(SLICE_DIR)/6_groute.odb: $(SLICE_DIR)/groute.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo global route of $(SLICE)
	@$(SLICE_ROUTE_ENV) CORNERS="slow fast" ROUTING_ADJUSTMENT="$(SLICE_ROUTING_ADJUSTMENT)" \
	  SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/6_groute.log flow/scripts/groute.tcl
	@grep -E '^6_groute(_before_repair)? (slow|fast):' $(SLICE_DIR)/logs/6_groute.log

# detailed route and fill
$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/6_groute.odb FORCE
	$(call hash_stamp,$@,$< flow/scripts/load.tcl flow/scripts/route.tcl,$(SLICE_FILL_CELLS))

$(SLICE_DIR)/7_route.odb: $(SLICE_DIR)/route.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo detailed route of $(SLICE)
	@$(SLICE_ROUTE_ENV) CORNERS=slow FILL_CELLS="$(SLICE_FILL_CELLS)" \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/7_route.log flow/scripts/route.tcl

# ECO on the routed database: port and long nets repaired for slew with extracted parasitics,
# the last hold misses mended with delay cells, and the changed nets routed again
$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/7_route.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/eco.tcl,$(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_HOLD_MARGIN) $(SLICE_ECO_SLEW_MARGIN) $(ECO_HOLD_DELAY_CELLS) $(SLICE_FILL_CELLS) $(FLOW_PERIOD))

$(SLICE_DIR)/7_1_eco.odb: $(SLICE_DIR)/eco.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo ECO of $(SLICE)
	@$(SLICE_ROUTE_ENV) CORNERS="slow fast" ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
	  HOLD_DELAY_CELLS="$(ECO_HOLD_DELAY_CELLS)" FILL_CELLS="$(SLICE_FILL_CELLS)" \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/7_1_eco.log flow/scripts/eco.tcl
	@grep -E '^(7_1_eco_before (slow|fast):|eco:)' $(SLICE_DIR)/logs/7_1_eco.log

# final database, netlist and extracted parasitics
$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/7_1_eco.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl flow/scripts/final.tcl,$(FLOW_PERIOD))

$(SLICE_DIR)/8_final.odb: $(SLICE_DIR)/final.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo final database of $(SLICE)
	@$(SLICE_ROUTE_ENV) CORNERS="slow fast" \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/8_final.log flow/scripts/final.tcl
	@grep -E '^8_final (slow|fast):' $(SLICE_DIR)/logs/8_final.log

$(SLICE_DIR)/8_final.def $(SLICE_DIR)/8_final.spef: $(SLICE_DIR)/8_final.odb

# GDS with the kit's cells kept as instances; the counter macros have no layout
$(SLICE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(SLICE_REPAIR_LEFS) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/8_final.gds: $(SLICE_DIR)/8_final.def $(SLICE_DIR)/8_final.odb $(SLICE_DIR)/klayout.lyt | $(SLICE_DIR)/logs
	@echo GDS of $(SLICE)
	@GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(SLICE) -rd in_def=$< \
	  -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/8_gds.log 2>&1 || \
	  { tail -n 20 $(SLICE_DIR)/logs/8_gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# abstract and timing views for the top level, one openroad session per corner
$(SLICE_DIR)/views.stamp: $(SLICE_VIEW_SOURCE) FORCE
	$(call hash_stamp,$@,$< $(SLICE_VIEW_SPEF) $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/views.tcl,$(FLOW_PERIOD))

$(SLICE_DIR)/$(SLICE).lef: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo abstract of $(SLICE)
	@$(SLICE_ENV) CORNERS=typical VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lef \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/views_lef.log flow/scripts/views.tcl

$(SLICE_DIR)/$(SLICE)_%.lib: $(SLICE_DIR)/views.stamp | $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo $* timing view of $(SLICE)
	@$(SLICE_ROUTE_ENV) CORNERS=$* VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW=lib \
	  $(OPENROAD_RUN) -log $(SLICE_DIR)/logs/views_$*.log flow/scripts/views.tcl

# continuous integration: every mode's constraints on the placed slice, then its layout
ci-slice: $(SLICE_DIR)/4_1_spares.odb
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

check-floorplan: $(SLICE_DIR)/4_1_spares.odb $(SLICE_DIR)/flow_settings.txt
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

slice-route-image: $(SLICE_DIR)/8_final.odb
	@$(SLICE_ENV) CORNERS=slow IMAGE_SOURCE=$< IMAGE=runs/fic_slice_route.png IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/scripts/image.tcl

clean-slice:
	rm -rf $(SLICE_DIR)
