# Routed-wire setup repair, for the route stage. It reads the ECO stage's
# fence and state procedures (flow/lib/eco.tcl), which are sourced first.

# SETUP REPAIR ON ROUTED WIRES
# The timing repair sizes the gates in the fan-in of every endpoint whose
# setup slack on the extracted wires lies below the limit (ps), with every
# other cell and net fenced and no cell moved but the changed ones. Clock
# cells and registers stay out of the fence's opening. Returns the changed
# cells.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc repair_short_endpoints {limit} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
  set cone [dict create]
  foreach end $ends {
    foreach cell [get_fanin -to [$end pin] -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![is_sequential $inst] && ![drives_clock $inst]} {
        dict set cone $inst 1
      }
    }
  }
  set cone [dict keys $cone]
  puts "setup repair: [llength $ends] endpoints below $limit ps, [llength $cone] cells in their fan-in"
  set cell_state [base_state]
  global_route -start_incremental
  fence_repair $cone [nets_of $cone]
  repair_timing -setup -setup_margin $limit -skip_cell_moves -skip_placing_again -repair_tns 100
  lift_fence
  set changed [changed_insts $cell_state]
  puts "setup repair: [llength $changed] cells changed"
  place_changed_cells $cell_state
  global_route -end_incremental
  return $changed
}
