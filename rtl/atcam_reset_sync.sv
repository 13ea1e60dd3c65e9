// Two-flop synchronizer for an asynchronous active-low reset pin.
module atcam_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // The flops have no reset of their own (no ASAP7 scan flop has one), so
  // both the assertion and the release of the pin are synchronized.
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_n_async;
    second <= first;
  end

  assign rst_n_sync = second;

endmodule
