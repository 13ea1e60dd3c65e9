# HAND-OFF VIEWS
# The top's views for chip integration, with its partitions' routed views
# beside them, built from a revision's routed top (make final-atcam views)
# and sign-off's run on it. The layouts are taken as they are and never
# rebuilt here.
HANDOFF_REVISION ?= base
HANDOFF_DIR ?= $(BUILD)/handoff/$(HANDOFF_REVISION)
handoff_build_base := $(BUILD)
handoff_build_eco := $(ECO_BUILD)

# Kept out of the front stages' stamps, so that it does not place every
# level again.
HANDOFF_FLOW := flow/lib/run_handoff.tcl
FLOW_LIB := $(filter-out $(HANDOFF_FLOW),$(FLOW_LIB))

HANDOFF_TOP = $(BUILD)/atcam
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_mode_sdc = $(if $(filter func,$(1)),$(SDC_atcam),$(call shift_sdc,atcam))

# Sign-off's own run on the same layout: its extraction is handed off, and
# its port slacks are the reference of the check. Both revisions' runs are
# under the main build.
handoff_signoff_base := $(BUILD)/signoff/atcam
handoff_signoff_eco := $(BUILD)/signoff/atcam-eco
HANDOFF_SIGNOFF ?= $(handoff_signoff_$(HANDOFF_REVISION))

# The router's timer picks another register than sign-off's for the mean
# arrival, so the constraints are written by OpenROAD, which sign-off times
# with, and checked by OpenSTA, which reads the views alone.
HANDOFF_TIMER ?= openroad
HANDOFF_CHECK_TIMER ?= sta
partition_views = $(foreach view,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).spef,$(BUILD)/$(1)/views/$(view))
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/,final.odb final.def final.v final.gds) \
  $(foreach p,$(PARTITIONS),$(call partition_views,$(p))) \
  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) $(HANDOFF_SIGNOFF)/report.json

.PHONY: handoff handoff-views check-handoff check-handoff-selftest

# The revision's build folder stands in for BUILD, so that the same rules
# serve both revisions.
handoff:
	$(if $(handoff_build_$(HANDOFF_REVISION)),,$(error HANDOFF_REVISION must be base or eco))
	$(MAKE) --no-print-directory BUILD=$(handoff_build_$(HANDOFF_REVISION)) ECO_BUILD=$(ECO_BUILD) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) handoff-views

# PARASITICS
# Sign-off extracts the top again and times every corner with that one
# extraction, and the router's own extraction gives other port slacks, so
# sign-off's is handed off. Its corners must hold the same file.
handoff_spef_inputs = $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
handoff_spef_command = cmp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/parasitics/TT.spef \
  && cmp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/parasitics/FF.spef \
  && cp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_DIR)/atcam.spef

# CONSTRAINTS
# Each mode's constraints are read on the routed top at each corner, and the
# timer writes them back with the mean-arrival reference resolved into a
# register's clock pin, which can differ by corner.
handoff_signoff_script = $(HANDOFF_SIGNOFF)/timing/$(1)/$(handoff_tag_$(2))/sta.tcl
handoff_sdc_inputs = $(HANDOFF_TOP)/final.def $(HANDOFF_DIR)/atcam.spef scripts/handoff_sdc.tcl $(call handoff_mode_sdc,$(1)) \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(2).lib $(BUILD)/$(p)/views/$(p).lef) \
  $(call handoff_signoff_script,$(1),$(2))
handoff_tag_slow := SS
handoff_tag_typical := TT
handoff_tag_fast := FF
handoff_sdc_command = env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_STA=$(call handoff_signoff_script,$(1),$(2)) CORNER=$(2) TOP_DEF=$(HANDOFF_TOP)/final.def \
  HANDOFF_SPEF=$(HANDOFF_DIR)/atcam.spef MODE_SDC=$(call handoff_mode_sdc,$(1)) HANDOFF_SDC=$(HANDOFF_DIR)/atcam_$(1)_$(2).sdc \
  PARTITION_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)" \
  PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(2).lib)" \
  $(HANDOFF_TIMER) -no_splash -exit -threads $(PNR_THREADS) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/work/atcam_$(1)_$(2)_sdc.log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/work/atcam_$(1)_$(2)_sdc.log; false; }
handoff_sdc = $(call stage,$(HANDOFF_DIR)/atcam_$(1)_$(2).sdc,$(call handoff_sdc_inputs,$(1),$(2)),$(1) $(2) $(PLATFORM_DIR),\
  mkdir -p $(HANDOFF_DIR)/work && $(call handoff_sdc_command,$(1),$(2)))

# TIMING MODELS AND ABSTRACT
# A model for each mode and corner, the functional ones under their old
# names. The abstract is written in the slow functional session.
handoff_model_name = atcam_$(if $(filter func,$(1)),,$(1)_)$(2)
handoff_model_inputs = $(HANDOFF_TOP)/final.odb $(HANDOFF_DIR)/atcam.spef $(HANDOFF_FLOW) \
  flow/lib/common.tcl flow/lib/corners.tcl $(call handoff_mode_sdc,$(1)) \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(2).lib $(BUILD)/$(p)/views/$(p).lef)
handoff_model = $(call stage,$(HANDOFF_DIR)/$(call handoff_model_name,$(1),$(2)).lib,$(call handoff_model_inputs,$(1),$(2)),$(1) $(2) $(ABSTRACT_LEF_ARGS) $(PLATFORM_DIR),\
  mkdir -p $(HANDOFF_DIR)/work && env CORNER=$(2) MODE=$(1) MODE_SDC=$(call handoff_mode_sdc,$(1)) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_SPEF=$(HANDOFF_DIR)/atcam.spef \
  $(call pnr_command,atcam,$(HANDOFF_FLOW),$(HANDOFF_DIR)/work/$(call handoff_model_name,$(1),$(2)).log))

# The abstract gets the partitions' treatment: obstruction metal that runs
# on from a pin becomes part of the pin, and the top's own cuts within 1 um
# of the outline are added as obstructions.
handoff_lef_inputs = $(HANDOFF_DIR)/work/atcam.lef $(HANDOFF_TOP)/final.def \
  scripts/abstract_pin_metal.py scripts/abstract_edge_cuts.py
handoff_lef_command = $(PYTHON_EXE) scripts/abstract_pin_metal.py $(HANDOFF_DIR)/work/atcam.lef $(HANDOFF_DIR)/atcam.lef \
  && $(PYTHON_EXE) scripts/abstract_edge_cuts.py $(HANDOFF_DIR)/atcam.lef $(HANDOFF_TOP)/final.def \
  --platform $(PLATFORM_DIR) --band 1.0 --out $(HANDOFF_DIR)/atcam.lef > $(HANDOFF_DIR)/work/edge_cuts.log 2>&1 \
  && tail -1 $(HANDOFF_DIR)/work/edge_cuts.log || { tail -3 $(HANDOFF_DIR)/work/edge_cuts.log; false; }

# COPIES
# The netlist and the SPEF are the top's own, with the partitions as
# instances of their own netlists and SPEFs, which are copied beside them.
handoff_copy = $(call stage,$(HANDOFF_DIR)/$(2),$(1),,cp $(1) $(HANDOFF_DIR)/$(2))
handoff_partition = $(call stage,$(HANDOFF_DIR)/$(1).lef,$(call partition_views,$(1)),,cp $(call partition_views,$(1)) $(HANDOFF_DIR)/)

handoff_files = atcam.gds atcam.lef atcam.v atcam.spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),atcam_$(mode)_$(corner).sdc $(call handoff_model_name,$(mode),$(corner)).lib)) \
  $(foreach p,$(PARTITIONS),$(notdir $(call partition_views,$(p))))

handoff-views:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "$$file is missing: route the top, write the partitions' views and run sign-off first"; exit 1; }; \
	done
	$(call stage,$(HANDOFF_DIR)/atcam.spef,$(handoff_spef_inputs),,$(handoff_spef_command))
	$(call handoff_sdc,func,slow)
	$(call handoff_sdc,func,typical)
	$(call handoff_sdc,func,fast)
	$(call handoff_sdc,shift,slow)
	$(call handoff_sdc,shift,typical)
	$(call handoff_sdc,shift,fast)
	$(call handoff_model,func,slow)
	$(call handoff_model,func,typical)
	$(call handoff_model,func,fast)
	$(call handoff_model,shift,slow)
	$(call handoff_model,shift,typical)
	$(call handoff_model,shift,fast)
	$(call stage,$(HANDOFF_DIR)/atcam.lef,$(handoff_lef_inputs),$(PLATFORM_DIR),$(handoff_lef_command))
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,atcam.gds)
	$(call handoff_copy,$(HANDOFF_TOP)/final.v,atcam.v)
	$(call handoff_partition,atcam_bank)
	$(call handoff_partition,atcam_rstore)
	rm -f $(addprefix $(HANDOFF_DIR)/,atcam_func.sdc atcam_shift.sdc atcam_func.sdc.sha256 atcam_shift.sdc.sha256)
	cd $(HANDOFF_DIR) && sha256sum $(handoff_files) > SHA256SUMS
	$(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) check-handoff

# CHECKS
# Each corner's clock-to-output arcs carry the insertion delay from the clk
# pin, and the corners keep their order, in both modes' models. The
# constraints are then timed on the hand-off views alone at every corner,
# and every port's worst setup and hold slack must be sign-off's to within
# 1 ps. The table of every port is left beside the check's summary.
# The selftest judges bad copies of the models (corners swapped, no tree
# delay, ideal clock arcs) and of the slow functional constraints (an input
# delay dropped, no reference pin, a missing file).
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call handoff_model_name,$(1),$(corner)).lib)
handoff_timing_args = $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_TOP)/final.def \
  --platform $(PLATFORM_DIR) --timer $(HANDOFF_CHECK_TIMER) --threads $(PNR_THREADS) --work $(HANDOFF_DIR)/work \
  --table $(HANDOFF_DIR)/work/port_slacks.txt

# A pipe into tee would hand make the status of tee, so each result is
# written first and its status kept.
check-handoff:
	@mkdir -p $(HANDOFF_DIR)/work
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(call handoff_models,func) > $(HANDOFF_DIR)/work/check_handoff.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/work/check_handoff.txt; exit $$status
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(call handoff_models,shift) > $(HANDOFF_DIR)/work/check_handoff_shift.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/work/check_handoff_shift.txt; exit $$status
	$(PYTHON_EXE) scripts/check_handoff_timing.py $(handoff_timing_args) > $(HANDOFF_DIR)/work/check_handoff_timing.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/work/check_handoff_timing.txt; exit $$status

check-handoff-selftest:
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(call handoff_models,func) --selftest
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(call handoff_models,shift) --selftest
	$(PYTHON_EXE) scripts/check_handoff_timing.py $(handoff_timing_args) --selftest
