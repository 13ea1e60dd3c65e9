# ECO LAYOUT
# The ECO bank is made from the routed base bank, which stays frozen: the
# changed registers' cones are copied in from the ECO netlist, and only the
# new and resized cells are placed and their nets routed again. Its database
# takes the base's file names under $(ECO_BUILD)/atcam_bank.
ECO_BANK := $(ECO_BUILD)/atcam_bank
BASE_BANK := $(BUILD)/atcam_bank

# The ECO's Tcl files are kept out of the front stages' stamps, so that
# adding them does not place the frozen base again.
ECO_FLOW := flow/lib/eco.tcl flow/lib/run_eco.tcl
FLOW_LIB := $(filter-out $(ECO_FLOW),$(FLOW_LIB))

ECO_LIMIT_CELLS := 400
ECO_LIMIT_MOVED_PCT := 3

.PHONY: eco-edits eco-layout eco-views eco-loop eco-report eco-frozen check-eco check-eco-frozen check-eco-selftest

# EDIT LIST
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MACRO_LEFS_atcam_bank)
ECO_FUNCTION_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(LIB_FILES_SLOW))
eco_edits_inputs = $(BASE_BANK)/synth.v $(ECO_BANK)/synth.v $(BASE_BANK)/final.v \
  scripts/eco_cones.py scripts/defread.py
# $(1) layout netlist, $(2) edit list
eco_cones = $(PYTHON_EXE) scripts/eco_cones.py --base $(BASE_BANK)/synth.v --eco $(ECO_BANK)/synth.v \
  --layout $(1) --lef $(ECO_LEFS) --lib $(ECO_FUNCTION_LIBS) \
  --hold $(EQUIV_SCAN_ENABLE)=0 --skip-ports '$(EQUIV_SCAN_OUT)*' --out $(2)
eco_edits_command = $(call eco_cones,$(BASE_BANK)/final.v,$(ECO_BANK)/eco_edits.txt) \
  > $(ECO_BANK)/eco_edits.log 2>&1 || { tail -20 $(ECO_BANK)/eco_edits.log; false; }

eco-edits: synth-eco
	$(call stage,$(ECO_BANK)/eco_edits.txt,$(eco_edits_inputs),$(ECO_LEFS) $(ECO_FUNCTION_LIBS),$(eco_edits_command))

# LAYOUT
# The flow's scripts take the ECO folder as their build folder.
eco_pnr_command = $(subst BUILD_DIR=$(BUILD) ,BUILD_DIR=$(ECO_BUILD) ,$(call backend_command,atcam_bank,$(1),$(2)))
eco_layout_inputs = $(ECO_BANK)/eco_edits.txt.sha256 $(BASE_BANK)/final.odb $(BASE_BANK)/final.spef \
  $(ECO_FLOW) flow/lib/markers.tcl flow/lib/scan.tcl $(call backend_scripts,atcam_bank) \
  $(SDC_atcam_bank) $(call shift_sdc,atcam_bank)
eco_layout_command = ln -sf $(abspath $(BASE_BANK)/final.odb) $(ECO_BANK)/base.odb && \
  env BASE_SPEF=$(BASE_BANK)/final.spef ECO_EDITS=$(ECO_BANK)/eco_edits.txt \
  $(call eco_pnr_command,flow/lib/run_eco.tcl,$(ECO_BANK)/eco.log)
eco_gds_command = $(subst $(BUILD)/atcam_bank/,$(ECO_BANK)/,$(call gds_command,atcam_bank))

eco-layout: eco-edits
	$(call stage,$(ECO_BANK)/final.def,$(eco_layout_inputs),$(PNR_THREADS),$(eco_layout_command))
	$(call stage,$(ECO_BANK)/final.gds,$(subst $(BUILD)/atcam_bank/,$(ECO_BANK)/,$(call gds_inputs,atcam_bank)),,$(eco_gds_command))
	@$(MAKE) --no-print-directory eco-views eco-report

# PARTITION VIEWS
# The base rule runs on the ECO folder, with the final stage taken as made.
eco-views:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) -o final-atcam_bank views-atcam_bank

# INSERT LOOP AND CHANGES
# The loop is read on both layouts in the same way, at the slow corner, by
# default with the router's extraction. LOOP_SPEF and ECO_LOOP_SPEF may name
# sign-off's instead.
ECO_LOOP_SPEF ?= $(ECO_BANK)/final.spef

eco-loop:
	$(MAKE) --no-print-directory loop-atcam_bank LOOP_SPEF=$(LOOP_SPEF)
	env LOOP_SPEF=$(ECO_LOOP_SPEF) $(call eco_pnr_command,flow/lib/run_loop.tcl,$(ECO_BANK)/loop.log)

# $(1) ECO bank folder
eco_report = $(PYTHON_EXE) scripts/eco_report.py --base $(BASE_BANK) --eco $(1) \
  --max-cells $(ECO_LIMIT_CELLS) --max-moved-pct $(ECO_LIMIT_MOVED_PCT)

eco-report: eco-loop
	$(call eco_report,$(ECO_BANK)) | tee $(ECO_BANK)/reports/eco_changes.rpt

# FROZEN EXCEPT LIST
# The ECO bank's sign-off excepts from the freeze only the base cells that
# the ECO stage removes or moves and the cells that it adds to the clock
# tree. eco-frozen writes that list from the current ECO layout, and
# check-eco-frozen fails when the committed one differs.
ECO_FROZEN_LIST := signoff/atcam_bank_eco.frozen.toml
# $(1) list, $(2) --out or --check
eco_frozen = $(PYTHON_EXE) scripts/eco_frozen.py --base $(BASE_BANK) --eco $(ECO_BANK) $(2) $(1)

eco-frozen:
	$(call eco_frozen,$(ECO_FROZEN_LIST),--out)

# CHECKS
# Every chain of the ECO bank flushes, and the router leaves no marker and
# no negative slack.
check-eco:
	@failed=0; \
	$(CHECK_PYTHON) scripts/scan_shift.py atcam_bank --build $(ECO_BUILD) || failed=1; \
	$(CHECK_PYTHON) scripts/check_stage.py atcam_bank final --build $(ECO_BUILD) || failed=1; \
	exit $$failed

check-eco-frozen:
	@$(call eco_frozen,$(ECO_FROZEN_LIST),--check)

# Bad inputs that the ECO's own checks must reject: a layout netlist with
# one gate of another function, an ECO layout with every cell moved by one
# site, and a frozen except list with one name dropped.
ECO_SELFTEST := $(ECO_BUILD)/selftest

check-eco-selftest:
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)/atcam_bank/reports
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(BASE_BANK)/final.v > $(ECO_SELFTEST)/final.v
	@if $(call eco_cones,$(ECO_SELFTEST)/final.v,$(ECO_SELFTEST)/eco_edits.txt) > $(ECO_SELFTEST)/cones.log 2>&1; then \
	  echo "the edit list check passed a layout with a changed gate"; exit 1; \
	fi
	@tail -1 $(ECO_SELFTEST)/cones.log
	@perl -pe 's/(\+ PLACED \( )(\d+)/$$1.($$2 + 54)/e' $(ECO_BANK)/final.def > $(ECO_SELFTEST)/atcam_bank/final.def
	@cp $(addprefix $(ECO_BANK)/reports/,loop_final.rpt final_summary.rpt final_drc.rpt) $(ECO_SELFTEST)/atcam_bank/reports/
	@if $(call eco_report,$(ECO_SELFTEST)/atcam_bank) > $(ECO_SELFTEST)/report.log 2>&1; then \
	  echo "the ECO report passed a layout with every cell moved"; exit 1; \
	fi
	@tail -1 $(ECO_SELFTEST)/report.log
	@sed "0,/^  '/{/^  '/d}" $(ECO_FROZEN_LIST) > $(ECO_SELFTEST)/frozen_stale.toml
	@if $(call eco_frozen,$(ECO_SELFTEST)/frozen_stale.toml,--check) > $(ECO_SELFTEST)/frozen.log 2>&1; then \
	  echo "the frozen list check passed a list with a name dropped"; exit 1; \
	fi
	@tail -2 $(ECO_SELFTEST)/frozen.log
	@echo "the ECO checks reject all three bad cases"

# ECO TOP
# The bank's pins, outline and abstract are frozen, so the ECO top is the
# base top's routed layout with the ECO bank's views and GDS. The abstracts
# must be equal, or the top would have to be routed again.
ECO_TOP := $(ECO_BUILD)/atcam
eco_top_gds_blocks = $(ECO_BANK)/final.gds $(BUILD)/atcam_rstore/final.gds
eco_top_gds_command = $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_TOP)/final.def \
  --platform $(PLATFORM_DIR) --lefs "$(LAYOUT_LEFS_atcam)" --gds "$(eco_top_gds_blocks)" \
  --out $(ECO_TOP)/final.gds > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; false; }

# The rule store is the same in both revisions. Its layout is copied into
# the ECO build, beside the ECO bank, for the hand-off rules.
ECO_RSTORE := $(ECO_BUILD)/atcam_rstore
ECO_RSTORE_FILES := final.def final.gds final.v final.spef atcam_rstore.lef \
  atcam_rstore_slow.lib atcam_rstore_typical.lib atcam_rstore_fast.lib

.PHONY: eco-top check-eco-rstore
eco-top: eco-layout final-atcam
	cmp $(BASE_BANK)/atcam_bank.lef $(ECO_BANK)/atcam_bank.lef
	mkdir -p $(ECO_TOP)
	for file in final.def final.v final.spef final.odb synth.v; do \
	  cp $(BUILD)/atcam/$$file $(ECO_TOP)/$$file; \
	done
	sha256sum $(ECO_TOP)/final.def | cut -c1-64 > $(ECO_TOP)/final.def.sha256
	mkdir -p $(ECO_RSTORE)/views
	cp $(BUILD)/atcam_rstore/views/* $(ECO_RSTORE)/views/
	cp $(addprefix $(BUILD)/atcam_rstore/,$(ECO_RSTORE_FILES)) $(ECO_RSTORE)/
	$(call stage,$(ECO_TOP)/final.gds,$(ECO_TOP)/final.def.sha256 scripts/merge_gds.py $(addsuffix .sha256,$(eco_top_gds_blocks)),,$(eco_top_gds_command))

# TIMING ACROSS THE ECO HIERARCHY
# The base rules, with the ECO bank's netlist and extraction in place of the
# base bank's, in a folder of their own.
ECO_XTIMING := XTIMING_DIR=$(ECO_BUILD)/flat FLAT_NETLIST_atcam_bank=$(ECO_BANK)/final.v \
  FLAT_SPEF_atcam_bank=$(ECO_BANK)/final.spef FLAT_NETLIST_atcam=$(ECO_TOP)/final.v \
  FLAT_SPEF_atcam=$(ECO_TOP)/final.spef

.PHONY: flat-timing-eco clock-report-eco
flat-timing-eco clock-report-eco: %-eco: eco-top
	$(MAKE) --no-print-directory $(ECO_XTIMING) $*

# RULE STORE IN BOTH REVISIONS
# The patches leave every rule store source as it is, so its synthesis and
# layout are those of the base. The hashes of its GDS and DEF are printed
# for the run record.
ECO_RSTORE_RTL := $(filter rtl/atcam_rstore% rtl/atcam_ram_256x128.sv rtl/atcam_clock_gate.sv,$(RTL_FILES))

check-eco-rstore: eco-src
	@failed=0; \
	for file in $(ECO_RSTORE_RTL); do \
	  cmp -s $$file $(ECO_SRC)/$$file || { echo "FAIL $$file differs in the ECO sources"; failed=1; }; \
	done; \
	for file in final.gds final.def; do \
	  cmp -s $(BUILD)/atcam_rstore/$$file $(ECO_RSTORE)/$$file || { echo "FAIL $$file differs in the ECO build"; failed=1; }; \
	  echo "$$(sha256sum $(BUILD)/atcam_rstore/$$file | cut -c1-64) $$file (base and ECO)"; \
	done; \
	[ $$failed = 0 ] && echo "the rule store is the same in both revisions ($(words $(ECO_RSTORE_RTL)) sources)"; \
	exit $$failed
