source flow/lib/common.tcl
source flow/lib/corners.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
set mode $::env(MODE)
set model_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# LIBRARIES
# One corner a session. With several corners loaded, the fast model takes
# the slow corner's clock-to-output.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef [routed_view $lef]
}
foreach lib $lib_files {
  read_liberty $lib
}

# macro_libraries falls back to the slow view where a corner's view is
# missing, which would put slow partitions into a fast model.
foreach lib [macro_libraries $corner] {
  if {![string match *_$corner.lib $lib]} {
    error "no $corner view of the partition behind $lib"
  }
  read_liberty $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS
# The chip drives the pins with its own cells, and the model counts a
# port's driving cell into every arc, clk included, so it is written from a
# copy of the mode's constraints without set_driving_cell.
set model_sdc $work_dir/${model_name}_model.sdc
set input [open $::env(MODE_SDC)]
set output [open $model_sdc w]
foreach line [split [read $input] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# CLOCK AND PORT PATHS
set report $work_dir/$model_name.rpt
report_clock_latency -digits 1 > $report
report_clock_latency -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -to [get_ports {res_valid res_hit res_id[*]}] -format full_clock_expanded \
  -digits 1 >> $report
report_checks -path_delay min -to [get_ports {res_valid res_hit res_id[*]}] -format full_clock_expanded \
  -digits 1 >> $report

# VIEWS
# The model's delays are nominal. The constraints' derates do not enter it
# (a session without them wrote the same model), so the chip's timing
# applies its own.
write_timing_model -library_name $model_name -cell_name $design $handoff_dir/$model_name.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $work_dir/$design.lef
}
