# ASAP7 libraries of the platform copy

PLATFORM_COPY := build/platform/asap7
ASAP7_LIB_DIR := $(PLATFORM_COPY)/lib/NLDM
ASAP7_VTS := RVT LVT SLVT

# standard cells at one corner; $(1) is SS or FF
asap7_cell_libs = $(foreach vt,$(ASAP7_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

ASAP7_SLOW_CELL_LIBS := $(call asap7_cell_libs,SS)
ASAP7_FAST_CELL_LIBS := $(call asap7_cell_libs,FF)

# macro views per corner, made by the platform copy
asap7_macro_lib = $(ASAP7_LIB_DIR)/$(1)_$(2).lib
asap7_macro_lef = $(PLATFORM_COPY)/lef/$(1).lef

# Bar the platform's cells, and the Q flop, which has no scan twin
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
