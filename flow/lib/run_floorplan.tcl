source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/scan.tcl
source flow/$design/setup.tcl

# DESIGN
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_timing

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# MACROS AND PINS
source flow/$design/floorplan.tcl

# TAPS
# Rows left beside a macro narrower than the tap reach are removed, because
# the tap cell command gives them no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# POWER GRID
source flow/lib/power.tcl
pdngen
# Pins are placed once the straps stand, because the M5 straps run to the
# outline and a pin under one shorts to it.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# SCAN SWAP
swap_scan_flops $scan_enable_port

# REPORTS
file mkdir $build_dir/reports
report_design_area > $build_dir/reports/floorplan_area.rpt
save_stage floorplan
