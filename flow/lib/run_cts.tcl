source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl

load_corner_stage place
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between each switching input and its logic.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# SCAN ENABLE TREE
repair_scan_enable_tree $scan_enable_port

# CLOCK TREE
# The router's tree builder takes each memory clock pin as a sink of the
# register tree and balances it with the registers, so the pins stay on.
# A level with a trunk of its own (the top's strip) builds it instead.
if {[file exists flow/$design/trunk.tcl]} {
  source flow/$design/trunk.tcl
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
}

# TIMING REPAIR
read_timing_after_tree
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
report_stage_summary cts_tree
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
repair_design
repair_scan_enable_tree $scan_enable_port
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 >> $build_dir/reports/cts_skew.rpt
report_stage_summary cts
if {[info exists loop_from]} {
  report_checks -path_delay max -from [get_cells $loop_from] -to [get_cells $loop_to] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_loop.rpt
}
save_stage cts
