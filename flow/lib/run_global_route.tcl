source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

load_corner_stage cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# FIRST ROUTE
file mkdir $build_dir/reports
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_summary grt_first

# TIMING REPAIR
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
# Hold buffers on long nets can break the slew limit, so limits are mended
# after timing.
repair_design
repair_scan_enable_tree $scan_enable_port
detailed_placement
# A level may ask for one more pass, for paths that the limit repair slowed
# after hold repair. Hold is repaired in it too, since the setup moves can
# take hold margin back.
if {[info exists setup_after_limits]} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  detailed_placement
}
# A level may give slack beyond its margin back for leakage, which moves
# cells off SLVT. The smaller cells can break slew limits, which are mended
# after it.
if {[info exists recover_power_percent]} {
  repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
  repair_design
  detailed_placement
}
if {[info exists port_buffer_cell]} {
  buffer_bare_outputs $port_buffer_cell
  detailed_placement
}
check_placement -verbose

# SECOND ROUTE
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_summary grt
# A level may ask for a repair on the second route's wires, which the
# repairs above never saw, with the touched nets routed again.
if {[info exists repair_after_route]} {
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage_summary grt_repaired
}
check_antennas -report_file $build_dir/reports/grt_antenna.rpt
if {[info exists loop_from]} {
  report_checks -path_delay max -from [get_cells $loop_from] -to [get_cells $loop_to] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/grt_loop.rpt
}
write_guides $build_dir/route.guide
save_stage grt
