# TIMING ACROSS THE HIERARCHY
# The router times the whole hierarchy from each level's netlist and
# extraction, one session for each mode and corner. sta can take its place
# (XTIMING_TOOL=sta) for the timing sessions, but not for the estimate of an
# unrouted top, which reads the router's database.
XTIMING_TOOL ?= $(PNR_TOOL)
XTIMING_THREADS ?= 4
XTIMING_DIR := $(BUILD)/flat
XTIMING_MODES := func shift
XTIMING_CORNERS := slow fast

FLAT_INSTANCES_atcam_bank := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_INSTANCES_atcam_rstore := u_rstore

# A partition's SPEF may be replaced by sign-off's extraction, with %CORNER%
# standing for SS or FF, as in
# FLAT_SPEF_atcam_bank=build/signoff/atcam_bank/parasitics/%CORNER%.spef
$(foreach p,$(PARTITIONS),$(eval FLAT_SPEF_$(p) ?= $(BUILD)/$(p)/final.spef))
$(foreach p,$(PARTITIONS),$(eval FLAT_NETLIST_$(p) ?= $(BUILD)/$(p)/final.v))

# Until the top is routed, its netlist and parasitics are written from its
# global-route database.
FLAT_TOP_DB ?= $(BUILD)/atcam/grt.odb
ifneq ($(wildcard $(BUILD)/atcam/final.spef),)
FLAT_NETLIST_atcam ?= $(BUILD)/atcam/final.v
FLAT_SPEF_atcam ?= $(BUILD)/atcam/final.spef
FLAT_TOP_ESTIMATE :=
else
FLAT_NETLIST_atcam ?= $(XTIMING_DIR)/atcam_grt.v
FLAT_SPEF_atcam ?= $(XTIMING_DIR)/atcam_grt.spef
FLAT_TOP_ESTIMATE := yes
endif

FLAT_NETLISTS = $(FLAT_NETLIST_atcam) $(foreach p,$(PARTITIONS),$(FLAT_NETLIST_$(p)))
FLAT_SPEFS = atcam $(FLAT_SPEF_atcam) \
  $(foreach p,$(PARTITIONS),$(foreach i,$(FLAT_INSTANCES_$(p)),$(i) $(FLAT_SPEF_$(p))))
FLAT_MEMORY_LIBS := views/ram_1r1w_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
FLAT_TYPICAL_ONLY := ram_1r1w_128x64 fakeram_256x128

xtiming_sdc = $(SDC_DIR)/atcam_$(1).sdc
xtiming_level_sdcs = $(foreach l,$(LEVELS),$(SDC_DIR)/$(l)_$(1).sdc)

# One session: $(1) script, $(2) step, $(3) mode, $(4) corner, $(5) report, $(6) log
xtiming_command = env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=atcam FLAT_STEP=$(2) \
  FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=$(call xtiming_sdc,$(3)) \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(FLAT_SPEFS)" \
  FLAT_MEMORY_LIBS="$(FLAT_MEMORY_LIBS)" FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" \
  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_NETLIST=$(XTIMING_DIR)/atcam_grt.v \
  FLAT_TOP_SPEF=$(XTIMING_DIR)/atcam_grt.spef \
  FLAT_TOP_LEFS="$(LAYOUT_LEFS_atcam)" FLAT_TOP_LIBS="$(LAYOUT_LIBS_atcam)" \
  FLAT_LEVEL_SDCS="$(call xtiming_level_sdcs,$(3))" FLAT_REPORT=$(5) \
  $(XTIMING_TOOL) -exit -no_splash -threads $(XTIMING_THREADS) $(1) > $(6) 2>&1 || { tail -20 $(6); false; }

XTIMING_SESSIONS := $(foreach m,$(XTIMING_MODES),$(foreach c,$(XTIMING_CORNERS),$(m)_$(c)))
# The clock report also reads the typical corner, for the hand-off's
# insertion delay at SS, TT and FF.
CLOCK_CORNERS := slow typical fast
CLOCK_SESSIONS := $(foreach m,$(XTIMING_MODES),$(foreach c,$(CLOCK_CORNERS),$(m)_$(c)))
xtiming_mode = $(word 1,$(subst _, ,$(1)))
xtiming_corner = $(word 2,$(subst _, ,$(1)))
xtiming_check_args = --pending signoff/pending --top-estimate "$(FLAT_TOP_ESTIMATE)" \
  --levels atcam $(foreach p,$(PARTITIONS),$(FLAT_INSTANCES_$(p))) \
  --modes $(XTIMING_MODES) --corners $(XTIMING_CORNERS) --dir $(XTIMING_DIR)

.PHONY: flat-top-estimate flat-timing clock-report
.PHONY: $(addprefix flat-timing-,$(XTIMING_SESSIONS)) $(addprefix clock-report-,$(CLOCK_SESSIONS))

flat-top-estimate:
	@mkdir -p $(XTIMING_DIR)
	$(if $(FLAT_TOP_ESTIMATE),$(call xtiming_command,flow/hierarchy/flat_timing.tcl,estimate,func,slow,,$(XTIMING_DIR)/estimate.log))

$(addprefix flat-timing-,$(XTIMING_SESSIONS)): flat-timing-%: flat-top-estimate
	@rm -f $(XTIMING_DIR)/timing_$*.rpt
	$(call xtiming_command,flow/hierarchy/flat_timing.tcl,time,$(call xtiming_mode,$*),$(call xtiming_corner,$*),$(XTIMING_DIR)/timing_$*.rpt,$(XTIMING_DIR)/timing_$*.log)

flat-timing: $(addprefix flat-timing-,$(XTIMING_SESSIONS))
	$(or $(PYTHON_EXE),python3) scripts/flat_check.py $(xtiming_check_args) | tee $(XTIMING_DIR)/timing_summary.txt

$(addprefix clock-report-,$(CLOCK_SESSIONS)): clock-report-%: flat-top-estimate
	@rm -f $(XTIMING_DIR)/clock_$*.rpt
	$(call xtiming_command,flow/hierarchy/clock_report.tcl,time,$(call xtiming_mode,$*),$(call xtiming_corner,$*),$(XTIMING_DIR)/clock_$*.rpt,$(XTIMING_DIR)/clock_$*.log)

clock-report: $(addprefix clock-report-,$(CLOCK_SESSIONS))
	$(or $(PYTHON_EXE),python3) scripts/clock_check.py $(xtiming_check_args) --corners $(CLOCK_CORNERS) \
	  | tee $(XTIMING_DIR)/clock_summary.txt
