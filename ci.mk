# PROJECT CHECKS
# Floorplan, scan and cell targets that sign-off does not measure, held
# against the values in flow/targets.toml.

BUILD ?= build
CHECK_LEVELS ?= atcam_bank atcam_rstore atcam
CHECK_PYTHON ?= python3

# Every level is checked even when an earlier one fails, so that one run
# reports them all.
define check_each
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(1) || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: check-floorplan check-vt check-scan check-selftest

check-floorplan:
	$(call check_each,$(CHECK_PYTHON) scripts/check_floorplan.py $$level --build $(BUILD) $(CHECK_FLOORPLAN_ARGS))

# The synthesized netlist and the latest layout of each level.
check-vt:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(CHECK_PYTHON) scripts/check_vt_share.py $$level $(BUILD)/$$level/synth.v || failed=1; \
	  layout=$(BUILD)/$$level/place.def; \
	  for stage in final route cts; do \
	    if [ -f $(BUILD)/$$level/$$stage.def ]; then layout=$(BUILD)/$$level/$$stage.def; break; fi; \
	  done; \
	  $(CHECK_PYTHON) scripts/check_vt_share.py $$level $$layout || failed=1; \
	done; \
	exit $$failed

check-scan:
	$(call check_each,$(CHECK_PYTHON) scripts/scan_shift.py $$level --build $(BUILD))

# Bad inputs that every check above must reject. The chain cut runs on the
# rule store, whose simulation takes a minute.
check-selftest:
	$(CHECK_PYTHON) tests/checks/selftest.py --build $(BUILD) --scan
