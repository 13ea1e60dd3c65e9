// Integrated clock gate wrapper around the ASAP7 ICG cell.
module atcam_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so shift clocks every flop
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
