PYTHON_EXE ?= python3

# FRONT STAGE STAMPS
# The floorplan and placement stamps hash every script under flow/, so each
# edit of a later stage would place every level again. They are narrowed to
# the scripts that those stages read.
BACKEND_LIB := flow/lib/corners.tcl flow/lib/markers.tcl flow/lib/run_cts.tcl flow/lib/run_global_route.tcl \
  flow/lib/run_route.tcl flow/lib/run_final.tcl flow/lib/run_views.tcl flow/lib/run_loop.tcl \
  flow/lib/hold_trim.tcl flow/lib/route_repair.tcl
FLOW_LIB := $(filter-out $(BACKEND_LIB),$(FLOW_LIB))
level_scripts = $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/trunk.tcl,$(wildcard flow/$(1)/*.tcl))
backend_scripts = flow/lib/common.tcl flow/lib/corners.tcl flow/$(1)/setup.tcl \
  $(wildcard flow/$(1)/clock.tcl flow/$(1)/trunk.tcl flow/$(1)/route.tcl)

# Stage scripts read the shift constraints beside the functional ones.
shift_sdc = $(subst _func.sdc,_shift.sdc,$(SDC_$(1)))
backend_command = env SDC_SHIFT=$(call shift_sdc,$(1)) $(call pnr_command,$(1),$(2),$(3))

# CLOCK TREE
cts_inputs = $(BUILD)/$(1)/place.odb.sha256 flow/lib/run_cts.tcl $(call backend_scripts,$(1)) \
  $(SDC_$(1)) $(call shift_sdc,$(1)) $(VIEW_STAMPS_$(1))

# The top's tree and repair time its partitions by their routed views.
VIEW_STAMPS_atcam := $(foreach p,$(PARTITIONS),$(foreach c,slow typical fast,$(BUILD)/$(p)/views/$(p)_$(c).lib.sha256))
cts-atcam: $(addprefix views-,$(PARTITIONS))

.PHONY: cts $(addprefix cts-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call stage,$(BUILD)/$*/cts.odb,$(call cts_inputs,$*),$(PNR_THREADS),$(call backend_command,$*,flow/lib/run_cts.tcl,$(BUILD)/$*/cts.log))

# ROUTING
route_inputs = $(BUILD)/$(1)/cts.odb.sha256 flow/lib/run_global_route.tcl $(call backend_scripts,$(1)) \
  $(SDC_$(1)) $(call shift_sdc,$(1))

.PHONY: route $(addprefix route-,$(LEVELS)) $(addprefix global-route-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
$(addprefix global-route-,$(LEVELS)): global-route-%: cts-%
	$(call stage,$(BUILD)/$*/grt.odb,$(call route_inputs,$*),$(PNR_THREADS),$(call backend_command,$*,flow/lib/run_global_route.tcl,$(BUILD)/$*/grt.log))

$(addprefix route-,$(LEVELS)): route-%: global-route-%
	$(call stage,$(BUILD)/$*/route.odb,$(BUILD)/$*/grt.odb.sha256 flow/lib/run_route.tcl flow/lib/markers.tcl flow/lib/eco.tcl flow/lib/hold_trim.tcl flow/lib/route_repair.tcl $(call backend_scripts,$*),$(PNR_THREADS),$(call backend_command,$*,flow/lib/run_route.tcl,$(BUILD)/$*/route.log))

# FINAL DATABASE
# Fill, the DEF that sign-off reads, the extracted netlist and the GDS.
final_inputs = $(BUILD)/$(1)/route.odb.sha256 flow/lib/run_final.tcl $(call backend_scripts,$(1)) \
  $(SDC_$(1)) $(call shift_sdc,$(1))
gds_inputs = $(BUILD)/$(1)/final.def.sha256 scripts/merge_gds.py $(addsuffix .sha256,$(GDS_BLOCKS_$(1))) \
  $(filter-out $(BUILD)/%,$(LAYOUT_LEFS_$(1))) \
  $(filter $(BUILD)/%,$(addsuffix .sha256,$(LAYOUT_LEFS_$(1))))
gds_command = $(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/final.def \
  --platform $(PLATFORM_DIR) --lefs "$(LAYOUT_LEFS_$(1))" --gds "$(GDS_BLOCKS_$(1))" \
  --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; false; }

# The top's GDS takes in its partitions' own.
GDS_BLOCKS_atcam := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

.PHONY: final $(addprefix final-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call stage,$(BUILD)/$*/final.def,$(call final_inputs,$*),$(PNR_THREADS),$(call backend_command,$*,flow/lib/run_final.tcl,$(BUILD)/$*/final.log))
	$(call stage,$(BUILD)/$*/final.gds,$(call gds_inputs,$*),$(GDS_BLOCKS_$*),$(call gds_command,$*))
	@$(MAKE) --no-print-directory final-picture-$*

# HAND-OFF VIEWS
# One session per corner, because with several corners loaded every view
# takes the slow clock-to-output. The views are written under views/ and
# copied to the names that the top and sign-off read, which the placed
# abstract also uses until the partition is routed. The abstract's metal at
# each pin is moved into the pin, so that wires reaching the pin from the
# top keep their end-of-line rules against it. The partition's own via cuts
# within 1 um of the outline are added as obstructions, since the abstract
# carries no cut shapes and the top's vias must keep their spacing to them.
view_inputs = $(BUILD)/$(1)/final.def.sha256 flow/lib/run_views.tcl flow/lib/common.tcl $(SDC_$(1))
view_stage = $(call stage,$(BUILD)/$(1)/views/$(1)_$(2).lib,$(call view_inputs,$(1)),$(2) $(ABSTRACT_LEF_ARGS),env CORNER=$(2) $(call pnr_command,$(1),flow/lib/run_views.tcl,$(BUILD)/$(1)/views_$(2).log))

.PHONY: views $(addprefix views-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))
$(addprefix views-,$(PARTITIONS)): views-%: final-%
	$(call view_stage,$*,slow)
	$(call view_stage,$*,typical)
	$(call view_stage,$*,fast)
	$(PYTHON_EXE) scripts/abstract_pin_metal.py $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*.lef
	$(PYTHON_EXE) scripts/abstract_edge_cuts.py $(BUILD)/$*/views/$*.lef $(BUILD)/$*/final.def \
	  --platform $(PLATFORM_DIR) --band 1.0 --out $(BUILD)/$*/views/$*.lef > $(BUILD)/$*/views/edge_cuts.log 2>&1 \
	  || { tail -3 $(BUILD)/$*/views/edge_cuts.log; exit 1; }
	tail -1 $(BUILD)/$*/views/edge_cuts.log
	cp $(BUILD)/$*/final.v $(BUILD)/$*/views/$*.v
	cp $(BUILD)/$*/final.spef $(BUILD)/$*/views/$*.spef
	cp $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_slow.lib $(BUILD)/$*/views/$*_typical.lib \
	  $(BUILD)/$*/views/$*_fast.lib $(BUILD)/$*/
	for view in $*.lef $*_slow.lib $*_typical.lib $*_fast.lib; do \
	  sha256sum $(BUILD)/$*/$$view | cut -c1-64 > $(BUILD)/$*/$$view.sha256; \
	done

# PICTURES
.PHONY: $(addprefix final-picture-,$(LEVELS))
$(addprefix final-picture-,$(LEVELS)): final-picture-%:
	$(call stage,$(BUILD)/$*/final.png,$(BUILD)/$*/final.def.sha256 flow/lib/picture.tcl,,env QT_QPA_PLATFORM=offscreen DESIGN=$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) STAGE=final MACRO_LEFS="$(LAYOUT_LEFS_$*)" openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1)

# INSERT LOOP
# The loop's slack on the routed bank, at the slow corner, from a SPEF that
# LOOP_SPEF names (sign-off's own extraction, or the final stage's).
LOOP_SPEF ?= $(BUILD)/atcam_bank/final.spef

.PHONY: loop-atcam_bank
loop-atcam_bank:
	env LOOP_SPEF=$(LOOP_SPEF) $(call pnr_command,atcam_bank,flow/lib/run_loop.tcl,$(BUILD)/atcam_bank/loop.log)
