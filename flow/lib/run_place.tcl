source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$design/setup.tcl

load_stage floorplan

if {[info exists padded_instances]} {
  set_placement_padding -instances [get_cells $padded_instances] -left $padding_sites -right $padding_sites
}

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -random_seed 1

# SCAN STITCH
if {[info exists scan_out_gate]} {
  stitch_scan_chains $scan_chains $scan_band $scan_out_gate
} else {
  stitch_scan_chains $scan_chains $scan_band
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density -random_seed 1
estimate_parasitics -placement
repair_design
detailed_placement
report_timing_summary place_repair_design

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary place
if {[info exists loop_from]} {
  report_checks -path_delay max -from [get_cells $loop_from] -to [get_cells $loop_to] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_loop.rpt
}
report_design_area > $build_dir/reports/place_area.rpt
save_stage place
