// One stash entry with its own clock gate and ternary compare.
module atcam_bank_stash_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] load_value,
  input  logic [127:0] load_mask,
  input  logic [15:0]  load_id,
  input  logic [127:0] key,
  output logic         match,
  output logic [15:0]  id
);

  logic         clk_entry;
  logic [127:0] value;
  logic [127:0] mask;

  atcam_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (clk_entry)
  );

  always_ff @(posedge clk_entry) begin
    value <= load_value;
    mask <= load_mask;
    id <= load_id;
  end

  atcam_bank_match u_match (
    .key   (key),
    .value (value),
    .mask  (mask),
    .match (match)
  );

endmodule
