# OUTLINE
# The strip, west to east: top region, channel, banks 0 to 3 with channels
# between them, channel, rule store. Sizes are derived in runs/floorplan.rst.
set west_width 20.0
set channel 10.0
set south_band 16.0
set north_band 10.0
set bank_width 164.0
set bank_height 140.0
set rstore_width 340.0
set rstore_height 116.0
# The rule store ends on the east edge, so the rows run to both side edges
# and the width is rounded up to whole sites.
set site_width 0.054
set strip_width [expr {$west_width + 4 * $bank_width + $rstore_width + 5 * $channel}]
set die_width [expr {ceil($strip_width / $site_width) * $site_width}]
set die_height [expr {$south_band + $bank_height + $north_band}]
set core_margin_x 0.0
set core_margin_y 1.08

# PARTITIONS
set macro_halo 1.0

# LAYERS AND GRID
set min_layer M2
set max_layer M7
set supply_pin_layers M7
set grid_macros {atcam_bank atcam_rstore}
set m5_pitch 5.4
set m6_pitch 5.4
# The four banks draw about 270 mA each through the M7 straps into their M6
# pins. The top's static drop read 2.8% at bank 1 with a 10.8 um pitch and
# 2.0% with 5.4 um, against its 1.5% share. A static analysis of the
# floorplan grid with the banks' power gave 1.3% at 2.7 um, 1.0% at 3.6 um,
# 1.1% at 3.96 um and 1.45% at 4.32 um. At 2.7 um the router left four opens
# in the south band, and at 3.96 um setup missed by 46 ps.
set m7_pitch 3.6

# TAPS
set tap_distance 25

# SCAN
set scan_enable_port scan_en
set scan_chains {
  {clk scan_in[13] scan_out[13]}
  {clk scan_in[14] scan_out[14]}
  {ring_clk scan_in[15] scan_out[15]}
}
set scan_band 10.0
# The RTL gates the partitions' chains at the pins, and the stitch gates the
# top's own.
set scan_out_gate scan_en

# PLACEMENT
set place_density 0.62
