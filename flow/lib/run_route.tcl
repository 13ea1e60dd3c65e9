source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/markers.tcl
source flow/$design/setup.tcl
source flow/$design/route.tcl

load_corner_stage grt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_guides $build_dir/route.guide

# DETAILED ROUTE
# A route that ends with violations is taken up once more from where it
# stopped, which has cleared the last few shorts. The router starts at M2:
# its M1 segments over the cells' pin stubs broke the kit's rule that a V0
# and its M1 are equally wide (V0.M1.AUX.3).
file mkdir $build_dir/reports
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
if {[file size $drc_report] > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

# CELLS UNDER LEFT MARKERS
# A marker that two passes leave is a pin the router cannot reach as the
# cells stand. The cells under it are moved a few sites, their nets lose
# their wires, and the route is taken up again.
if {[file size $drc_report] > 0} {
  global_route -start_incremental
  set moved [move_cells_at_markers $drc_report 4]
  detailed_placement
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

# HOLD CELL TRIM
# A level that names ports in hold_trim_ports has its delay cells on those
# paths, and with hold_trim_setup_below on the paths into endpoints short of
# that setup slack, sized down where the extracted hold slack allows, and
# the touched nets are routed again. The latter keep hold_trim_setup_margin
# where a level sets it. Only the swapped cells are legalized, so that a
# wider one moves off its neighbours and the rest stay.
if {[info exists hold_trim_ports]} {
  source flow/lib/eco.tcl
  source flow/lib/hold_trim.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route_trim.spef
  read_spef $build_dir/route_trim.spef
  read_timing_after_tree
  report_timing_summary route_before_trim
  set wire_state [net_state]
  set cell_state [base_state]
  global_route -start_incremental
  trim_hold_cells [hold_cells_from $hold_trim_ports] $hold_trim_cells $hold_trim_margin
  if {[info exists hold_trim_setup_below]} {
    set short_path_margin $hold_trim_margin
    if {[info exists hold_trim_setup_margin]} {
      set short_path_margin $hold_trim_setup_margin
    }
    trim_hold_cells [hold_cells_to_short_endpoints $hold_trim_setup_below] $hold_trim_cells $short_path_margin
  }
  place_changed_cells $cell_state
  global_route -end_incremental
  route_touched_nets $wire_state trim
}

# SETUP REPAIR ON ROUTED WIRES
# A level that sets setup_repair_below has the gates on the paths into every
# endpoint short of that setup slack, on the extracted wires, sized up to it
# by the timing repair, and the touched nets routed again. Only the changed
# cells move.
if {[info exists setup_repair_below]} {
  source flow/lib/eco.tcl
  source flow/lib/route_repair.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route_setup.spef
  read_spef $build_dir/route_setup.spef
  read_timing_after_tree
  read_spef $build_dir/route_setup.spef
  report_timing_summary route_before_setup_repair
  set wire_state [net_state]
  repair_short_endpoints $setup_repair_below
  route_touched_nets $wire_state setup
}
check_antennas -report_file $build_dir/reports/route_antenna.rpt

save_stage route
