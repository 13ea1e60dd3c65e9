# OUTLINE
# Width for 62% utilization after the scan swap (runs/floorplan.rst), height
# from the strip.
set die_width 164.0
set die_height 140.0
set core_margin_x 1.08
set core_margin_y 1.08

# MACROS
set ram_master ram_1r1w_128x64
set pin_channel 6.0
set macro_halo 2.0
# Rows kept between the macro rows and the outline run the full width, so the
# row area, which the tools take as the core, spans the whole outline.
set macro_edge_offset 4.32

# LAYERS AND GRID
set min_layer M2
set max_layer M6
set supply_pin_layers M6
set grid_macros $ram_master
set m5_pitch 5.4
set m6_pitch 5.4

# TAPS
set tap_distance 25

# SCAN
set scan_enable_port scan_en
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
}
set scan_band 10.0

# PLACEMENT
set place_density 0.62
# Four sites either side of every allocator register keep room near the
# insert loop for the cells that the reserved-slot ECO adds and resizes
# (runs/place.rst).
set padded_instances {u_allocator.*}
set padding_sites 4

# REPORTS
# The insert loop: occupancy read, way or stash choice and update.
set loop_from {u_allocator.occupancy*}
set loop_to {u_allocator.*}
