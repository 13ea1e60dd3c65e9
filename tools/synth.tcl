# Inputs come from the environment, set by tools/flow.mk:
#   DESIGN, RTL_FILES, SDC_FILE, NETLIST, REPORT_DIR, LIB_FILES, MACRO_LIBS,
#   BLACKBOXES, PARAMETERS (NAME=VALUE ..), DONT_USE, SYNTH_THREADS, SDC_READ_DIR
set design $::env(DESIGN)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the RVT set comes first and
# the macros last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# DESIGN RULES
# Keep every register under its RTL name. The sign-off rtl check pairs
# registers by name and cannot follow merged or constant ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set options [list -top $design]
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# The constraints source the sign-off command's SDC procedures for their
# port references.
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $report_dir/stages

# REPORTS
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/checks.rpt
report_memories > $report_dir/memories.rpt

write_netlist $::env(NETLIST)
