# Release 1.2: the routed top of the release 1.1 ECO, unchanged, around the slice of the release 1.2
# ECO (eco/slice.mk), signed off against that slice's layout and timing views.
TOP_1_2_DIR := build/fic_top_1_2
TOP_1_2_CONFIG := signoff/fic_top_1_2.toml
SLICE_1_2_VIEWS := build/handoff_1_2/slice_views

.PHONY: design-1-2 gds-top-1-2 top-1-2-config

# design file of release 1.2 of the top, with the patched RTL, kept in step with design.json
design-1-2:
	python3 eco/slice_design.py design.json design_1_2.json

$(TOP_1_2_DIR)/design.check: design.json design_1_2.json eco/slice_design.py
	@mkdir -p $(@D)
	python3 eco/slice_design.py --check design.json design_1_2.json
	@touch $@

# the configuration follows the release 1.1 ECO's, which the check keeps in step
top-1-2-config:
	python3 eco/top_1_2_config.py signoff/fic_top_eco.toml $(TOP_1_2_CONFIG)

$(TOP_1_2_DIR)/config.check: signoff/fic_top_eco.toml $(TOP_1_2_CONFIG) eco/top_1_2_config.py
	@mkdir -p $(@D)
	python3 eco/top_1_2_config.py signoff/fic_top_eco.toml $(@D)/fic_top_1_2.toml
	@cmp -s $(@D)/fic_top_1_2.toml $(TOP_1_2_CONFIG) || \
	  { echo "$(TOP_1_2_CONFIG) is out of step with signoff/fic_top_eco.toml: make top-1-2-config"; exit 1; }
	@touch $@

# The top's layout is the release 1.1 ECO's, streamed again with the slice layout of release 1.2.
TOP_1_2_GDS_FILES = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(SLICE_ECO_DIR)/9_eco.gds

gds-top-1-2: $(TOP_1_2_DIR)/9_eco.gds $(TOP_1_2_DIR)/9_eco.odb

# a copy, which sign-off holds to the release 1.1 database under [frozen]
$(TOP_1_2_DIR)/9_eco.odb: $(ECO_DIR)/9_eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_1_2_DIR)/9_eco.gds: $(ECO_DIR)/9_eco.def $(ECO_DIR)/klayout.lyt $(SLICE_ECO_DIR)/9_eco.gds $(TOP_1_2_DIR)/config.check \
  $(TOP_1_2_DIR)/design.check
	@mkdir -p $(@D)/logs
	@echo GDS of the release 1.2 top
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_1_2_GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/9_gds.log 2>&1 || \
	  { tail -n 20 $(@D)/logs/9_gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# the project's checks, on the databases of release 1.2
CHECK_1_2_VARS = FLAT_TOP_NETLIST=$(ECO_DIR)/9_eco.v FLAT_TOP_SPEF=$(ECO_DIR)/9_eco.spef \
  FLAT_SLICE_NETLIST=$(SLICE_ECO_DIR)/9_eco.v FLAT_SLICE_SPEF=$(SLICE_ECO_DIR)/9_eco.spef FLAT_DIR=build/flat_1_2 \
  SCAN_TOP_SOURCE=$(ECO_DIR)/9_eco.odb SCAN_SLICE_SOURCE=$(SLICE_ECO_DIR)/9_eco.odb DFT_DIR=build/dft_1_2 \
  FLOORPLAN_TOP_ODB=$(ECO_DIR)/9_eco.odb RESET_X_DESIGN=design_1_2.json \
  IR_TOP_REPORT=build/signoff/fic_top_1_2/report.json IR_SLICE_REPORT=build/signoff/fic_slice_eco/report.json
