lassign [core_box] core_left core_bottom core_right core_top

# PARTITIONS
# Banks 0 to 3 then the rule store, west to east, on the south band. The
# rows left in the channels between them are narrower than the tap limit of
# the tap step, which removes them, so the channels hold no top logic.
set x [expr {$west_width + $channel}]
for {set bank 0} {$bank < 4} {incr bank} {
  set inst [[ord::get_db_block] findInst u_bank$bank]
  place_macro_inst $inst $x $south_band R0
  set x [expr {$x + $bank_width + $channel}]
}
place_macro_inst [[ord::get_db_block] findInst u_rstore] $x $south_band R0

# REGIONS
# The ring side keeps to the west region beside the ring pins.
set third [expr {$die_width / 3.0}]
hold_in_region west [list 0 $core_bottom [expr {$west_width - $macro_halo}] $core_top] {
  u_fifo.* u_ring_slave.* u_regfile.* u_core_reset_sync.* u_ring_reset_sync.*
  u_core_state_sync.* u_ring_state_sync.*
}

# PINS
pins_on_edge top 0 $third {key_valid key_data*}
pins_on_edge bottom 0 $third {res_valid res_hit res_id*}
pins_on_edge left 0 $die_height {ring_* rst_n ring_rst_n scan_*}
set clock_x [on_track [expr {$die_width / 2.0}] 0.016 0.064]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] -pin_size {0.032 0.32}
