// Search key pipeline of one bank from B0 to B2, with the bucket index at B1.
module atcam_bank_key (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             key_valid,
  input  logic [127:0]     key_data,
  input  logic             b0_valid,
  input  logic             b1_valid,
  input  logic [13:0][7:0]  position_low,
  input  logic [13:0][15:0] position_high,
  output logic [6:0]       b1_index,
  output logic [127:0]     b2_key_way,
  output logic [127:0]     b2_key_stash
);

  // CLOCK GATES
  // Each half of the cloned key has its own gates, so that the way and stash
  // halves get local clock leaves.
  logic clk_b0_way;
  logic clk_b0_stash;
  logic clk_b1_way;
  logic clk_b1_stash;
  logic clk_b2_way;
  logic clk_b2_stash;

  atcam_clock_gate u_gate_b0_way (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b0_way)
  );

  atcam_clock_gate u_gate_b0_stash (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b0_stash)
  );

  atcam_clock_gate u_gate_b1_way (
    .clk         (clk),
    .enable      (b0_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b1_way)
  );

  atcam_clock_gate u_gate_b1_stash (
    .clk         (clk),
    .enable      (b0_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b1_stash)
  );

  atcam_clock_gate u_gate_b2_way (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b2_way)
  );

  atcam_clock_gate u_gate_b2_stash (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b2_stash)
  );

  // B0 KEY CLONES
  logic [127:0] b0_key_way;
  logic [127:0] b0_key_stash;

  always_ff @(posedge clk_b0_way) begin
    b0_key_way <= key_data;
  end

  always_ff @(posedge clk_b0_stash) begin
    b0_key_stash <= key_data;
  end

  // B1 GATHER AND FOLD
  logic [13:0]  gathered;
  logic [127:0] b1_key_way;
  logic [127:0] b1_key_stash;

  atcam_bank_gather u_gather (
    .data          (b0_key_way),
    .position_low  (position_low),
    .position_high (position_high),
    .bits          (gathered)
  );

  always_ff @(posedge clk_b1_way) begin
    b1_index <= gathered[6:0] ^ gathered[13:7];
    b1_key_way <= b0_key_way;
  end

  always_ff @(posedge clk_b1_stash) begin
    b1_key_stash <= b0_key_stash;
  end

  // B2 KEY
  always_ff @(posedge clk_b2_way) begin
    b2_key_way <= b1_key_way;
  end

  always_ff @(posedge clk_b2_stash) begin
    b2_key_stash <= b1_key_stash;
  end

endmodule
