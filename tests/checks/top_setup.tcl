set core_margin 1.08
set max_layer M7
set scan_chains {
  {clk scan_in[13] scan_out[13]}
  {clk scan_in[14] scan_out[14]}
  {ring_clk scan_in[15] scan_out[15]}
}
