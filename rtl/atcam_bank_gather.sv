// Gather of the 14 configured key positions from one 128-bit word.
module atcam_bank_gather (
  input  logic [127:0]      data,
  input  logic [13:0][7:0]  position_low,
  input  logic [13:0][15:0] position_high,
  output logic [13:0]       bits
);

  logic [13:0][15:0] column;

  // BYTE SELECT
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      for (int h = 0; h < 16; h++) begin
        column[i][h] = |(position_low[i] & data[8*h +: 8]);
      end
    end
  end

  // BYTE PICK
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      bits[i] = |(position_high[i] & column[i]);
    end
  end

endmodule
