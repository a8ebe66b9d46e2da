# Post-release ECO on the released top: repeaters on the long nets into the slices' inputs.
# It starts from the routed top as make builds it, which stays exactly as released.
ECO_DIR := build/$(TOP)_eco
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_START := $(TOP_DIR)/8_final.odb
ECO_START_SPEF := $(TOP_DIR)/8_final.spef

# Liberty limit of the cells behind the slice inputs, and the share of it that a net may reach
ECO_SLEW_LIMIT := 320
ECO_SLEW_FRACTION := 0.9

# repeaters, the larger one above this estimated load in fF
ECO_BUFFER := BUFx4f_ASAP7_75t_R
ECO_BUFFER_LARGE := BUFx6f_ASAP7_75t_R
ECO_BUFFER_MAX_FF := 30

# free sites kept on each side of a repeater, in its own row and the rows above and below, and
# how far from its midpoint one may be placed
ECO_PADDING_SITES := 12
ECO_SEARCH_UM := 20

# top layer of the changed nets
ECO_MAX_LAYER := M5

# router passes in each round, and rounds that may add nets in the way of a repeater
ECO_ROUTE_ITERATIONS := 20
ECO_ROUTE_ROUNDS := 3

# The router's result follows its thread count, and the sign-off configuration lists what it
# touched, so the count is pinned.
ECO_THREADS := 6
ECO_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS)

ECO_ENV = $(TOP_ENV) BUILD_DIR=$(ECO_DIR) CORNERS="slow fast"

.PHONY: release-eco

release-eco: $(ECO_DIR)/9_eco.gds

$(ECO_DIR)/route.stamp: $(ECO_START) FORCE
	$(call hash_stamp,$@,$(ECO_START) $(ECO_START_SPEF) $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl eco/repeaters.tcl,$(ECO_SLEW_LIMIT) $(ECO_SLEW_FRACTION) $(ECO_BUFFER) $(ECO_BUFFER_LARGE) $(ECO_BUFFER_MAX_FF) $(ECO_PADDING_SITES) $(ECO_SEARCH_UM) $(ECO_THREADS) $(ECO_MAX_LAYER) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_ROUNDS) $(TOP_ROUTING_ADJUSTMENT) $(TOP_FILL_CELLS))

$(ECO_DIR)/9_eco_route.odb: $(ECO_DIR)/route.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo ECO of $(TOP): repeaters on the slice inputs
	@$(ECO_ENV) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_SLICE=$(SLICE) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_FRACTION=$(ECO_SLEW_FRACTION) \
	  ECO_BUFFER=$(ECO_BUFFER) ECO_BUFFER_LARGE=$(ECO_BUFFER_LARGE) ECO_BUFFER_MAX_FF=$(ECO_BUFFER_MAX_FF) \
	  ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_PADDING_SITES=$(ECO_PADDING_SITES) ECO_SEARCH_UM=$(ECO_SEARCH_UM) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  ROUTING_ADJUSTMENT="$(TOP_ROUTING_ADJUSTMENT)" FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(ECO_OPENROAD) -log $(ECO_DIR)/logs/9_eco_route.log eco/repeaters.tcl > $(ECO_DIR)/logs/9_eco_route.out 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(ECO_DIR)/logs/9_eco_route.out; exit 1; }
	@grep -E '^(eco_before (slow|fast):|eco:)' $(ECO_DIR)/logs/9_eco_route.log

$(ECO_DIR)/final.stamp: $(ECO_DIR)/9_eco_route.odb FORCE
	$(call hash_stamp,$@,$< $(TOP_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl eco/final.tcl)

# The chains are those of the released top, which the ECO leaves alone. The ECO's sign-off
# configuration must bound exactly the cells that it added and the nets whose wiring changed.
$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/final.stamp
	@echo final database of the ECO
	@$(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_DIR)/logs/9_eco.log eco/final.tcl > $(ECO_DIR)/logs/9_eco.out 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(ECO_DIR)/logs/9_eco.out; exit 1; }
	@grep -E '^9_eco (slow|fast):' $(ECO_DIR)/logs/9_eco.log
	cp $(TOP_DIR)/reports/scan_chains.rpt $(ECO_DIR)/reports/scan_chains.rpt
	python3 eco/eco_config.py --check --reports $(ECO_DIR)/reports --start-def $(TOP_DIR)/8_final.def \
	  --final-def $(ECO_DIR)/9_eco.def $(ECO_CONFIG)

$(ECO_DIR)/9_eco.def $(ECO_DIR)/9_eco.spef $(ECO_DIR)/9_eco.v: $(ECO_DIR)/9_eco.odb

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(TOP_MACRO_LEF) $(TOP_SLICE_LEF) --reference-dir $(ECO_DIR)

$(ECO_DIR)/9_eco.gds: $(ECO_DIR)/9_eco.def $(ECO_DIR)/klayout.lyt
	@echo GDS of the ECO
	@test -f $(TOP_SLICE_GDS) || { echo "no slice layout at $(TOP_SLICE_GDS)"; exit 1; }
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/9_gds.log 2>&1 || \
	  { tail -n 20 $(ECO_DIR)/logs/9_gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# the project's checks, on the ECO database
ECO_CHECK_VARS = FLAT_TOP_NETLIST=$(ECO_DIR)/9_eco.v FLAT_TOP_SPEF=$(ECO_DIR)/9_eco.spef FLAT_DIR=build/flat_eco \
  SCAN_TOP_SOURCE=$(ECO_DIR)/9_eco.odb DFT_DIR=build/dft_eco FLOORPLAN_TOP_ODB=$(ECO_DIR)/9_eco.odb \
  IR_TOP_REPORT=build/signoff/$(TOP)_eco/report.json

# the hand-off of the ECO's layout, with the slice budget from its flat timing
ECO_HANDOFF_VARS = HANDOFF_TOP_ODB=$(ECO_DIR)/9_eco.odb HANDOFF_TOP_V=$(ECO_DIR)/9_eco.v \
  HANDOFF_TOP_SPEF=$(ECO_DIR)/9_eco.spef HANDOFF_TOP_GDS=$(ECO_DIR)/9_eco.gds \
  FLAT_TOP_NETLIST=$(ECO_DIR)/9_eco.v FLAT_TOP_SPEF=$(ECO_DIR)/9_eco.spef FLAT_DIR=build/flat_eco

# Transition at the slice inputs that broke the limit in the released top's flat timing, before
# and after the ECO, from the flat checks' own logs and merged parasitics.
ECO_PIN_DIR := $(ECO_DIR)/pin_slews
ECO_PIN_BEFORE := build/flat_eco/fault_release

.PHONY: eco-pin-slews
eco-pin-slews:
	@mkdir -p $(ECO_PIN_DIR)
	@test -f $(ECO_PIN_BEFORE)/timing_func_slow.log -a -f build/flat_eco/$(TOP).spef || \
	  { echo "run make check-flat-timing check-flat-electrical-fault $(ECO_CHECK_VARS) first"; exit 1; }
	@awk '/^max slew/ { slew = 1; next } /^max (capacitance|fanout)/ { slew = 0 } slew && /VIOLATED/ { print $$1 }' \
	  $(ECO_PIN_BEFORE)/timing_func_slow.log | sort -u > $(ECO_PIN_DIR)/pins.txt
	@test -s $(ECO_PIN_DIR)/pins.txt || { echo "no violators in $(ECO_PIN_BEFORE)/timing_func_slow.log"; exit 1; }
	@for corner in slow fast; do \
	  libs="$(FLAT_LIBS_slow)"; test $$corner = fast && libs="$(FLAT_LIBS_fast)"; \
	  FLAT_NETLISTS="$(TOP_DIR)/8_final.v $(FLAT_SLICE_NETLIST)" FLAT_SPEF=$(ECO_PIN_BEFORE)/$(TOP).spef \
	    FLAT_CORNER=$$corner FLAT_LIBS="$$libs" PIN_LIST=$(ECO_PIN_DIR)/pins.txt \
	    $(STA_RUN) eco/pin_slews.tcl > $(ECO_PIN_DIR)/before_$$corner.log 2>&1 || exit 1; \
	  FLAT_NETLISTS="$(ECO_DIR)/9_eco.v $(FLAT_SLICE_NETLIST)" FLAT_SPEF=build/flat_eco/$(TOP).spef \
	    FLAT_CORNER=$$corner FLAT_LIBS="$$libs" PIN_LIST=$(ECO_PIN_DIR)/pins.txt \
	    $(STA_RUN) eco/pin_slews.tcl > $(ECO_PIN_DIR)/after_$$corner.log 2>&1 || exit 1; \
	done
	@python3 eco/pin_table.py $(ECO_PIN_DIR) | tee $(ECO_PIN_DIR)/table.txt

# picture of the ECO's layout for the run record
.PHONY: eco-route-image
eco-route-image: $(ECO_DIR)/9_eco.odb
	@$(TOP_ENV) CORNERS=slow IMAGE_SOURCE=$< IMAGE=runs/fic_top_eco_route.png IMAGE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit flow/$(TOP)/image.tcl
