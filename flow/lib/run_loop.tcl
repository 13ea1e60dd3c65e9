source flow/lib/common.tcl
source flow/$design/setup.tcl
source flow/$design/route.tcl

# SLOW CORNER ONLY
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

# INSERT LOOP
set report $build_dir/reports/loop_[file rootname [file tail $::env(LOOP_SPEF)]].rpt
report_checks -path_delay max -from [get_cells $loop_from] -to [get_cells $loop_grant] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -from [get_cells $loop_from] -to [get_cells $loop_to] \
  -group_path_count 5 -digits 1 >> $report
