source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$design/setup.tcl

load_corner_stage route

# FILL
# Plain fillers only, because decaps added after routing can break spacing to
# the wires over them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
check_antennas -report_file $build_dir/reports/final_antenna.rpt

# DATABASE
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# The constraints are read again on the extracted clock, because the port
# budgets' reference register is picked from the arrivals of the session
# that reads them. Read before extraction, they had picked a register 35 ps
# early on estimated wires, and the report missed a result output's budget
# that sign-off meets. The extraction is read once more, since a load set
# after it is not timed until it is read again.
read_timing_after_tree
read_spef $build_dir/final.spef
report_stage_summary final
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
if {[info exists loop_from]} {
  report_checks -path_delay max -corner slow -from [get_cells $loop_from] -to [get_cells $loop_to] \
    -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/final_loop.rpt
}
