LEVELS := atcam_bank atcam_rstore atcam
PARTITIONS := atcam_bank atcam_rstore

# SPEED GRADE
# Empty for the released 1.41 GHz grade; GRADE=1500 builds the 1.5 GHz grade
# in a build folder of its own, from its own constraints and flow settings
# (flow/grades.mk).
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# SOURCES
RTL_FILES := $(sort $(wildcard rtl/*.sv))

SDC_DIR := constraints$(if $(GRADE),/$(GRADE))
SDC_atcam_bank ?= $(SDC_DIR)/atcam_bank_func.sdc
SDC_atcam_rstore ?= $(SDC_DIR)/atcam_rstore_func.sdc
SDC_atcam ?= $(SDC_DIR)/atcam_func.sdc

# Empty keeps the RTL default.
STASH_ENTRIES ?=
PARAMETERS_atcam_bank := $(if $(STASH_ENTRIES),STASH_ENTRIES=$(STASH_ENTRIES))

# LIBRARIES
# SS corner, RVT first so that it sets the units and the default flavour.
VT_FLAVOURS := RVT LVT SLVT
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIB_FILES_SLOW := $(foreach vt,$(VT_FLAVOURS),$(call lib_set,$(vt),SS))

# Synthesis sees the memories. The top's layout sees the placed partitions
# through their own views.
MACRO_LIBS_atcam_bank := views/ram_1r1w_128x64.lib
MACRO_LIBS_atcam_rstore := $(LIB_DIR)/fakeram_256x128.lib
MACRO_LIBS_atcam :=
MACRO_LEFS_atcam_bank := views/ram_1r1w_128x64.lef
MACRO_LEFS_atcam_rstore := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYOUT_LIBS_atcam_bank := $(MACRO_LIBS_atcam_bank)
LAYOUT_LIBS_atcam_rstore := $(MACRO_LIBS_atcam_rstore)
LAYOUT_LIBS_atcam := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_slow.lib)
LAYOUT_LEFS_atcam_bank := $(MACRO_LEFS_atcam_bank)
LAYOUT_LEFS_atcam_rstore := $(MACRO_LEFS_atcam_rstore)
LAYOUT_LEFS_atcam := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)

include $(sort $(wildcard tools/*.mk))

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date. The sha256 of the
# inputs and settings is kept beside the output in OUTPUT.sha256.
# $(1) output, $(2) input files, $(3) settings, $(4) command
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  echo "making $(1)"; start=$$(date +%s); \
	  rm -f $(1).sha256; \
	  $(4) || exit 1; \
	  echo $$sum > $(1).sha256; \
	  echo "made $(1) in $$(( $$(date +%s) - start )) s"; \
	fi
endef

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
level_scripts = $(wildcard flow/$(1)/*.tcl)

# SYNTHESIS
# The top is built with its partitions as black boxes, so its netlist holds
# only its own cells.
BLACKBOXES_atcam := $(PARTITIONS)

synth_inputs = $(RTL_FILES) tools/synth.tcl $(SDC_$(1)) $(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)))

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call stage,$(BUILD)/$*/synth.v,$(call synth_inputs,$*),$(SYNTH_DONT_USE) $(LIB_FILES_SLOW) $(PARAMETERS_$*),$(call synth_command,$*,$(BUILD)/$*/synth.v,$(SDC_$*),$(BLACKBOXES_$*),$(PARAMETERS_$*)))

# FLOORPLAN
# Scan flops are swapped in at the end of this stage.
floorplan_inputs = $(BUILD)/$(1)/synth.v.sha256 $(FLOW_LIB) $(call level_scripts,$(1)) $(SDC_$(1)) \
  $(filter-out $(BUILD)/%,$(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1))) \
  $(filter $(BUILD)/%,$(addsuffix .sha256,$(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1))))

.PHONY: floorplan $(addprefix floorplan-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call stage,$(BUILD)/$*/floorplan.odb,$(call floorplan_inputs,$*),$(PLATFORM_DIR),$(call pnr_command,$*,flow/lib/run_floorplan.tcl,$(BUILD)/$*/floorplan.log))

# PLACEMENT
place_inputs = $(BUILD)/$(1)/floorplan.odb.sha256 $(FLOW_LIB) $(call level_scripts,$(1)) $(SDC_$(1))

.PHONY: place $(addprefix place-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call stage,$(BUILD)/$*/place.odb,$(call place_inputs,$*),$(PNR_THREADS),$(call pnr_command,$*,flow/lib/run_place.tcl,$(BUILD)/$*/place.log))
	@$(MAKE) --no-print-directory picture-$*

# PLACED PARTITION VIEWS
# An abstract LEF and a timing view of each placed partition at each corner,
# written one corner a session, for a look at the top before the partitions
# are routed. They take the names of the routed views, which the top reads,
# so a later make rebuilds those.
abstract_inputs = $(BUILD)/$(1)/place.odb.sha256 flow/lib/run_abstract.tcl flow/lib/common.tcl $(SDC_$(1))
abstract_stage = $(call stage,$(BUILD)/$(1)/$(1)_$(2).lib,$(call abstract_inputs,$(1)),$(2) $(ABSTRACT_LEF_ARGS),CORNER=$(2) $(call pnr_command,$(1),flow/lib/run_abstract.tcl,$(BUILD)/$(1)/abstract_$(2).log))

.PHONY: $(addprefix abstract-,$(PARTITIONS))
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	$(call abstract_stage,$*,slow)
	$(call abstract_stage,$*,typical)
	$(call abstract_stage,$*,fast)
	$(PYTHON_EXE) scripts/abstract_pin_metal.py $(BUILD)/$*/$*.lef $(BUILD)/$*/$*.lef
	@cp $(BUILD)/$*/$*_slow.lib.sha256 $(BUILD)/$*/$*.lef.sha256

# The top is placed from its partitions' routed views, the same ones that
# its clock tree and repair read, so a clean build and a rebuild agree.
floorplan-atcam: $(addprefix views-,$(PARTITIONS))

# PICTURES
# The router's database is not readable by OpenROAD, so the picture is drawn
# from the DEF.
.PHONY: $(addprefix picture-,$(LEVELS))
$(addprefix picture-,$(LEVELS)): picture-%:
	$(call stage,$(BUILD)/$*/place.png,$(BUILD)/$*/place.odb.sha256 flow/lib/picture.tcl,,env QT_QPA_PLATFORM=offscreen DESIGN=$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) STAGE=place MACRO_LEFS="$(LAYOUT_LEFS_$*)" openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1)

.PHONY: clean $(addprefix clean-,$(LEVELS))
clean: $(addprefix clean-,$(LEVELS))
$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD)/$*

# LATER STAGES AND PROJECT CHECKS
include $(wildcard flow/backend.mk ci.mk)
include eco/eco.mk
include eco/layout.mk
include flow/handoff.mk
include flow/grades.mk

# README PICTURE
# The committed picture is a reduced copy of the top's routed layout picture,
# one for each grade.
.PHONY: readme-picture
readme-picture: final-picture-atcam
	convert $(BUILD)/atcam/final.png -resize 1200x doc/images/atcam$(if $(GRADE),_$(GRADE))_final.png

# MODEL
.PHONY: model-test
model-test:
	python3 -m pytest -q model
	python3 model/gen_vectors.py --check

# FUNCTION SIGN-OFF CHECKS
# Each level's run gets its own folder, because a run empties its folder.
SIGNOFF_JOBS ?= 8
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: function $(addprefix function-,$(LEVELS))
function: $(addprefix function-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/function_$*

# EARLY SIGN-OFF ON THE PLACED LEVELS
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: place-%
	signoff run signoff/$*$(SIGNOFF_SUFFIX).toml --early $(BUILD)/$*/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/early_$*

# SIGN-OFF
# Every level to GDS, the whole sign-off of each level one at a time (the
# top last, since it reads its partitions' runs), then the project's own
# checks and the hand-off views, first for the base revision and then for
# the ECO revision, whose bank starts from the routed base bank. It runs
# outside CI. Every step runs even when an earlier one fails, so that one
# run lists every miss. SIGNOFF_FLAGS=--release holds each run to the
# release bars.
SIGNOFF_WHOLE_JOBS ?= 4
SIGNOFF_FLAGS ?=
# Whole sign-off runs need most of the machine's memory, so only one runs at
# a time. Two grades' release runs may go side by side in two clones of one
# commit when both name the same SIGNOFF_LOCK file: each whole run then waits
# for the lock, and the layouts, checks and hand-off steps overlap.
SIGNOFF_LOCK ?=
signoff_whole = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )signoff run signoff/$(1)$(SIGNOFF_SUFFIX).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed

.PHONY: signoff release
# GRADE=1500 signs off the 1.5 GHz grade; the 1.41 GHz grade's run also
# compares its layouts with release 1.1.1's.
signoff:
	@rm -f $(BUILD)/signoff.failed
	$(MAKE) final || touch $(BUILD)/signoff.failed
	$(call signoff_whole,atcam_bank)
	$(call signoff_whole,atcam_rstore)
	$(call signoff_whole,atcam)
	$(MAKE) -k check-floorplan check-vt check-scan check-selftest sim-xcheck flat-timing clock-report || touch $(BUILD)/signoff.failed
	$(MAKE) handoff HANDOFF_REVISION=base || touch $(BUILD)/signoff.failed
	$(MAKE) eco-top equiv-eco || touch $(BUILD)/signoff.failed
	$(call signoff_whole,atcam_bank_eco)
	$(call signoff_whole,atcam_eco)
	$(MAKE) -k check-eco check-eco-frozen check-eco-selftest check-eco-rstore flat-timing-eco clock-report-eco || touch $(BUILD)/signoff.failed
	$(MAKE) handoff HANDOFF_REVISION=eco || touch $(BUILD)/signoff.failed
	$(if $(GRADE),,$(MAKE) check-1410 || touch $(BUILD)/signoff.failed)
	$(if $(GRADE),$(MAKE) -k correlate || touch $(BUILD)/signoff.failed)
	@test ! -f $(BUILD)/signoff.failed

# Both grades, one after the other; release-1410 and release-1500 take one.
.PHONY: release-1410 release-1500
release:
	$(MAKE) release-1410; status=$$?; $(MAKE) release-1500 && exit $$status

release-1410:
	$(MAKE) signoff GRADE= SIGNOFF_FLAGS=--release

release-1500:
	$(MAKE) signoff GRADE=1500 SIGNOFF_FLAGS=--release

# LAYOUT STAGE CHECKS
# Every level is built to its final routed database and judged there.
.PHONY: layout-ci check-stage check-stage-selftest
layout-ci:
	$(MAKE) final-atcam_bank final-atcam_rstore final-atcam

check-stage:
	@failed=0; \
	for level in $(LEVELS); do \
	  python3 scripts/check_stage.py $$level final --build $(BUILD) || failed=1; \
	done; \
	exit $$failed

# Bad stage reports that the stage check must reject.
check-stage-selftest:
	@python3 scripts/check_stage.py clean final --build tests/checks/stage --pending /dev/null > /dev/null
	@for case in negative markers garbled; do \
	  if python3 scripts/check_stage.py $$case final --build tests/checks/stage --pending /dev/null > /dev/null; then \
	    echo "stage check passed the bad case $$case"; exit 1; \
	  fi; \
	done; \
	echo "stage check rejects every bad case"

# CONTINUOUS INTEGRATION
# The test command. It stops at the first failing step. The function checks
# run once, since both grades share the RTL and benches; then each grade's
# layouts are built to detailed routing at full size, side by side, with
# early sign-off, the project's layout checks, the ECO stage and both
# equivalence proofs; last, both grades' layouts are compared with release
# 1.1.1's.
.PHONY: ci ci-layout ci-grades
ci:
	$(MAKE) model-test
	$(MAKE) sim-xcheck
	$(MAKE) function
	$(MAKE) check-stage-selftest check-1410-selftest
	$(MAKE) ci-grades
	$(MAKE) check-selftest check-pins-selftest check-eco-selftest
	$(MAKE) check-1410-ci check-1500-ci

ci-grades:
	$(MAKE) -j2 --output-sync=recurse ci-layout-1410 ci-layout-1500

.PHONY: ci-layout-1410 ci-layout-1500
ci-layout-1410:
	$(MAKE) -j1 ci-layout GRADE=
ci-layout-1500:
	$(MAKE) -j1 ci-layout GRADE=1500

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-vt
	$(MAKE) layout-ci
	$(MAKE) check-stage
	$(MAKE) equiv EQUIV_STAGE=final
	$(MAKE) eco-layout equiv-eco check-eco check-eco-frozen
