// Sixteen-entry asynchronous FIFO with Gray-coded pointers and a registered head.
module atcam_async_fifo #(
  parameter int WIDTH = 49
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 16;

  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray_at_wr;
  logic        push;
  logic [4:0]  rd_bin;
  logic [4:0]  rd_bin_next;
  logic [4:0]  rd_gray;
  logic [15:0] rd_select;              // one-hot copy of rd_bin[3:0]
  logic [4:0]  wr_gray_at_rd;
  logic        empty;
  logic        load;

  // WRITE POINTER

  assign wr_full = wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
  assign push = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  atcam_sync #(.WIDTH(5), .STAGES(2)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // STORAGE
  // One gate per entry, so an entry only clocks when it is written.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    atcam_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_bin[3:0] == k[3:0]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= wr_data;
    end

    assign entry[k] = data;
  end

  // READ POINTER
  atcam_sync #(.WIDTH(5), .STAGES(2)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign empty = rd_gray == wr_gray_at_rd;
  assign load = ~empty & (~rd_valid | rd_ready);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_select <= 16'd1;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        rd_select <= {rd_select[14:0], rd_select[15]};
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // HEAD REGISTER
  // The entry under the read pointer was written at least two read clocks
  // before its pointer update arrived, so it is stable when loaded here.
  logic head_clk;

  atcam_clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  // The word is picked by a one-hot select, so the pointer that counts does not
  // also drive the 49-bit wide mux.
  logic [WIDTH-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_word = head_word | ({WIDTH{rd_select[k]}} & entry[k]);
    end
  end

  always_ff @(posedge head_clk) begin
    rd_data <= head_word;
  end

endmodule
