# Failing endpoints of the routed levels and of the flat design at a period, sorted into classes
# by cause. GRADE_BUILD names another build folder, such as an earlier release's.
GRADE_PERIOD ?= 800
GRADE_BUILD ?= build
GRADE_DIR ?= build/grade/$(GRADE_PERIOD)
GRADE_SLICE_VIEW ?= $(GRADE_BUILD)/handoff/slice_views/$(SLICE)_slow.lib
GRADE_MODES := func bist

.PHONY: grade-paths

grade-paths:
	@mkdir -p $(GRADE_DIR)
	@failed=0; for mode in $(GRADE_MODES); do \
	  GRADE_DB=$(GRADE_BUILD)/$(SLICE)/8_final.odb GRADE_SPEF=$(GRADE_BUILD)/$(SLICE)/8_final.spef \
	    GRADE_SDC=constraints/$(SLICE).$$mode.sdc GRADE_MODE=$$mode GRADE_OUT=$(GRADE_DIR)/slice_$$mode.tsv \
	    GRADE_LIBS="$(FLAT_LIBS_slow)" GRADE_LEFS="$(TECH_LEF) $(SC_LEFS) $(SLICE_REPAIR_LEFS) $(SLICE_MACRO_LEFS)" \
	    CORE_PERIOD_PS=$(GRADE_PERIOD) $(OPENROAD_RUN) flow/scripts/grade_paths.tcl > $(GRADE_DIR)/slice_$$mode.log 2>&1 || failed=1; \
	  GRADE_DB=$(GRADE_BUILD)/$(TOP)/8_final.odb GRADE_SPEF=$(GRADE_BUILD)/$(TOP)/8_final.spef \
	    GRADE_SDC=constraints/$(TOP).$$mode.sdc GRADE_MODE=$$mode GRADE_OUT=$(GRADE_DIR)/top_$$mode.tsv \
	    GRADE_LIBS="$(FLAT_LIBS_slow) $(GRADE_SLICE_VIEW)" \
	    GRADE_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_REPAIR_LEFS) $(TOP_MACRO_LEF) $(GRADE_BUILD)/$(TOP)/slice_views/$(SLICE).lef" \
	    CORE_PERIOD_PS=$(GRADE_PERIOD) $(OPENROAD_RUN) flow/scripts/grade_paths.tcl > $(GRADE_DIR)/top_$$mode.log 2>&1 || failed=1; \
	  GRADE_DB=flat FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" \
	    FLAT_NETLISTS="$(GRADE_BUILD)/$(TOP)/8_final.v $(GRADE_BUILD)/$(SLICE)/8_final.v" FLAT_SPEF=$(GRADE_BUILD)/flat/$(TOP).spef \
	    GRADE_SDC=constraints/$(TOP).$$mode.sdc GRADE_MODE=$$mode GRADE_OUT=$(GRADE_DIR)/flat_$$mode.tsv \
	    CORE_PERIOD_PS=$(GRADE_PERIOD) $(STA_RUN) flow/scripts/grade_paths.tcl > $(GRADE_DIR)/flat_$$mode.log 2>&1 || failed=1; \
	done; \
	grep -h '^grade ' $(GRADE_DIR)/*.log; \
	test $$failed -eq 0 && python3 flow/scripts/grade_classes.py $(foreach level,slice top flat,$(foreach mode,$(GRADE_MODES),$(GRADE_DIR)/$(level)_$(mode).tsv))
