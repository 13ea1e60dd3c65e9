// Flop-based ternary stash of one bank.
module atcam_bank_stash #(
  parameter int STASH_ENTRIES = 40
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic                           write,
  input  logic [5:0]                     write_slot,
  input  logic [127:0]                   write_value,
  input  logic [127:0]                   write_mask,
  input  logic [15:0]                    write_id,
  input  logic                           b1_valid,
  input  logic                           b2_valid,
  input  logic [127:0]                   b2_key,
  output logic [STASH_ENTRIES-1:0]       b3_hit,
  output logic [STASH_ENTRIES-1:0][15:0] id,
  output logic                           any_valid
);

  // CLOCK GATES
  logic clk_valid;
  logic clk_b2;
  logic clk_b3;

  atcam_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (write | clear | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_valid)
  );

  atcam_clock_gate u_gate_b2 (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b2)
  );

  atcam_clock_gate u_gate_b3 (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b3)
  );

  // SLOT DECODE
  logic [STASH_ENTRIES-1:0] load;

  always_comb begin
    for (int s = 0; s < STASH_ENTRIES; s++) begin
      load[s] = write & (write_slot == 6'(s));
    end
  end

  // VALID BITS
  logic [STASH_ENTRIES-1:0] valid;

  always_ff @(posedge clk_valid) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end
    else begin
      valid <= valid | load;
    end
  end

  assign any_valid = |valid;

  // B2 CAPTURE
  // The valid bits are sampled at B2 like the way valid bits, so a stash entry
  // and a way written at the same edge become visible to the same search.
  logic [STASH_ENTRIES-1:0] b2_valid_bits;

  always_ff @(posedge clk_b2) begin
    b2_valid_bits <= valid;
  end

  // ENTRIES
  logic [STASH_ENTRIES-1:0] match;

  for (genvar s = 0; s < STASH_ENTRIES; s++) begin : g_entry
    atcam_bank_stash_entry u_entry (
      .clk        (clk),
      .scan_en    (scan_en),
      .load       (load[s]),
      .load_value (write_value),
      .load_mask  (write_mask),
      .load_id    (write_id),
      .key        (b2_key),
      .match      (match[s]),
      .id         (id[s])
    );
  end

  // B3 HIT VECTOR
  always_ff @(posedge clk_b3) begin
    b3_hit <= match & b2_valid_bits;
  end

endmodule
