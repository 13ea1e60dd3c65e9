# ECO REVISION
# The ECO revision is built from a patched copy of the frozen sources, in a
# build folder of its own, by the same rules and settings as the base bank.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/* tb/* designs/* views/* tests/cases/*))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The base rules run again with the build folder and the RTL of the copy.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src synth-eco equiv-eco sim-eco-bank sim-eco-top

# PATCHED SOURCES
eco_src_command = env ECO_SRC=$(ECO_SRC) ECO_COPIED="$(ECO_COPIED)" ECO_PATCHES="$(abspath $(ECO_PATCHES))" \
  bash eco/copy_sources.sh > $(ECO_BUILD)/src.log 2>&1 || { tail -20 $(ECO_BUILD)/src.log; false; }

eco-src:
	$(call stage,$(ECO_SRC)/SHA256SUMS,$(ECO_COPIED) $(ECO_PATCHES) eco/copy_sources.sh,$(ECO_PATCHES),$(eco_src_command))

# SYNTHESIS
# The cell count and area are compared with the base bank's netlist.
synth-eco: eco-src synth-atcam_bank
	$(eco_make) synth-atcam_bank
	$(PYTHON_EXE) eco/cell_diff.py $(BUILD)/atcam_bank/synth.v $(ECO_BUILD)/atcam_bank/synth.v \
	  --lib $(LIB_FILES_SLOW) $(MACRO_LIBS_atcam_bank) | tee $(ECO_BUILD)/atcam_bank/cell_diff.txt

# EQUIVALENCE
# ECO_NETLIST is proved against the patched RTL as the base netlists are,
# with the synthesis hints of the ECO bank. A Verilog netlist is read into a
# layout database first, and a database is taken as it is.
ECO_NETLIST ?= $(ECO_BUILD)/atcam_bank/synth.v
eco_db = $(if $(filter %.odb,$(ECO_NETLIST)),$(ECO_NETLIST),$(ECO_BUILD)/netlists/$(basename $(notdir $(ECO_NETLIST))).odb)
eco_db_inputs = $(ECO_NETLIST) eco/netlist_db.tcl flow/lib/common.tcl $(MACRO_LEFS_atcam_bank) $(MACRO_LIBS_atcam_bank)
eco_db_command = env ECO_NETLIST=$(ECO_NETLIST) ECO_DB=$(eco_db) \
  $(call pnr_command,atcam_bank,eco/netlist_db.tcl,$(basename $(eco_db)).log)

equiv-eco: eco-src
	$(eco_make) synth-atcam_bank
	$(if $(filter %.odb,$(ECO_NETLIST)),,$(call stage,$(eco_db),$(eco_db_inputs),$(PLATFORM_DIR),$(eco_db_command)))
	$(eco_make) equiv-atcam_bank EQUIV_STAGE=synth EQUIV_DB=$(eco_db)

# BENCHES
# The base benches and runs, with the ECO cases on the bank, started in the
# patched copy.
ECO_SIM := $(abspath $(ECO_BUILD))/tb

ECO_SIM_BANK_RUNS := $(SIM_BANK_RUNS) eco_five_free eco_four_free eco_nofit_reserved eco_nofit_full \
  eco_back_to_back eco_rehash_full

sim-eco-bank: eco-src
	$(call sim_runs,$(ECO_SIM)/bank,$(ECO_SIM_BANK_RUNS),$(call sim_copy_command,$(ECO_SRC),tb/atcam_bank_tb.f,atcam_bank_tb,$(ECO_SIM)/cache))

sim-eco-top: eco-src
	$(call sim_runs,$(ECO_SIM)/top,$(SIM_TOP_RUNS),$(call sim_copy_command,$(ECO_SRC),tb/atcam_tb.f,atcam_tb,$(ECO_SIM)/cache))
