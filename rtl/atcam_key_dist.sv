// Search key input register and one repeater register per bank.
module atcam_key_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   bank_rst_n,          // reset taps of the bank columns
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [127:0] key_data,

  output logic [3:0]   bank_key_valid,
  output logic [511:0] bank_key_data        // bank b at [128b+127:128b]
);

  // K0
  logic         k0_valid;
  logic [127:0] k0_data;
  logic         k0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0_valid <= 1'b0;
    end else begin
      k0_valid <= key_valid;
    end
  end

  atcam_clock_gate u_k0_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .clk_gated   (k0_clk)
  );

  always_ff @(posedge k0_clk) begin
    k0_data <= key_data;
  end

  // K1
  for (genvar b = 0; b < 4; b++) begin : g_k1
    logic k1_clk;

    always_ff @(posedge clk) begin
      if (!bank_rst_n[b]) begin
        bank_key_valid[b] <= 1'b0;
      end else begin
        bank_key_valid[b] <= k0_valid;
      end
    end

    atcam_clock_gate u_k1_gate (
      .clk         (clk),
      .enable      (k0_valid),
      .test_enable (scan_en),
      .clk_gated   (k1_clk)
    );

    logic [127:0] k1_data;

    always_ff @(posedge k1_clk) begin
      k1_data <= k0_data;
    end

    assign bank_key_data[128*b +: 128] = k1_data;
  end

endmodule
