// Ternary match of one 128-bit key against a value and care mask.
module atcam_bank_match (
  input  logic [127:0] key,
  input  logic [127:0] value,
  input  logic [127:0] mask,
  output logic         match
);

  assign match = ~|((key ^ value) & mask);

endmodule
