// Key position registers of one bank, held in predecoded form.
module atcam_bank_positions (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              write,
  input  logic [3:0]        write_address,
  input  logic [6:0]        write_data,
  output logic [13:0][7:0]  position_low,    // bits 2:0, one-hot
  output logic [13:0][15:0] position_high    // bits 6:3, one-hot
);

  // CLOCK GATE
  logic write_legal;
  logic clk_position;

  assign write_legal = write & (write_address < 4'd14);

  atcam_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_legal | clear | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_position)
  );

  // PREDECODE
  // The gathers select with one-hot fields, which takes the decode of the
  // position out of the search and insert index paths.
  logic [7:0]  write_low;
  logic [15:0] write_high;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      write_low[l] = write_data[2:0] == 3'(l);
    end
    for (int h = 0; h < 16; h++) begin
      write_high[h] = write_data[6:3] == 4'(h);
    end
  end

  // POSITIONS
  // Reset gives position i the key bit i.
  always_ff @(posedge clk_position) begin
    for (int i = 0; i < 14; i++) begin
      if (!rst_n) begin
        position_low[i] <= 8'(1 << (i % 8));
        position_high[i] <= 16'(1 << (i / 8));
      end
      else if (write_legal && write_address == 4'(i)) begin
        position_low[i] <= write_low;
        position_high[i] <= write_high;
      end
    end
  end

endmodule
