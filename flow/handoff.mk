# HAND-OFF VIEWS
# The top's views for chip integration, with its partitions' routed views
# beside them, built from a revision's routed top (make final-atcam views).
# The layouts are taken as they are and never rebuilt here.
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
partition_views = $(foreach view,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).spef,$(BUILD)/$(1)/views/$(view))
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/,final.odb final.spef final.def final.v final.gds) \
  $(foreach p,$(PARTITIONS),$(call partition_views,$(p)))

.PHONY: handoff handoff-views check-handoff check-handoff-selftest

# The revision's build folder stands in for BUILD, so that the same rules
# serve both revisions.
handoff:
	$(if $(handoff_build_$(HANDOFF_REVISION)),,$(error HANDOFF_REVISION must be base or eco))
	$(MAKE) --no-print-directory BUILD=$(handoff_build_$(HANDOFF_REVISION)) ECO_BUILD=$(ECO_BUILD) \
	  HANDOFF_DIR=$(HANDOFF_DIR) handoff-views

# TIMING MODELS AND ABSTRACT
# The abstract is written in the slow session.
handoff_model_inputs = $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_FLOW) \
  flow/lib/common.tcl flow/lib/corners.tcl $(SDC_atcam) \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib $(BUILD)/$(p)/views/$(p).lef)
handoff_model = $(call stage,$(HANDOFF_DIR)/atcam_$(1).lib,$(call handoff_model_inputs,$(1)),$(1) $(ABSTRACT_LEF_ARGS) $(PLATFORM_DIR),\
  mkdir -p $(HANDOFF_DIR)/work && env CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
  $(call pnr_command,atcam,$(HANDOFF_FLOW),$(HANDOFF_DIR)/work/atcam_$(1).log))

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

handoff-views:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "$$file is missing: route the top and write the partitions' views first"; exit 1; }; \
	done
	$(call handoff_model,slow)
	$(call handoff_model,typical)
	$(call handoff_model,fast)
	$(call stage,$(HANDOFF_DIR)/atcam.lef,$(handoff_lef_inputs),$(PLATFORM_DIR),$(handoff_lef_command))
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,atcam.gds)
	$(call handoff_copy,$(HANDOFF_TOP)/final.v,atcam.v)
	$(call handoff_copy,$(HANDOFF_TOP)/final.spef,atcam.spef)
	$(call handoff_copy,$(SDC_atcam),atcam_func.sdc)
	$(call handoff_copy,$(call shift_sdc,atcam),atcam_shift.sdc)
	$(call handoff_partition,atcam_bank)
	$(call handoff_partition,atcam_rstore)
	cd $(HANDOFF_DIR) && sha256sum $(addprefix atcam,.gds .lef .v .spef _func.sdc _shift.sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),atcam_$(corner).lib) \
	  $(foreach p,$(PARTITIONS),$(notdir $(call partition_views,$(p)))) > SHA256SUMS
	$(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_DIR) check-handoff

# CHECKS
# Each corner's clock-to-output arcs carry the insertion delay from the clk
# pin, and the corners keep their order. The selftest judges bad copies of
# the models (corners swapped, no tree delay, ideal clock arcs).
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/atcam_$(corner).lib)

check-handoff:
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(handoff_models) | tee $(HANDOFF_DIR)/work/check_handoff.txt

check-handoff-selftest:
	$(PYTHON_EXE) scripts/check_handoff.py atcam $(handoff_models) --selftest
