# EQUIVALENCE
# eqcheck proves the netlist of a level's last layout stage against the RTL,
# with the macros and, at the top, the partitions compared at their pins.
EQUIV_STAGE ?= place
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUT := scan_out

# Every clock is listed. With two, eqcheck's control rule is switched off, so
# glitches and crossings between them are left to the sign-off crossing check.
EQUIV_CLOCKS_atcam_bank := clk
EQUIV_CLOCKS_atcam_rstore := clk
EQUIV_CLOCKS_atcam := clk ring_clk

# The final stage stamps its DEF, which is written with its database.
# EQUIV_DB replaces the layout of a single level, for a netlist under test.
EQUIV_STAMP_final := final.def
equiv_db = $(or $(EQUIV_DB),$(BUILD)/$(1)/$(EQUIV_STAGE).odb)
equiv_stamp = $(BUILD)/$(1)/$(or $(EQUIV_STAMP_$(EQUIV_STAGE)),$(EQUIV_STAGE).odb).sha256
equiv_dir = $(BUILD)/equiv/$(1)

equiv_inputs = $(EQUIV_RTL) tools/equiv.mk tools/equiv/run_equiv.sh tools/equiv/write_netlist.tcl \
  tools/equiv/job.yaml.in $(BUILD)/$(1)/synth.v.sha256 $(MACRO_LIBS_$(1)) \
  $(or $(EQUIV_DB),$(call equiv_stamp,$(1)))
equiv_settings = $(call equiv_db,$(1)) $(EQUIV_CLOCKS_$(1)) $(BLACKBOXES_$(1)) $(PARAMETERS_$(1)) \
  $(LIB_FILES_SLOW) $(EQUIV_WALL_S)

equiv_command = env DESIGN=$(1) EQUIV_DIR=$(call equiv_dir,$(1)) LAYOUT_DB=$(call equiv_db,$(1)) \
  RTL_FILES="$(EQUIV_RTL)" LIB_FILES="$(LIB_FILES_SLOW) $(MACRO_LIBS_$(1))" \
  BLACKBOXES="$(BLACKBOXES_$(1))" PARAMETERS="$(PARAMETERS_$(1))" CLOCKS="$(EQUIV_CLOCKS_$(1))" \
  HINTS=$(BUILD)/$(1)/synth/stages SCAN_ENABLE=$(EQUIV_SCAN_ENABLE) SCAN_OUT=$(EQUIV_SCAN_OUT) \
  WALL_S=$(EQUIV_WALL_S) THREADS=$(EQUIV_THREADS) bash tools/equiv/run_equiv.sh

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(EQUIV_STAGE)-%
	$(call stage,$(call equiv_dir,$*)/verdict,$(call equiv_inputs,$*),$(call equiv_settings,$*),$(call equiv_command,$*))
