// Search valid bits of the 128 buckets of four ways.
module atcam_bank_valid_bits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       set,
  input  logic [6:0] set_index,
  input  logic [1:0] set_way,
  input  logic       b1_valid,
  input  logic [6:0] b1_index,
  output logic [3:0] b2_way_valid,
  output logic       any_valid
);

  // CLOCK GATES
  logic clk_bits;
  logic clk_b2;

  atcam_clock_gate u_gate_bits (
    .clk         (clk),
    .enable      (set | clear | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_bits)
  );

  atcam_clock_gate u_gate_b2 (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b2)
  );

  // VALID BITS
  logic [127:0][3:0] valid;

  always_ff @(posedge clk_bits) begin
    for (int b = 0; b < 128; b++) begin
      for (int w = 0; w < 4; w++) begin
        if (!rst_n || clear) begin
          valid[b][w] <= 1'b0;
        end
        else if (set && set_index == 7'(b) && set_way == 2'(w)) begin
          valid[b][w] <= 1'b1;
        end
      end
    end
  end

  // B2 CAPTURE
  // Taken at the edge where the macros take the read address, so a way written
  // at that same edge reads as invalid along with its old data.
  always_ff @(posedge clk_b2) begin
    b2_way_valid <= valid[b1_index];
  end

  assign any_valid = |valid;

endmodule
