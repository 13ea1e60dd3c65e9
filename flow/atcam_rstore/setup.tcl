# OUTLINE
# The macro row sets the width, and the 64% target the height
# (runs/floorplan.rst).
set die_width 340.0
set die_height 116.0
set core_margin_x 0.54
set core_margin_y 1.08

# MACROS
set ram_master fakeram_256x128
set pin_channel 6.0
set macro_halo 2.0
# Rows kept between the macro row and the north edge run the full width, so
# the row area, which the tools take as the core, spans the whole outline.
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
  {clk scan_in scan_out}
}
set scan_band 10.0

# PLACEMENT
set place_density 0.62
# Repeaters on the insert and write buses, which cross the whole rule store,
# are kept out of SLVT. Taken from all flavours they brought the SLVT share to
# 30%, over the limit of 28%.
set extra_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
