THREADS ?= 4
export THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
STAMP = scripts/stamp.sh

# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The flow closes the 1.25 GHz grade. The 1.0625 GHz grade is signed off on the same layout.
FLOW_PERIOD := 800

# threshold flavours, the first one gives the flops and tie cells
VT_FLAVORS ?= R L
vt_long = $(patsubst %,%VT,$(1))
export SC_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_SUFFIX := $(firstword $(VT_FLAVORS))

# standard cell libraries by corner: slow SS, fast FF, typical TT
stdcell_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_long,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_long,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_long,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_long,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_long,$(vt))_$(1)_nldm_220123.lib)
STD_LIBS_SLOW := $(call stdcell_libs,SS)
STD_LIBS_FAST := $(call stdcell_libs,FF)
STD_LIBS_TYPICAL := $(call stdcell_libs,TT)
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_long,$(firstword $(VT_FLAVORS)))_SS_nldm_220123.lib

# DFFHQx4 and the other flops without a scan twin are kept out, so that every flop can be swapped for SDFH
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# a stage reruns when the hash of its inputs changes, not their dates
.SECONDARY:
.PHONY: FORCE
FORCE:

hash_stamp = @$(STAMP) $(1) $(2) -- '$(3)'

# delay cells for hold repair after routing; synthesis may not use them
ECO_HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
