// Written by views/gen_ram_1r1w.py.
module ram_1r1w_128x64 (
  input             clk0,
  input             csb0,
  input      [6:0]  addr0,
  input      [63:0] din0,
  input      [7:0]  wmask0,
  input             clk1,
  input             csb1,
  input      [6:0]  addr1,
  output reg [63:0] dout1
);

  reg [63:0] mem [0:127];
  integer byte_index;

  // Both ports update at the end of the time step, so a read of the row
  // written at the same edge returns the old word.
  always @(posedge clk0) begin
    if (!csb0) begin
      for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
        if (wmask0[byte_index]) begin
          mem[addr0][byte_index * 8 +: 8] <= din0[byte_index * 8 +: 8];
        end
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
