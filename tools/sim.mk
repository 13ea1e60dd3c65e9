# SIMULATION
# Poppy runs the benches day to day; Verilator builds them the way sign-off does.

SIM_BUILD := $(BUILD)/tb
SIM_PERIOD_NS := 0.709
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TB_FILES := $(wildcard tb/*.sv) $(wildcard tb/*.f) $(wildcard views/*.v) $(RTL_FILES)

# A run is a test name, with :SEED for a seeded one.
SIM_TOP_RUNS := workload vectors migration abort ring resets commands random:1 random:2
SIM_BANK_RUNS := alloc search random:1 crowd:1

POPPY_OPTIONS := --timescale 1ns/1ps --cache $(SIM_BUILD)/poppy --threads 4 --build-threads 4
VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# A run from a copy of the sources that holds its own rtl/, tb/, views/ and
# tests/, such as the ECO revision's. It starts in that folder, so its cache
# is given as an absolute path: $(1) folder, $(2) file list, $(3) top, $(4) cache
sim_copy_command = cd $(abspath $(1)) && poppy sim -f $(2) $(SIM_CELLS) --top $(3) \
  $(filter-out --cache $(SIM_BUILD)/poppy,$(POPPY_OPTIONS)) --cache $(abspath $(4))

# Every run must end with BENCH PASS; the loop goes on after a failure
# so that one report lists every run.
# $(1) log folder, $(2) runs, $(3) command without plusargs
define sim_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(2); do \
	  test=$${run%%:*}; plus="+test=$$test"; \
	  case $$run in *:*) plus="$$plus +seed=$${run#*:}";; esac; \
	  log=$(1)/$$(echo $$run | tr : _).log; \
	  start=$$(date +%s.%N); \
	  $(3) $$plus +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Error:" $$log; then \
	    printf "PASS %-12s %6.2f s\n" "$$run" "$$seconds"; \
	  else \
	    printf "FAIL %-12s %6.2f s  (%s)\n" "$$run" "$$seconds" "$$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: sim-top sim-bank sim-xcheck sim-top-verilator sim-bank-verilator sim-verilator-build

sim-top:
	$(call sim_runs,$(SIM_BUILD)/poppy_top,$(SIM_TOP_RUNS),poppy sim -f tb/atcam_tb.f $(SIM_CELLS) --top atcam_tb $(POPPY_OPTIONS))

sim-bank:
	$(call sim_runs,$(SIM_BUILD)/poppy_bank,$(SIM_BANK_RUNS),poppy sim -f tb/atcam_bank_tb.f $(SIM_CELLS) --top atcam_bank_tb $(POPPY_OPTIONS))

# Four states from the first cycle: no flop starts known, so an output that
# is still unknown after reset fails the bench's own X check.
sim-xcheck:
	$(call sim_runs,$(SIM_BUILD)/xcheck_top,resets,poppy sim -f tb/atcam_tb.f $(SIM_CELLS) --top atcam_tb $(POPPY_OPTIONS))
	$(call sim_runs,$(SIM_BUILD)/xcheck_bank,alloc,poppy sim -f tb/atcam_bank_tb.f $(SIM_CELLS) --top atcam_bank_tb $(POPPY_OPTIONS))

# VERILATOR BUILDS
$(SIM_BUILD)/verilator_top/atcam_tb: $(SIM_TB_FILES)
	verilator $(VERILATOR_OPTIONS) --top-module atcam_tb -f tb/atcam_tb.f $(SIM_CELLS) --Mdir $(dir $@) -o atcam_tb

$(SIM_BUILD)/verilator_bank/atcam_bank_tb: $(SIM_TB_FILES)
	verilator $(VERILATOR_OPTIONS) --top-module atcam_bank_tb -f tb/atcam_bank_tb.f $(SIM_CELLS) --Mdir $(dir $@) -o atcam_bank_tb

sim-verilator-build: $(SIM_BUILD)/verilator_top/atcam_tb $(SIM_BUILD)/verilator_bank/atcam_bank_tb

sim-top-verilator: $(SIM_BUILD)/verilator_top/atcam_tb
	$(call sim_runs,$(SIM_BUILD)/verilator_top/logs,$(SIM_TOP_RUNS),$<)

sim-bank-verilator: $(SIM_BUILD)/verilator_bank/atcam_bank_tb
	$(call sim_runs,$(SIM_BUILD)/verilator_bank/logs,$(SIM_BANK_RUNS),$<)
