# SPEED GRADES
# The released 1.41 GHz grade is built by the rules above as they stand, so
# that its partitions stay those of release 1.0.1. Another grade (GRADE=1500)
# runs the same rules in build/GRADE, from constraints/GRADE, and its stages
# run each flow script through flow/grades/stage.tcl, which sources the
# grade's own settings (flow/grades/GRADE/) after the flow's. The grade's
# files join the stamps of the stages that read them.
SIGNOFF_SUFFIX := $(if $(GRADE),_$(GRADE))
SIGNOFF_OUT := build/signoff

ifneq ($(GRADE),)
GRADE_DIR := flow/grades/$(GRADE)
ifeq ($(wildcard $(GRADE_DIR) $(SDC_DIR)),)
$(error grade $(GRADE) has no $(GRADE_DIR) or $(SDC_DIR))
endif
GRADE_COMMON := flow/grades/stage.tcl $(wildcard $(GRADE_DIR)/lib/*.tcl)
grade_later_scripts = $(wildcard $(addprefix $(GRADE_DIR)/$(1)/,clock.tcl trunk.tcl route.tcl))

FLOW_LIB += $(GRADE_COMMON)
level_scripts = $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/trunk.tcl,$(wildcard flow/$(1)/*.tcl)) \
  $(filter-out $(call grade_later_scripts,$(1)),$(wildcard $(GRADE_DIR)/$(1)/*.tcl))
backend_scripts = flow/lib/common.tcl flow/lib/corners.tcl flow/$(1)/setup.tcl \
  $(wildcard flow/$(1)/clock.tcl flow/$(1)/trunk.tcl flow/$(1)/route.tcl) \
  $(GRADE_COMMON) $(wildcard $(GRADE_DIR)/$(1)/*.tcl)
ECO_FLOW += $(GRADE_COMMON)

$(eval pnr_command_flow = $(value pnr_command))
pnr_command = env GRADE_DIR=$(GRADE_DIR) GRADE_STAGE=$(2) $(call pnr_command_flow,$(1),flow/grades/stage.tcl,$(3))

ECO_FROZEN_LIST := signoff/atcam_bank_eco_$(GRADE).frozen.toml
handoff_signoff_base := $(SIGNOFF_OUT)/atcam-$(GRADE)
handoff_signoff_eco := $(SIGNOFF_OUT)/atcam-eco-$(GRADE)
endif

# THE RELEASED 1.41 GHZ LAYOUTS
# Every 1.41 GHz level of both revisions must build release 1.1.1's final
# DEF and GDS, whose partitions are release 1.0.1's. The sums were recorded
# from a build of its commit; check-1410 compares all of them, and
# check-1410-ci those that the CI run builds.
RELEASED_SUMS := runs/release_1.1.1.sums
RELEASED_BUILD := build
RELEASED_CI := $(foreach l,atcam_bank atcam_rstore atcam eco/atcam_bank,$(l)/final.def $(l)/final.gds)
grade_sums = $(or $(PYTHON_EXE),python3) scripts/grade_sums.py

.PHONY: check-1410 check-1410-ci check-1410-selftest grade-sums-record
check-1410:
	$(grade_sums) check --build $(RELEASED_BUILD) --sums $(RELEASED_SUMS)

check-1410-ci:
	$(grade_sums) check --build $(RELEASED_BUILD) --sums $(RELEASED_SUMS) --only $(RELEASED_CI)

check-1410-selftest:
	$(grade_sums) selftest

# Only from a build of the release commit (RELEASED_COMMIT).
grade-sums-record:
	test -n "$(RELEASED_COMMIT)"
	$(grade_sums) record --build $(RELEASED_BUILD) --commit $(RELEASED_COMMIT) --out $(RELEASED_SUMS)

# The 1.5 GHz grade's layouts as released in 1.1.1, recorded from a build
# of the release commit (RELEASED_COMMIT) and compared by check-1500.
RELEASED_1500_SUMS := runs/release_1.1.1_1500.sums
.PHONY: check-1500 check-1500-ci grade-sums-record-1500
check-1500:
	$(grade_sums) check --build build/1500 --sums $(RELEASED_1500_SUMS)

check-1500-ci:
	$(grade_sums) check --build build/1500 --sums $(RELEASED_1500_SUMS) --only $(RELEASED_CI)

grade-sums-record-1500:
	test -n "$(RELEASED_COMMIT)"
	$(grade_sums) record --build build/1500 --commit $(RELEASED_COMMIT) --grade "1.5 GHz" --out $(RELEASED_1500_SUMS)

# ROUTER AGAINST SIGN-OFF
# The router's setup slack at the 20 worst endpoints of a sign-off run
# (CORRELATE_RUN, by default the level's whole run), on the final stage's
# extraction and, to part extraction from timing, on sign-off's own.
CORRELATE_LIMIT_PS ?= 2.0
correlate_py = $(or $(PYTHON_EXE),python3) scripts/correlate.py
signoff_level_name = $(1)$(if $(GRADE),-$(GRADE))
correlate_run = $(or $(CORRELATE_RUN),$(SIGNOFF_OUT)/$(call signoff_level_name,$(1)))
correlate_session = env CORRELATE_SPEF=$(2) CORRELATE_ENDPOINTS=$(BUILD)/$(1)/correlate/endpoints.txt \
  CORRELATE_OUT=$(BUILD)/$(1)/correlate/$(3).tsv $(call pnr_command,$(1),flow/grades/correlate.tcl,$(BUILD)/$(1)/correlate/$(3).log)

# correlate takes every level of both revisions, each from its whole run.
.PHONY: correlate correlate-eco-atcam_bank correlate-eco-atcam $(addprefix correlate-,$(LEVELS))
correlate: $(addprefix correlate-,$(LEVELS)) correlate-eco-atcam_bank correlate-eco-atcam

correlate-eco-atcam_bank correlate-eco-atcam: correlate-eco-%:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) correlate-$* \
	  CORRELATE_RUN=$(SIGNOFF_OUT)/$(subst atcam_bank-,atcam_bank-eco-,$(subst atcam-,atcam-eco-,$(call signoff_level_name,$*)))

$(addprefix correlate-,$(LEVELS)): correlate-%:
	@rm -rf $(BUILD)/$*/correlate && mkdir -p $(BUILD)/$*/correlate
	$(correlate_py) endpoints --run $(call correlate_run,$*) --out $(BUILD)/$*/correlate/endpoints.txt
	$(call correlate_session,$*,$(BUILD)/$*/final.spef,router)
	$(call correlate_session,$*,$(call correlate_run,$*)/parasitics/SS.spef,signoff_spef)
	$(correlate_py) compare --run $(call correlate_run,$*) --router $(BUILD)/$*/correlate/signoff_spef.tsv \
	  --limit $(CORRELATE_LIMIT_PS) > $(BUILD)/$*/correlate/signoff_spef.txt || true
	@echo "on sign-off's extraction: $$(tail -n 2 $(BUILD)/$*/correlate/signoff_spef.txt | head -n 1)"
	$(correlate_py) compare --run $(call correlate_run,$*) --router $(BUILD)/$*/correlate/router.tsv \
	  --limit $(CORRELATE_LIMIT_PS) | tee $(BUILD)/$*/correlate/router.txt

# PINS INSIDE THE OUTLINE
# The 1.5 GHz grade's partitions keep their clk pins inside their outlines
# (flow/grades/1500/lib/floorplan_procs.tcl), and its floorplan check holds
# every level to that. The selftest shows the check failing on the 1.41 GHz
# bank, whose clk pin reaches 0.12 um past its north edge.
ifneq ($(GRADE),)
CHECK_FLOORPLAN_ARGS := --pins-inside-outline
endif

.PHONY: check-pins-selftest
check-pins-selftest:
	@mkdir -p $(BUILD)
	@if $(or $(CHECK_PYTHON),python3) scripts/check_floorplan.py atcam_bank --build $(RELEASED_BUILD) --pins-inside-outline \
	  > $(BUILD)/pins_selftest.log 2>&1; then \
	  echo "the floorplan check passed a bank whose clk pin lies past its outline"; exit 1; \
	fi
	@grep "pins inside outline" $(BUILD)/pins_selftest.log
	@echo "the floorplan check rejects a pin past the outline"

# BANK MEMORY CLOCKS
# The memories' clock arrivals against their capture and launch registers,
# and the slack on both sides of the memories, at SS and at FF.
.PHONY: macro-clock-atcam_bank
macro-clock-atcam_bank:
	@mkdir -p $(BUILD)/atcam_bank/reports
	for corner in slow fast; do \
	  env CORNER=$$corner MACRO_CLOCK_REPORT=$(BUILD)/atcam_bank/reports/macro_clock_$$corner.rpt \
	    $(call pnr_command,atcam_bank,flow/grades/macro_clock.tcl,$(BUILD)/atcam_bank/macro_clock_$$corner.log) || exit 1; \
	done
	cat $(BUILD)/atcam_bank/reports/macro_clock_slow.rpt $(BUILD)/atcam_bank/reports/macro_clock_fast.rpt
