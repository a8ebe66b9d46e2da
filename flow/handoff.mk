# hand-off views of the block, with the views of the slice that it was built with

# The views are taken from the routed databases as they stand and never rebuild them, so a
# hand-off always describes the layout that was signed off. make signoff builds those first.
# An ECO of the top points these four at its own database.
HANDOFF_TOP_ODB ?= $(TOP_DIR)/8_final.odb
HANDOFF_TOP_V ?= $(TOP_DIR)/8_final.v
HANDOFF_TOP_SPEF ?= $(TOP_DIR)/8_final.spef
HANDOFF_TOP_GDS ?= $(TOP_DIR)/8_final.gds
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_V) $(HANDOFF_TOP_SPEF) $(TOP_DIR)/1_synth.v
HANDOFF_SLICE_SOURCES := $(addprefix $(TOP_SLICE_SOURCE)/,8_final.odb 8_final.v 8_final.spef) \
  $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) $(foreach corner,slow fast typical,$(call TOP_SLICE_LIB,$(corner))) \
  $(TOP_SLICE_SOURCE)/1_synth.v

.PHONY: handoff-views

# The flow's environments carry its own period (800 ps). Every file of the hand-off that is not
# named for the 800 ps grade is written at 941 ps, so its rules set the period again.
HANDOFF_PERIOD := CORE_PERIOD_PS=941

$(HANDOFF_DIR)/sources.stamp: FORCE
	@mkdir -p $(HANDOFF_DIR)
	@test $(HANDOFF_TOP_SPEF) -nt $(HANDOFF_TOP_ODB) -a $(HANDOFF_TOP_GDS) -nt $(HANDOFF_TOP_ODB) || \
	  { echo "$(HANDOFF_TOP_ODB) has no complete routed top beside it"; exit 1; }
	@cd $(TOP_SLICE_VIEWS) && md5sum --quiet -c sources.md5 || \
	  { echo "$(TOP_SLICE_VIEWS) differs from the slice views that the top was built with"; exit 1; }
	$(call hash_stamp,$@,$(HANDOFF_TOP_SOURCES) $(HANDOFF_SLICE_SOURCES))

# layout: the top's GDS already holds the slice's, which must be placed four times
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/sources.stamp flow/handoff/gds_cells.py
	cp $(HANDOFF_TOP_GDS) $@.tmp
	klayout -b -r flow/handoff/gds_cells.py -rd gds=$@.tmp -rd top=$(TOP) -rd block=$(SLICE) -rd count=4 \
	  > $(HANDOFF_DIR)/gds_cells.log 2>&1 || { cat $(HANDOFF_DIR)/gds_cells.log; exit 1; }
	@cat $(HANDOFF_DIR)/gds_cells.log
	mv $@.tmp $@

$(HANDOFF_DIR)/$(SLICE).gds: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_GDS) $@

# abstracts: the top's own, and the trimmed slice abstract that the top was placed and routed with
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/sources.stamp flow/scripts/views.tcl
	@echo abstract of $(TOP)
	@$(TOP_ENV) $(HANDOFF_PERIOD) BUILD_DIR=$(HANDOFF_DIR) CORNERS=typical VIEW_SOURCE=$(HANDOFF_TOP_ODB) VIEW=lef \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/views_lef.log flow/scripts/views.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/views_lef.log; exit 1; }
	@test -s $@

$(HANDOFF_DIR)/$(SLICE).lef: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_LEF) $@

# Timing models. write_timing_model gives each view its pins, pin limits and clock latency, one
# openroad session per corner and side, because with several corners loaded every view gets the
# slow delays. Each level's views hold for a range of clock transitions at clk in ps, fastest
# and slowest, which the integration notes give (section Hand-off views). The early view is
# written with the fastest edge and the late view with the slowest, and clk gets a
# max_transition no larger than the slowest. The top's range runs from the fastest edge that one
# buffer of the kit gives at clk to the edge of the sign-off driver. The slices' range holds what
# the top's tree delivers at the four slices' clock pins with about 10 ps to spare at each end,
# so that a rebuilt tree stays inside it. The top's views time the slices through the slice
# views of the hand-off, with which the top is also signed off.
HANDOFF_TOP_CLOCK_RANGE_slow := 15 80
HANDOFF_TOP_CLOCK_RANGE_fast := 5 40
HANDOFF_TOP_CLOCK_RANGE_typical := 10 55
HANDOFF_SLICE_CLOCK_RANGE_slow := 40 70
HANDOFF_SLICE_CLOCK_RANGE_fast := 30 60
HANDOFF_SLICE_CLOCK_RANGE_typical := 35 65
HANDOFF_SIDE_EDGE_early := 1
HANDOFF_SIDE_EDGE_late := 2
handoff_clock_edge = $(word $(HANDOFF_SIDE_EDGE_$(3)),$(HANDOFF_$(1)_CLOCK_RANGE_$(2)))
HANDOFF_CORNERS := slow fast typical
HANDOFF_SIDES := early late

# Every arc is then timed again on its level, one sta session per corner and side: the late
# views take the max side and the early views the min side. Checks are indexed by the data
# transition at the input (ps) and clock to output by the load at the output (fF).
HANDOFF_DELAY_SIDE_late := max
HANDOFF_DELAY_SIDE_early := min
HANDOFF_TRANSITIONS := 5 10 20 40 80 160 320
HANDOFF_LOADS := 0.5 1 2 4 8 16 32 64 128

# Sign-off of the top reads the slice through one file per corner: the late view at the slow
# and typical corners, and the early view at the fast one.
HANDOFF_CORNER_SIDE_slow := late
HANDOFF_CORNER_SIDE_fast := early
HANDOFF_CORNER_SIDE_typical := late

HANDOFF_SLICE_LIBS_slow = $(STD_LIBS_SLOW) $(call slice_repair_libs,SS) $(SLICE_MACRO_LIBS)
HANDOFF_SLICE_LIBS_fast = $(STD_LIBS_FAST) $(call slice_repair_libs,FF) $(SLICE_MACRO_LIBS)
HANDOFF_SLICE_LIBS_typical = $(STD_LIBS_TYPICAL) $(call slice_repair_libs,TT) $(SLICE_MACRO_LIBS)
HANDOFF_TOP_LIBS_slow = $(STD_LIBS_SLOW) $(call top_repair_libs,SS) $(TOP_MACRO_LIB)
HANDOFF_TOP_LIBS_fast = $(STD_LIBS_FAST) $(call top_repair_libs,FF) $(TOP_MACRO_LIB)
HANDOFF_TOP_LIBS_typical = $(STD_LIBS_TYPICAL) $(call top_repair_libs,TT) $(TOP_MACRO_LIB)

# The top takes rst_n asynchronously and bounds its wire instead of timing it against clk
# (integration notes, Port budgets), so the top's views give it no arc.
HANDOFF_TOP_ASYNC := rst_n

# The slice views are written from the func constraints with the case value on bist_en lifted,
# so that they carry the arcs of bist_start, which bist_en gates inside, and of bist_en itself.
# The top holds the slices' bist_en pins at each mode's value.
HANDOFF_SLICE_FREE_PORTS := bist_en

# each level at one corner, as flow/handoff/ times it from its routed netlist and parasitics,
# the top with the slice's early and late views
handoff_slice_timing = $(HANDOFF_PERIOD) PORT_LEVEL=$(SLICE) PORT_CORNER=$(1) PORT_LIBS="$(HANDOFF_SLICE_LIBS_$(1))" \
  PORT_SDC=constraints/$(SLICE).func.sdc PORT_FREE_PORTS="$(HANDOFF_SLICE_FREE_PORTS)" PORT_CLOCK_TRANSITIONS="$(HANDOFF_SLICE_CLOCK_RANGE_$(1))" \
  PORT_NETLIST=$(TOP_SLICE_SOURCE)/8_final.v PORT_SPEF=$(TOP_SLICE_SOURCE)/8_final.spef
handoff_top_timing = $(HANDOFF_PERIOD) PORT_LEVEL=$(TOP) PORT_CORNER=$(1) PORT_LIBS="$(HANDOFF_TOP_LIBS_$(1))" \
  PORT_EARLY_LIBS=$(call HANDOFF_SLICE_SIDE_LIB,$(1),early) PORT_LATE_LIBS=$(call HANDOFF_SLICE_SIDE_LIB,$(1),late) \
  PORT_SDC=constraints/$(TOP).func.sdc PORT_CLOCK_TRANSITIONS="$(HANDOFF_TOP_CLOCK_RANGE_$(1))" \
  PORT_NETLIST=$(HANDOFF_TOP_V) PORT_SPEF=$(HANDOFF_TOP_SPEF) PORT_ASYNC="$(HANDOFF_TOP_ASYNC)"
HANDOFF_TABLE_SCRIPTS := flow/handoff/level_load.tcl flow/handoff/view_tables.tcl
handoff_tables = VIEW_DELAY_SIDE=$(HANDOFF_DELAY_SIDE_$(3)) VIEW_TRANSITIONS="$(HANDOFF_TRANSITIONS)" \
  VIEW_LOADS="$(HANDOFF_LOADS)" VIEW_CLOCK_TRANSITION=$(call handoff_clock_edge,$(1),$(2),$(3))

.PHONY: handoff-slice-views
handoff-slice-views: $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SLICE_LIB,$(corner)) \
  $(foreach side,$(HANDOFF_SIDES),$(call HANDOFF_SLICE_SIDE_LIB,$(corner),$(side))))

# the slice views are rewritten when the routed slice, its constraints or a clock range changes
$(HANDOFF_SLICE_VIEWS)/sources.stamp: $(TOP_SLICE_LEF) FORCE
	@mkdir -p $(@D)
	@cd $(TOP_SLICE_VIEWS) && md5sum --quiet -c sources.md5 || \
	  { echo "$(TOP_SLICE_VIEWS) differs from the slice views that the top was built with"; exit 1; }
	$(call hash_stamp,$@,$(addprefix $(TOP_SLICE_SOURCE)/,8_final.odb 8_final.v 8_final.spef) $(SLICE_SDC) \
	  flow/scripts/load.tcl flow/scripts/views.tcl,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_CLOCK_RANGE_$(corner))) $(HANDOFF_SLICE_FREE_PORTS))

# write_timing_model's view with the pin limits first, then its arcs timed again on the routed slice
define handoff_slice_raw
$(HANDOFF_SLICE_VIEWS)/raw/$(1)/$(SLICE)_%.lib: $(HANDOFF_SLICE_VIEWS)/sources.stamp
	@mkdir -p $$(@D)
	@echo $$* $(1) timing view of $(SLICE), $$(call handoff_clock_edge,SLICE,$$*,$(1)) ps at clk
	@$$(SLICE_ROUTE_ENV) $$(HANDOFF_PERIOD) BUILD_DIR=$$(@D) CORNERS=$$* VIEW_SOURCE=$$(TOP_SLICE_SOURCE)/8_final.odb \
	  VIEW_SPEF=$$(TOP_SLICE_SOURCE)/8_final.spef VIEW=lib VIEW_FREE_PORTS="$$(HANDOFF_SLICE_FREE_PORTS)" \
	  VIEW_CLOCK_TRANSITION=$$(call handoff_clock_edge,SLICE,$$*,$(1)) \
	  VIEW_CLOCK_LIMIT=$$(call handoff_clock_edge,SLICE,$$*,late) \
	  $$(OPENROAD_RUN) -log $$(@D)/views_$$*.log flow/scripts/views.tcl > /dev/null || \
	  { tail -n 20 $$(@D)/views_$$*.log; exit 1; }
	@test -s $$@
endef
$(foreach side,$(HANDOFF_SIDES),$(eval $(call handoff_slice_raw,$(side))))

define handoff_slice_view
$(call HANDOFF_SLICE_SIDE_LIB,$(1),$(2)): $(HANDOFF_SLICE_VIEWS)/raw/$(2)/$(SLICE)_$(1).lib $(HANDOFF_TABLE_SCRIPTS)
	@$$(call handoff_slice_timing,$(1)) $$(call handoff_tables,SLICE,$(1),$(2)) VIEW_RAW=$$< VIEW_OUTPUT=$$@.tmp VIEW_LIBRARY=$(SLICE)_$(1)_$(2) \
	  $$(STA_RUN) flow/handoff/view_tables.tcl > $$(@D)/tables_$(1)_$(2).log 2>&1 || { tail -n 20 $$(@D)/tables_$(1)_$(2).log; exit 1; }
	@tail -n 1 $$(@D)/tables_$(1)_$(2).log
	@mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(eval $(call handoff_slice_view,$(corner),$(side)))))

# one file per corner for sign-off
define handoff_corner_lib
$(call HANDOFF_SLICE_LIB,$(1)): $(call HANDOFF_SLICE_SIDE_LIB,$(1),$(HANDOFF_CORNER_SIDE_$(1)))
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_lib,$(corner))))

$(HANDOFF_DIR)/$(SLICE)_%.lib: $(HANDOFF_SLICE_VIEWS)/$(SLICE)_%.lib
	cp $< $@

HANDOFF_TOP_VIEW_ENV = $(TOP_ENV) $(HANDOFF_PERIOD) LIBS_SLOW="$(HANDOFF_TOP_LIBS_slow) $(call HANDOFF_SLICE_LIB,slow)" \
  LIBS_FAST="$(HANDOFF_TOP_LIBS_fast) $(call HANDOFF_SLICE_LIB,fast)" \
  LIBS_TYPICAL="$(HANDOFF_TOP_LIBS_typical) $(call HANDOFF_SLICE_LIB,typical)"

$(HANDOFF_DIR)/views.stamp: $(HANDOFF_DIR)/sources.stamp FORCE
	$(call hash_stamp,$@,$< $(TOP_SDC) flow/scripts/load.tcl flow/scripts/views.tcl,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_CLOCK_RANGE_$(corner))))

# The raw view reads the slice's file of its corner, whose pin limits bound the top's inputs
# that run straight to a slice.
define handoff_top_raw
$(HANDOFF_DIR)/raw/$(1)/$(TOP)_%.lib: $(HANDOFF_DIR)/views.stamp $(call HANDOFF_SLICE_LIB,%)
	@mkdir -p $$(@D)
	@echo $$* $(1) timing view of $(TOP), $$(call handoff_clock_edge,TOP,$$*,$(1)) ps at clk
	@$$(HANDOFF_TOP_VIEW_ENV) BUILD_DIR=$$(@D) CORNERS=$$* VIEW_SOURCE=$$(HANDOFF_TOP_ODB) \
	  VIEW_SPEF=$$(HANDOFF_TOP_SPEF) VIEW=lib VIEW_CLOCK_TRANSITION=$$(call handoff_clock_edge,TOP,$$*,$(1)) \
	  VIEW_CLOCK_LIMIT=$$(call handoff_clock_edge,TOP,$$*,late) \
	  $$(OPENROAD_RUN) -log $$(@D)/views_$$*.log flow/scripts/views.tcl > /dev/null || \
	  { tail -n 20 $$(@D)/views_$$*.log; exit 1; }
	@test -s $$@
endef
$(foreach side,$(HANDOFF_SIDES),$(eval $(call handoff_top_raw,$(side))))

define handoff_top_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/raw/$(2)/$(TOP)_$(1).lib $(HANDOFF_TABLE_SCRIPTS) \
  $(foreach side,$(HANDOFF_SIDES),$(call HANDOFF_SLICE_SIDE_LIB,$(1),$(side)))
	@$$(call handoff_top_timing,$(1)) $$(call handoff_tables,TOP,$(1),$(2)) VIEW_RAW=$$< VIEW_OUTPUT=$$@.tmp VIEW_LIBRARY=$(TOP)_$(1)_$(2) \
	  $$(STA_RUN) flow/handoff/view_tables.tcl > $(HANDOFF_DIR)/tables_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/tables_$(1)_$(2).log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/tables_$(1)_$(2).log
	@mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(eval $(call handoff_top_view,$(corner),$(side)))))

# netlists: routed with stitched scan chains, and synthesized before the flow swaps in scan flops
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/sources.stamp
	cp $(HANDOFF_TOP_V) $@

$(HANDOFF_DIR)/$(TOP)_noscan.v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_DIR)/1_synth.v $@

$(HANDOFF_DIR)/$(SLICE).v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/8_final.v $@

$(HANDOFF_DIR)/$(SLICE)_noscan.v: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/1_synth.v $@

# parasitics: the kit has one extraction rule set, so one file serves both corners
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_DIR)/sources.stamp
	cp $(HANDOFF_TOP_SPEF) $@

$(HANDOFF_DIR)/$(SLICE).spef: $(HANDOFF_DIR)/sources.stamp
	cp $(TOP_SLICE_SOURCE)/8_final.spef $@

# constraints of each mode, in plain SDC, each file held to the period of its grade
handoff_sdc_period = grep -Eq '^create_clock .*-period $(2)\.0* ' $(1) || \
  { echo "$(1) does not give core_clk a period of $(2) ps"; grep '^create_clock' $(1); rm -f $(1); exit 1; }

$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_DIR)/sources.stamp flow/$(TOP)/handoff_sdc.tcl $(TOP_SDC)
	@echo $* constraints of $(TOP)
	@$(TOP_ENV) $(HANDOFF_PERIOD) CORNERS=slow HANDOFF_SOURCE=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/sdc_$*.log flow/$(TOP)/handoff_sdc.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	@$(call handoff_sdc_period,$@,$(if $(filter shift,$*),5000,941))

# the 1.25 GHz grade's constraints of func and bist; shift is the same at both grades
$(HANDOFF_DIR)/$(TOP)_1g25.%.sdc: $(HANDOFF_DIR)/sources.stamp flow/$(TOP)/handoff_sdc.tcl $(TOP_SDC)
	@echo $* constraints of $(TOP) at 800 ps
	@$(TOP_ENV) CORE_PERIOD_PS=800 CORNERS=slow HANDOFF_SOURCE=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(OPENROAD_RUN) -log $(HANDOFF_DIR)/sdc_1g25_$*.log flow/$(TOP)/handoff_sdc.tcl > /dev/null || \
	  { tail -n 20 $(HANDOFF_DIR)/sdc_1g25_$*.log; exit 1; }
	@$(call handoff_sdc_period,$@,800)

# Slice budgets from the flat design, one sta session per corner. The flat SPEF is taken as
# check-flat-timing left it, and must be newer than both levels' parasitics.
BUDGET_DIR = $(HANDOFF_DIR)/budget

$(BUDGET_DIR)/$(SLICE)_%.txt: $(HANDOFF_DIR)/sources.stamp flow/handoff/slice_budget.tcl flow/$(TOP)/flat_load.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).common.sdc
	@mkdir -p $(@D)
	@test $(FLAT_SPEF) -nt $(FLAT_TOP_SPEF) -a $(FLAT_SPEF) -nt $(FLAT_SLICE_SPEF) || \
	  { echo "$(FLAT_SPEF) is older than the routed levels; make check-flat-timing merges it"; exit 1; }
	@echo slice budget at the $* corner
	@$(FLAT_ENV) $(HANDOFF_PERIOD) FLAT_CORNER=$* FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_$*)" \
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

# the same at 800 ps, where the outputs' required times move with the period
$(BUDGET_DIR)/1g25/$(SLICE)_%.txt: $(HANDOFF_DIR)/sources.stamp flow/handoff/slice_budget.tcl flow/$(TOP)/flat_load.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).common.sdc
	@mkdir -p $(@D)
	@test $(FLAT_SPEF) -nt $(FLAT_TOP_SPEF) -a $(FLAT_SPEF) -nt $(FLAT_SLICE_SPEF) || \
	  { echo "$(FLAT_SPEF) is older than the routed levels; make check-flat-timing merges it"; exit 1; }
	@echo slice budget at the $* corner at 800 ps
	@$(FLAT_ENV) CORE_PERIOD_PS=800 FLAT_CORNER=$* FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_$*)" \
	  BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF) BUDGET_OUTPUT=$@.tmp \
	  $(STA_RUN) flow/handoff/slice_budget.tcl > $(BUDGET_DIR)/1g25/$*.log 2>&1 || { tail -n 20 $(BUDGET_DIR)/1g25/$*.log; exit 1; }
	@tail -n 1 $(BUDGET_DIR)/1g25/$*.log
	@mv $@.tmp $@

$(HANDOFF_DIR)/$(SLICE)_1g25.budget.sdc: $(BUDGET_DIR)/1g25/$(SLICE)_slow.txt $(BUDGET_DIR)/1g25/$(SLICE)_fast.txt flow/handoff/budget_sdc.tcl
	tclsh flow/handoff/budget_sdc.tcl $(BUDGET_DIR)/1g25/$(SLICE)_slow.txt $(BUDGET_DIR)/1g25/$(SLICE)_fast.txt $(BUDGET_DIR)/1g25/$(SLICE)_1g25.budget
	cp $(addprefix $(BUDGET_DIR)/1g25/$(SLICE)_1g25.budget,.slow.sdc .fast.sdc .txt) $(HANDOFF_DIR)/
	cp $(BUDGET_DIR)/1g25/$(SLICE)_1g25.budget.sdc $@

$(HANDOFF_DIR)/$(SLICE)_1g25.budget.slow.sdc $(HANDOFF_DIR)/$(SLICE)_1g25.budget.fast.sdc: $(HANDOFF_DIR)/$(SLICE)_1g25.budget.sdc
	@test -f $@

# Each level's clock range must hold what the top delivers with its sign-off constraints.
HANDOFF_CLOCK_LIBS_slow = $(STD_LIBS_SLOW) $(call top_repair_libs,SS) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,slow)
HANDOFF_CLOCK_LIBS_fast = $(STD_LIBS_FAST) $(call top_repair_libs,FF) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,fast)
HANDOFF_CLOCK_LIBS_typical = $(STD_LIBS_TYPICAL) $(call top_repair_libs,TT) $(TOP_MACRO_LIB) $(call TOP_SLICE_LIB,typical)

$(HANDOFF_DIR)/clock_transition_%.txt: $(HANDOFF_DIR)/views.stamp $(HANDOFF_SLICE_VIEWS)/sources.stamp \
  flow/handoff/clock_transition.tcl
	@CLOCK_CORNER=$* CLOCK_LIBS="$(HANDOFF_CLOCK_LIBS_$*)" CLOCK_NETLIST=$(HANDOFF_TOP_V) CLOCK_SPEF=$(HANDOFF_TOP_SPEF) \
	  CLOCK_TOP=$(TOP) CLOCK_SLICE=$(SLICE) CLOCK_SDC=constraints/$(TOP).func.sdc \
	  CLOCK_TOP_RANGE="$(HANDOFF_TOP_CLOCK_RANGE_$*)" CLOCK_SLICE_RANGE="$(HANDOFF_SLICE_CLOCK_RANGE_$*)" CLOCK_SLICE_COUNT=4 \
	  $(STA_RUN) flow/handoff/clock_transition.tcl > $(@:.txt=.log) 2>&1 || { tail -n 4 $(@:.txt=.log); exit 1; }
	@grep '^clock transition' $(@:.txt=.log) | tee $@

# Each view of the hand-off against its level, timed as the one cell of a wrapper and as the
# routed netlist with the same constraints, at three data transitions (ps) and two loads (fF)
# that fall between the points of the tables, and at both ends of the level's clock range. The
# early and late views of a corner are read together, as a user reads them. An arc optimistic
# beyond 5 ps fails unless flow/handoff/optimistic_arcs.txt gives its cause. The tables go into
# COMPARE_DIR, and the report and the table of every arc beside it (compare.txt and
# compare_pins.txt). The level's tables can be taken from another run (COMPARE_LEVEL_DIR).
COMPARE_DIR ?= $(HANDOFF_DIR)/compare
COMPARE_LEVEL_DIR ?= $(COMPARE_DIR)
COMPARE_TOP_VIEWS ?= $(HANDOFF_DIR)
COMPARE_SLICE_VIEWS ?= $(HANDOFF_DIR)
COMPARE_SLICE_EARLY ?= _early
COMPARE_SLICE_LATE ?= _late
COMPARE_KNOWN := flow/handoff/optimistic_arcs.txt
COMPARE_SCRIPTS := flow/handoff/level_load.tcl flow/handoff/port_timing.tcl
COMPARE_POINTS := PORT_TRANSITIONS="7 60 250" PORT_LOADS="3 20"

$(COMPARE_LEVEL_DIR)/$(TOP)_%_level.txt: $(HANDOFF_DIR)/views.stamp $(call HANDOFF_SLICE_SIDE_LIB,%,early) \
  $(call HANDOFF_SLICE_SIDE_LIB,%,late) $(COMPARE_SCRIPTS)
	@mkdir -p $(@D)
	@$(call handoff_top_timing,$*) $(COMPARE_POINTS) PORT_OUTPUT=$@ $(STA_RUN) flow/handoff/port_timing.tcl > $(@:.txt=.log) 2>&1 || \
	  { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

$(COMPARE_DIR)/$(TOP)_%_view.txt: $(COMPARE_TOP_VIEWS)/$(TOP)_%_early.lib $(COMPARE_TOP_VIEWS)/$(TOP)_%_late.lib \
  $(call HANDOFF_SLICE_SIDE_LIB,%,early) $(call HANDOFF_SLICE_SIDE_LIB,%,late) $(COMPARE_SCRIPTS)
	@mkdir -p $(@D)
	@$(call handoff_top_timing,$*) $(COMPARE_POINTS) PORT_VIEW_EARLY=$(COMPARE_TOP_VIEWS)/$(TOP)_$*_early.lib \
	  PORT_VIEW=$(COMPARE_TOP_VIEWS)/$(TOP)_$*_late.lib PORT_OUTPUT=$@ \
	  $(STA_RUN) flow/handoff/port_timing.tcl > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

$(COMPARE_LEVEL_DIR)/$(SLICE)_%_level.txt: $(HANDOFF_SLICE_VIEWS)/sources.stamp $(COMPARE_SCRIPTS)
	@mkdir -p $(@D)
	@$(call handoff_slice_timing,$*) $(COMPARE_POINTS) PORT_OUTPUT=$@ $(STA_RUN) flow/handoff/port_timing.tcl > $(@:.txt=.log) 2>&1 || \
	  { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

$(COMPARE_DIR)/$(SLICE)_%_view.txt: $(COMPARE_SLICE_VIEWS)/$(SLICE)_%$(COMPARE_SLICE_EARLY).lib \
  $(COMPARE_SLICE_VIEWS)/$(SLICE)_%$(COMPARE_SLICE_LATE).lib $(COMPARE_SCRIPTS)
	@mkdir -p $(@D)
	@$(call handoff_slice_timing,$*) $(COMPARE_POINTS) PORT_VIEW_EARLY=$(COMPARE_SLICE_VIEWS)/$(SLICE)_$*$(COMPARE_SLICE_EARLY).lib \
	  PORT_VIEW=$(COMPARE_SLICE_VIEWS)/$(SLICE)_$*$(COMPARE_SLICE_LATE).lib PORT_OUTPUT=$@ \
	  $(STA_RUN) flow/handoff/port_timing.tcl > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

.PHONY: handoff-compare handoff-compare-fault
handoff-compare: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clock_transition_$(corner).txt) \
  $(foreach level,$(TOP) $(SLICE),$(foreach corner,$(HANDOFF_CORNERS),$(COMPARE_LEVEL_DIR)/$(level)_$(corner)_level.txt \
    $(COMPARE_DIR)/$(level)_$(corner)_view.txt))
	@tclsh flow/handoff/compare_views.tcl $(COMPARE_KNOWN) $(COMPARE_LEVEL_DIR) $(COMPARE_DIR) $(TOP) $(SLICE)

# Two faults that handoff-compare must fail, both timed against the level tables of
# handoff-compare. The slice's one file per corner, read for both sides, gives the late clock to output for hold at
# the slow corner and the early one for setup at the fast corner. A copy of the slice's early
# views with the rising clock to output of one pin 10 ps later gives one optimistic early arc.
COMPARE_FAULT_PIN := dsc_valid
COMPARE_FAULT_DIR = $(HANDOFF_DIR)/compare_late_arc
handoff-compare-fault: $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(call HANDOFF_SLICE_SIDE_LIB,$(corner),$(side)))) \
  flow/handoff/shift_arc.tcl
	@rm -f $(HANDOFF_DIR)/compare_fault.txt $(COMPARE_FAULT_DIR)/compare.txt
	@if $(MAKE) -s handoff-compare COMPARE_DIR=$(HANDOFF_DIR)/compare_fault COMPARE_LEVEL_DIR=$(COMPARE_DIR) \
	  COMPARE_SLICE_EARLY= COMPARE_SLICE_LATE=; then \
	  echo "handoff-compare passed the slice's one view per corner read for both sides"; exit 1; \
	fi
	@grep -q '^$(SLICE) .* clock_to_output_early .* no cause listed' $(HANDOFF_DIR)/compare_fault.txt || \
	  { echo "handoff-compare failed the slice's one view per corner without an optimistic early arc"; exit 1; }
	@echo "handoff-compare failed the slice's one view per corner read for both sides, as it must"
	@mkdir -p $(COMPARE_FAULT_DIR)/views
	cp $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(call HANDOFF_SLICE_SIDE_LIB,$(corner),$(side)))) \
	  $(COMPARE_FAULT_DIR)/views/
	tclsh flow/handoff/shift_arc.tcl $(call HANDOFF_SLICE_SIDE_LIB,slow,early) $(COMPARE_FAULT_DIR)/views/$(SLICE)_slow_early.lib \
	  $(COMPARE_FAULT_PIN) 10
	@if $(MAKE) -s handoff-compare COMPARE_DIR=$(COMPARE_FAULT_DIR)/compare COMPARE_LEVEL_DIR=$(COMPARE_DIR) \
	  COMPARE_SLICE_VIEWS=$(COMPARE_FAULT_DIR)/views; then \
	  echo "handoff-compare passed an early view with one clock to output 10 ps late"; exit 1; \
	fi
	@sed -n '/^Arcs optimistic/,$$p' $(COMPARE_FAULT_DIR)/compare.txt | tail -n +2 > $(COMPARE_FAULT_DIR)/beyond.txt
	@grep -q '^$(SLICE) *slow *clock_to_output_early *$(COMPARE_FAULT_PIN) ' $(COMPARE_FAULT_DIR)/beyond.txt && \
	  test $$(wc -l < $(COMPARE_FAULT_DIR)/beyond.txt) -eq $$(grep -c '^$(SLICE) *slow *clock_to_output_early *$(COMPARE_FAULT_PIN) ' $(COMPARE_FAULT_DIR)/beyond.txt) || \
	  { echo "handoff-compare did not fail exactly on $(COMPARE_FAULT_PIN) early at the slow corner"; cat $(COMPARE_FAULT_DIR)/beyond.txt; exit 1; }
	@echo "handoff-compare failed an early view with one clock to output 10 ps late, as it must:"
	@cat $(COMPARE_FAULT_DIR)/beyond.txt

HANDOFF_VIEWS := $(foreach level,$(TOP) $(SLICE),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v _noscan.v .spef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(HANDOFF_DIR)/$(level)_$(corner)_$(side).lib))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(SLICE)_$(corner).lib) \
  $(foreach mode,func bist shift,$(HANDOFF_DIR)/$(TOP).$(mode).sdc) \
  $(foreach budget,budget budget.slow budget.fast,$(HANDOFF_DIR)/$(SLICE).$(budget).sdc) \
  $(foreach mode,func bist,$(HANDOFF_DIR)/$(TOP)_1g25.$(mode).sdc) \
  $(foreach budget,budget budget.slow budget.fast,$(HANDOFF_DIR)/$(SLICE)_1g25.$(budget).sdc)

# the chain description comes from the scan flow
handoff-views: $(HANDOFF_VIEWS) handoff-chains handoff-compare
	@test -s $(HANDOFF_DIR)/$(TOP).chains || { echo "no chain description at $(HANDOFF_DIR)/$(TOP).chains"; exit 1; }
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) $(SLICE).budget.txt $(SLICE)_1g25.budget.txt $(TOP).chains
