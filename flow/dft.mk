DFT_DIR := build/dft

# routed databases, whose netlists are simulated shifting through every chain
SCAN_SLICE_SOURCE ?= $(SLICE_DIR)/8_final.odb
SCAN_TOP_SOURCE ?= $(TOP_DIR)/8_final.odb
SCAN_SLICE_DIR := $(DFT_DIR)/$(SLICE)
SCAN_TOP_DIR := $(DFT_DIR)/$(TOP)

.PHONY: check-scan check-scan-slice check-scan-top check-scan-fault check-reset-x check-reset-x-fault

# the flow stitches the chains in placement, so the check takes its netlist and chain report
define scan_netlist
	@mkdir -p $(@D)/reports
	SCAN_SOURCE=$< BUILD_DIR=$(@D) \
	  $(OPENROAD_RUN) -log $(@D)/netlist.log tests/scan/write_netlist.tcl
	cp $(<D)/reports/scan_chains.rpt $(@D)/reports/scan_chains.rpt
	@cat $(@D)/reports/scan_chains.rpt
endef

$(SCAN_SLICE_DIR)/scan.v: $(SCAN_SLICE_SOURCE) tests/scan/write_netlist.tcl
	$(scan_netlist)

$(SCAN_TOP_DIR)/scan.v: $(SCAN_TOP_SOURCE) tests/scan/write_netlist.tcl
	$(scan_netlist)

# scan shift through every chain
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(SCAN_SLICE_DIR)/scan.v
	tests/scan/scan_shift.sh $(SLICE) 16 $(SCAN_SLICE_DIR)/shift $(SCAN_SLICE_DIR)/reports/scan_chains.rpt $<

# The top's run holds all 72 chains, so the slice report is repeated at each slice's ports.
check-scan-top: $(SCAN_TOP_DIR)/scan.v $(SCAN_SLICE_DIR)/scan.v
	@mkdir -p $(SCAN_TOP_DIR)/shift
	@for slice in 0 1 2 3; do \
	  awk -v base=$$((16 * slice)) 'match($$0, /^scan_in\[[0-9]+\]/) { \
	    split($$0, field, /[][ ]+/); \
	    printf "scan_in[%d] scan_out[%d] %s %s\n", base + field[2], base + field[2], field[5], field[6] }' \
	    $(SCAN_SLICE_DIR)/reports/scan_chains.rpt; \
	done > $(SCAN_TOP_DIR)/shift/chains.txt
	@cat $(SCAN_TOP_DIR)/reports/scan_chains.rpt >> $(SCAN_TOP_DIR)/shift/chains.txt
	tests/scan/scan_shift.sh $(TOP) 72 $(SCAN_TOP_DIR)/shift $(SCAN_TOP_DIR)/shift/chains.txt \
	  $(SCAN_TOP_DIR)/scan.v $(SCAN_SLICE_DIR)/scan.v

# one cut link must fail the shift
check-scan-fault: $(SCAN_SLICE_DIR)/scan.v
	tclsh tests/scan/cut_chain.tcl $< $(SCAN_SLICE_DIR)/scan_cut.v
	@if tests/scan/scan_shift.sh $(SLICE) 16 $(SCAN_SLICE_DIR)/shift_cut \
	  $(SCAN_SLICE_DIR)/reports/scan_chains.rpt $(SCAN_SLICE_DIR)/scan_cut.v; then \
	  echo "check-scan passed a cut chain"; exit 1; \
	else \
	  echo "check-scan failed the cut chain, as it must"; \
	fi

# four-state reset of the top's rtl, every register starting unknown
RESET_X_DIR := $(DFT_DIR)/reset_x
RESET_X_RTL := $(shell python3 scripts/design_files.py files design.json signoff/$(TOP).toml)
RESET_X_SOURCES := tb/fic_plant_pkg.sv $(RESET_X_RTL) $(wildcard rtl/macros/*.v) tests/reset_x/reset_x_tb.sv

$(RESET_X_DIR)/%.vvp: $(RESET_X_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s reset_x_tb $(if $(findstring fault,$*),-DRESET_X_FAULT) $(RESET_X_SOURCES) \
	  > $(@D)/$*_iverilog.log 2>&1 || { cat $(@D)/$*_iverilog.log; exit 1; }

check-reset-x: $(RESET_X_DIR)/reset_x.vvp
	vvp -n $< | tee $(RESET_X_DIR)/reset_x.log
	@grep -q '^reset x: .* no unknown output$$' $(RESET_X_DIR)/reset_x.log

# a partition left out of reset must fail
check-reset-x-fault: $(RESET_X_DIR)/reset_x_fault.vvp
	@if vvp -n $< > $(RESET_X_DIR)/reset_x_fault.log && \
	  grep -q 'no unknown output$$' $(RESET_X_DIR)/reset_x_fault.log; then \
	  cat $(RESET_X_DIR)/reset_x_fault.log; echo "check-reset-x passed a partition without reset"; exit 1; \
	else \
	  cat $(RESET_X_DIR)/reset_x_fault.log; echo "check-reset-x failed the partition without reset, as it must"; \
	fi

# chain file for the pattern tool, traced through the routed netlists of the top (the ECO's, where
# the hand-off takes it) and of the slice that it was built with
HANDOFF_CHAINS ?= $(HANDOFF_DIR)/$(TOP).chains
HANDOFF_CHAINS_FAULT_DIR ?= $(DFT_DIR)/chains_fault
CHAIN_LEFS = $(SC_LEFS) $(SLICE_REPAIR_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEF)

define write_chains
python3 flow/$(TOP)/write_chains.py --top-netlist $(1) --slice-netlist $(2) \
	  --top-report $(TOP_DIR)/reports/scan_chains.rpt --slice-report $(TOP_SLICE_SOURCE)/scan_chains.rpt \
	  --lef $(CHAIN_LEFS) --output $(3)
endef

.PHONY: handoff-chains handoff-chains-fault
handoff-chains:
	@for file in $(HANDOFF_TOP_V) $(TOP_SLICE_SOURCE)/8_final.v $(TOP_SLICE_SOURCE)/scan_chains.rpt; do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(HANDOFF_CHAINS))
	@rm -f $(HANDOFF_CHAINS)
	$(call write_chains,$(HANDOFF_TOP_V),$(TOP_SLICE_SOURCE)/8_final.v,$(HANDOFF_CHAINS))

# one open SI in the slice must stop the chain file
handoff-chains-fault:
	@mkdir -p $(HANDOFF_CHAINS_FAULT_DIR)
	tclsh tests/scan/cut_chain.tcl $(TOP_SLICE_SOURCE)/8_final.v $(HANDOFF_CHAINS_FAULT_DIR)/slice_cut.v
	@if $(call write_chains,$(TOP_DIR)/8_final.v,$(HANDOFF_CHAINS_FAULT_DIR)/slice_cut.v,$(HANDOFF_CHAINS_FAULT_DIR)/cut.chains) \
	  2> $(HANDOFF_CHAINS_FAULT_DIR)/cut.log; then \
	  echo "write_chains.py passed a cut chain"; exit 1; \
	fi
	@cat $(HANDOFF_CHAINS_FAULT_DIR)/cut.log
	@grep -q 'cannot be followed' $(HANDOFF_CHAINS_FAULT_DIR)/cut.log || \
	  { echo "write_chains.py failed for another reason than the cut"; exit 1; }
	@echo "write_chains.py failed the cut chain, as it must"
