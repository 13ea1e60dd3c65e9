source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/scan.tcl
source flow/lib/markers.tcl
source flow/lib/eco.tcl
source flow/$design/setup.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl

# BASE DATABASE
load_corner_stage base
read_spef $::env(BASE_SPEF)
report_timing_summary eco_base
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/reports
set cell_state [base_state]
set wire_state [net_state]

remove_fillers
global_route -start_incremental

# EDITS
set edits [read_edit_list $::env(ECO_EDITS)]
lassign [apply_edit_list $edits] flops cells
set new_insts $cells
foreach flop $flops {
  lappend new_insts [lindex $flop 0]
}
seed_locations $new_insts
foreach flop $flops {
  lassign $flop inst root_kind root
  hang_flop $inst "$root_kind $root"
}
sweep_dead_logic $eco_left_nets
global_connect
place_changed_cells $cell_state
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary eco_edit

# TIMING REPAIR
# The changed registers are those whose data pins the edit list moved, and
# the new flops.
set endpoints {}
foreach edit $edits {
  lassign $edit kind instance pin
  if {$kind eq "connect" && ![string match eco_* $instance]} {
    lappend endpoints [[find_inst $instance] findITerm $pin]
  }
}
foreach inst [changed_insts $cell_state] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend endpoints [$inst findITerm D] [$inst findITerm SI]
  }
}
repair_changed_paths $cell_state $wire_state $endpoints
estimate_parasitics -global_routing
report_timing_summary eco_repair

# DETAILED ROUTE
route_touched_nets $wire_state 1

# ANTENNAS
repair_left_antennas $wire_state $build_dir/reports/eco_antenna.rpt

# TIMING AFTER ROUTE
# The routed change is extracted and timed. A path that still fails gets one
# more repair round.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
read_spef $build_dir/eco_route.spef
report_timing_summary eco_route
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_changed_paths $cell_state $wire_state $endpoints
  route_touched_nets $wire_state 2
  repair_left_antennas $wire_state $build_dir/reports/eco_antenna.rpt
}

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
check_antennas -report_file $build_dir/reports/final_antenna.rpt

# DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_summary final
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
report_checks -path_delay max -corner slow -from [get_cells $loop_from] -to [get_cells $loop_to] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/final_loop.rpt
