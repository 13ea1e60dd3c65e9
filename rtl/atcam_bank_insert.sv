// Insert pipeline of one bank up to the grant data register.
module atcam_bank_insert (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ins_valid,
  input  logic [127:0]     ins_value,
  input  logic [127:0]     ins_mask,
  input  logic [15:0]      ins_id,
  input  logic [13:0][7:0]  position_low,
  input  logic [13:0][15:0] position_high,
  output logic             fold_valid,
  output logic [127:0]     fold_bucket,   // bucket index, one-hot
  output logic             fold_fit,
  output logic [6:0]       grant_index,
  output logic [127:0]     grant_value,
  output logic [127:0]     grant_mask,
  output logic [15:0]      grant_id
);

  // STAGE VALIDS
  logic input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      fold_valid <= 1'b0;
    end
    else begin
      input_valid <= ins_valid;
      fold_valid <= input_valid;
    end
  end

  // CLOCK GATES
  logic clk_input;
  logic clk_fold;
  logic clk_grant;

  atcam_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (ins_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_input)
  );

  atcam_clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_fold)
  );

  atcam_clock_gate u_gate_grant (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_grant)
  );

  // INPUT REGISTER
  logic [127:0] input_value;
  logic [127:0] input_mask;
  logic [15:0]  input_id;

  always_ff @(posedge clk_input) begin
    input_value <= ins_value;
    input_mask <= ins_mask;
    input_id <= ins_id;
  end

  // GATHER, FOLD AND FIT
  logic [13:0]  value_bits;
  logic [6:0]   index;
  logic [127:0] bucket;
  logic [6:0]   fold_index;
  logic [13:0]  mask_bits;
  logic [127:0] fold_value;
  logic [127:0] fold_mask;
  logic [15:0]  fold_id;

  atcam_bank_gather u_gather_value (
    .data          (input_value),
    .position_low  (position_low),
    .position_high (position_high),
    .bits          (value_bits)
  );

  atcam_bank_gather u_gather_mask (
    .data          (input_mask),
    .position_low  (position_low),
    .position_high (position_high),
    .bits          (mask_bits)
  );

  assign index = value_bits[6:0] ^ value_bits[13:7];

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      bucket[b] = index == 7'(b);
    end
  end

  always_ff @(posedge clk_fold) begin
    fold_index <= index;
    fold_bucket <= bucket;
    fold_fit <= &mask_bits;
    fold_value <= input_value;
    fold_mask <= input_mask;
    fold_id <= input_id;
  end

  // GRANT DATA
  always_ff @(posedge clk_grant) begin
    grant_index <= fold_index;
    grant_value <= fold_value;
    grant_mask <= fold_mask;
    grant_id <= fold_id;
  end

endmodule
