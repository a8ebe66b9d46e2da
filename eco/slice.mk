# Release 1.2 of the slice: link beats gated after their register, as a functional ECO on the
# released routed slice, which make still builds as released.
RTL_1_2_DIR := build/rtl_1_2
RTL_1_2_PATCHES := eco/fic_link_rx.patch
RTL_1_2_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/macros/*.v))

SLICE_1_2_DIR := build/$(SLICE)_1_2
SLICE_1_2_DESIGN := designs/$(SLICE)_1_2.json
SLICE_ECO_DIR := build/$(SLICE)_eco
SLICE_ECO_CONFIG := signoff/$(SLICE)_eco.toml
SLICE_ECO_START := $(SLICE_DIR)/8_final.odb
SLICE_ECO_START_SPEF := $(SLICE_DIR)/8_final.spef

# free sites kept on each side of a new gate in its own row, with the rows above and below free
# over the same span, and how far from its flop one may be placed
SLICE_ECO_PADDING_SITES := 8
SLICE_ECO_SEARCH_UM := 10
SLICE_ECO_GATE := OR2x2_ASAP7_75t_R

SLICE_ECO_ROUTE_ITERATIONS := 20
SLICE_ECO_ROUTE_ROUNDS := 3

# The router's result follows its thread count, and the sign-off configuration lists what it
# touched, so the count is pinned.
SLICE_ECO_THREADS := 4
SLICE_ECO_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(SLICE_ECO_THREADS)
SLICE_ECO_ENV = $(SLICE_ROUTE_ENV) BUILD_DIR=$(SLICE_ECO_DIR) CORNERS="slow fast"

.PHONY: rtl-1-2 synth-slice-1-2 slice-eco handoff-slice-views-1-2

rtl-1-2: $(RTL_1_2_DIR)/patched

synth-slice-1-2: $(SLICE_1_2_DIR)/1_synth.v

slice-eco: $(SLICE_ECO_DIR)/9_eco.gds

# patched copy of the release RTL
$(RTL_1_2_DIR)/rtl.stamp: FORCE
	$(call hash_stamp,$@,$(RTL_1_2_SOURCES) $(RTL_1_2_PATCHES))

$(RTL_1_2_DIR)/patched: $(RTL_1_2_DIR)/rtl.stamp
	@echo patched RTL of release 1.2
	@rm -rf $(RTL_1_2_DIR)/rtl
	@mkdir -p $(RTL_1_2_DIR)/rtl
	cp -r rtl/. $(RTL_1_2_DIR)/rtl/
	@for patch in $(RTL_1_2_PATCHES); do \
	  echo "patch -p0 < $$patch"; \
	  (cd $(RTL_1_2_DIR) && patch -p0 --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	python3 eco/slice_design.py --check $(SLICE_DESIGN) $(SLICE_1_2_DESIGN)
	@touch $@

# Netlist of release 1.2: the released synthesised netlist with the ECO's edit, so that its
# registers keep the names that the layout has. Sign-off compares it with the patched RTL (rtl) and
# with the ECO's layout (equiv). Synthesis of the patched RTL numbers its unnamed registers anew,
# and the equivalence check pairs registers by name.
$(SLICE_1_2_DIR)/synth.stamp: $(RTL_1_2_DIR)/patched FORCE
	$(call hash_stamp,$@,$(SLICE_DIR)/1_synth.v eco/bist_gate_netlist.tcl eco/bist_gate_find.tcl,$(SLICE_ECO_GATE) $(SC_LEFS) $(SLICE_REPAIR_LEFS) $(SLICE_MACRO_LEFS))

$(SLICE_1_2_DIR)/1_synth.v: $(SLICE_1_2_DIR)/synth.stamp
	@mkdir -p $(SLICE_1_2_DIR)/logs
	@echo netlist of $(SLICE) release 1.2
	@LEVEL=$(SLICE) SC_LEFS="$(SC_LEFS) $(SLICE_REPAIR_LEFS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	  ECO_NETLIST=$(SLICE_DIR)/1_synth.v ECO_NETLIST_OUT=$@ ECO_GATE=$(SLICE_ECO_GATE) \
	  $(OPENROAD_RUN) -log $(SLICE_1_2_DIR)/logs/1_synth.log eco/bist_gate_netlist.tcl > $(SLICE_1_2_DIR)/logs/1_synth.out 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(SLICE_1_2_DIR)/logs/1_synth.out; exit 1; }
	@grep '^eco netlist:' $(SLICE_1_2_DIR)/logs/1_synth.log

# gate and route on the released database
$(SLICE_ECO_DIR)/route.stamp: $(SLICE_ECO_START) FORCE
	$(call hash_stamp,$@,$(SLICE_ECO_START) $(SLICE_ECO_START_SPEF) $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl eco/bist_gate.tcl eco/bist_gate_find.tcl,$(SLICE_ECO_GATE) $(SLICE_ECO_PADDING_SITES) $(SLICE_ECO_SEARCH_UM) $(SLICE_ECO_ROUTE_ITERATIONS) $(SLICE_ECO_ROUTE_ROUNDS) $(SLICE_ECO_THREADS) $(SLICE_ROUTING_ADJUSTMENT) $(SLICE_FILL_CELLS))

$(SLICE_ECO_DIR)/9_eco_route.odb: $(SLICE_ECO_DIR)/route.stamp
	@mkdir -p $(SLICE_ECO_DIR)/logs $(SLICE_ECO_DIR)/reports
	@echo ECO of $(SLICE): link beats gated after their register
	@$(SLICE_ECO_ENV) ECO_START=$(SLICE_ECO_START) ECO_START_SPEF=$(SLICE_ECO_START_SPEF) \
	  ECO_GATE=$(SLICE_ECO_GATE) ECO_PADDING_SITES=$(SLICE_ECO_PADDING_SITES) ECO_SEARCH_UM=$(SLICE_ECO_SEARCH_UM) \
	  ECO_ROUTE_ITERATIONS=$(SLICE_ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(SLICE_ECO_ROUTE_ROUNDS) \
	  ROUTING_ADJUSTMENT="$(SLICE_ROUTING_ADJUSTMENT)" FILL_CELLS="$(SLICE_FILL_CELLS)" \
	  $(SLICE_ECO_OPENROAD) -log $(SLICE_ECO_DIR)/logs/9_eco_route.log eco/bist_gate.tcl > $(SLICE_ECO_DIR)/logs/9_eco_route.out 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(SLICE_ECO_DIR)/logs/9_eco_route.out; exit 1; }
	@grep -E '^(eco_before (slow|fast):|eco:)' $(SLICE_ECO_DIR)/logs/9_eco_route.log

$(SLICE_ECO_DIR)/final.stamp: $(SLICE_ECO_DIR)/9_eco_route.odb FORCE
	$(call hash_stamp,$@,$< $(SLICE_SDC) flow/scripts/load.tcl flow/scripts/stage_report.tcl eco/final.tcl)

# The scan chains are the released ones, which the ECO leaves alone. The sign-off configuration
# must bound exactly the cells that the ECO added and the nets whose wiring changed.
$(SLICE_ECO_DIR)/9_eco.odb: $(SLICE_ECO_DIR)/final.stamp
	@echo final database of the $(SLICE) ECO
	@$(SLICE_ECO_ENV) $(SLICE_ECO_OPENROAD) -log $(SLICE_ECO_DIR)/logs/9_eco.log eco/final.tcl > $(SLICE_ECO_DIR)/logs/9_eco.out 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(SLICE_ECO_DIR)/logs/9_eco.out; exit 1; }
	@grep -E '^9_eco (slow|fast):' $(SLICE_ECO_DIR)/logs/9_eco.log
	cp $(SLICE_DIR)/reports/scan_chains.rpt $(SLICE_ECO_DIR)/reports/scan_chains.rpt
	python3 eco/slice_config.py --check --reports $(SLICE_ECO_DIR)/reports --start-def $(SLICE_DIR)/8_final.def \
	  --final-def $(SLICE_ECO_DIR)/9_eco.def $(SLICE_ECO_CONFIG)

$(SLICE_ECO_DIR)/9_eco.def $(SLICE_ECO_DIR)/9_eco.spef $(SLICE_ECO_DIR)/9_eco.v: $(SLICE_ECO_DIR)/9_eco.odb

# The pins and layers of the slice are those of release 1.0, so the top keeps the abstract
# that it was built with, and only the timing views are written again.
$(SLICE_ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(SLICE_REPAIR_LEFS) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE_ECO_DIR)

$(SLICE_ECO_DIR)/9_eco.gds: $(SLICE_ECO_DIR)/9_eco.def $(SLICE_ECO_DIR)/klayout.lyt
	@echo GDS of the $(SLICE) ECO
	@GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(SLICE) -rd in_def=$< \
	  -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(SLICE_ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_ECO_DIR)/logs/9_gds.log 2>&1 || \
	  { tail -n 20 $(SLICE_ECO_DIR)/logs/9_gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# slice timing views of the ECO for the top, written as the hand-off writes the released ones
SLICE_ECO_VIEWS := build/handoff_1_2/slice_views

handoff-slice-views-1-2: $(SLICE_ECO_DIR)/9_eco.odb
	$(MAKE) handoff-slice-views HANDOFF_SLICE_VIEWS=$(SLICE_ECO_VIEWS) HANDOFF_SLICE_LAYOUT=$(SLICE_ECO_DIR)/9_eco
