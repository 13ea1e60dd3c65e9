# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

SYNTH_THREADS ?= 4
SDC_READ_DIR ?= /opt/signoff
PNR_THREADS ?= 8

# Cells without a scan twin stay out of the netlist, so every flop can be
# swapped for an SDFH cell after the floorplan. The platform's thin cells and
# the scan flops themselves are kept out too.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# One synthesis run. Variables go in through the environment:
# $(1) level, $(2) netlist, $(3) SDC, $(4) black boxes, $(5) parameters
synth_command = env DESIGN=$(1) NETLIST=$(2) SDC_FILE=$(3) \
  REPORT_DIR=$(dir $(2))synth SDC_READ_DIR=$(SDC_READ_DIR) \
  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(LIB_FILES_SLOW)" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  BLACKBOXES="$(4)" PARAMETERS="$(5)" DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
  || { tail -30 $(dir $(2))synth.log; false; }

# A partition's abstract keeps its real shapes within 1 um of the outline,
# where the top's router reaches the pins, and closes every layer inside
# that. -edge_detail is the layout tool's own option.
ABSTRACT_LEF_ARGS := -bloat_factor 0 -edge_detail 1.0

# One layout stage: $(1) level, $(2) stage script, $(3) log
pnr_command = env DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) \
  SDC_FILE=$(SDC_$(1)) MACRO_LEFS="$(LAYOUT_LEFS_$(1))" MACRO_LIBS="$(LAYOUT_LIBS_$(1))" \
  ABSTRACT_LEF_ARGS="$(ABSTRACT_LEF_ARGS)" \
  $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) $(2) > $(3) 2>&1 \
  || { tail -30 $(3); false; }
