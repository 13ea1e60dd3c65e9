// Compare of the four ways read from the macros, registered at B3.
module atcam_bank_ways (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 b2_valid,
  input  logic [127:0]         b2_key,
  input  logic [3:0]           b2_way_valid,
  input  logic [3:0][127:0]    read_value,
  input  logic [3:0][127:0]    read_mask,
  input  logic [3:0][15:0]     read_id,
  output logic [3:0]           b3_hit,
  output logic [3:0][15:0]     b3_id
);

  logic       clk_b3;
  logic [3:0] match;

  atcam_clock_gate u_gate_b3 (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b3)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    atcam_bank_match u_match (
      .key   (b2_key),
      .value (read_value[w]),
      .mask  (read_mask[w]),
      .match (match[w])
    );
  end

  always_ff @(posedge clk_b3) begin
    b3_hit <= match & b2_way_valid;
    b3_id <= read_id;
  end

endmodule
