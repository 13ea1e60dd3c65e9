// Configuration ring node: takes addressed frames, forwards the rest one cycle later.
module atcam_ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,         // ring reset, synchronized
  input  logic        core_ready,         // core out of reset, synchronized

  // RING
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // FIFO WRITE SIDE
  output logic        fifo_push,
  output logic [48:0] fifo_data,
  input  logic        fifo_full,

  // READ RETURN
  input  logic [31:0] read_data,          // held in the core domain
  input  logic        read_toggle,        // flips when read_data is new
  output logic        read_ack            // follows read_toggle once captured
);

  localparam logic [1:0] OP_WRITE   = 2'd0;
  localparam logic [1:0] OP_READ    = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;

  localparam logic [1:0] STATUS_ACCEPTED  = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_DROPPED   = 2'd3;

  // HEADER FIELDS
  logic [7:0]  in_hop;
  logic        in_taken;
  logic [1:0]  in_op;
  logic        header_word;
  logic        data_word;
  logic        take;

  logic        in_data_phase;       // next word is a frame's data word
  logic        frame_push;          // taken write or read, accepted
  logic        frame_collect;       // taken collect with data ready
  logic        frame_read;
  logic [15:0] frame_addr;

  logic        overflow;
  logic        ready;
  logic [31:0] return_data;

  assign in_hop = ring_in_data[31:24];
  assign in_taken = ring_in_data[23];
  assign in_op = ring_in_data[19:18];
  assign header_word = ring_in_valid & ~in_data_phase;
  assign data_word = ring_in_valid & in_data_phase;
  assign take = header_word & ~in_taken & (in_hop == 8'd0);

  // ANSWER
  logic        is_access;
  logic        accept;
  logic        drop;
  logic        collect_hit;
  logic [1:0]  status;

  assign is_access = (in_op == OP_WRITE) | (in_op == OP_READ);
  assign accept = take & is_access & core_ready & ~fifo_full;
  assign drop = take & is_access & core_ready & fifo_full;
  assign collect_hit = take & (in_op == OP_COLLECT) & ready;

  // Reserved op 3 is taken with status 0, so the sender sees it was not served.
  always_comb begin
    status = 2'd0;
    if (is_access) begin
      if (!core_ready) begin
        status = STATUS_NOT_READY;
      end else if (fifo_full) begin
        status = STATUS_DROPPED;
      end else begin
        status = STATUS_ACCEPTED;
      end
    end else if (in_op == OP_COLLECT) begin
      status = ready ? STATUS_ACCEPTED : STATUS_NOT_READY;
    end
  end

  // FRAME STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_data_phase <= 1'b0;
      frame_push <= 1'b0;
      frame_collect <= 1'b0;
    end else if (ring_in_valid) begin
      in_data_phase <= ~in_data_phase;
      frame_push <= accept;
      frame_collect <= collect_hit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      frame_read <= in_op == OP_READ;
      frame_addr <= ring_in_data[15:0];
    end
  end

  assign fifo_push = data_word & frame_push;
  assign fifo_data = {frame_read, frame_addr, ring_in_data};

  // OVERFLOW FLAG
  // A taken frame reports the bit as it stood before the frame, so a drop
  // shows from the next frame on. A taken collect clears it after reporting it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end else if (take && in_op == OP_COLLECT) begin
      overflow <= 1'b0;
    end
  end

  // FORWARDING
  logic [31:0] out_data;

  always_comb begin
    out_data = ring_in_data;
    if (take) begin
      out_data[23] = 1'b1;
      out_data[22:21] = status;
      out_data[20] = overflow;
    end else if (header_word && !in_taken) begin
      out_data[31:24] = in_hop - 8'd1;
    end else if (data_word && frame_collect) begin
      out_data = return_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_data;
    end
  end

  // READ RETURN CROSSING
  // The toggle and its acknowledge restart from 0 while the core is in reset,
  // because the core clears its own toggle then. The toggle's fall can arrive
  // on the same edge as the core reset state, one edge before the acknowledge
  // is cleared, so a capture needs the core out of reset to count.
  logic return_rst_n;
  logic toggle_seen;
  logic capture;

  assign return_rst_n = ring_rst_n & core_ready;

  atcam_sync #(.WIDTH(1), .STAGES(2)) u_toggle_sync (
    .clk   (ring_clk),
    .rst_n (return_rst_n),
    .d     (read_toggle),
    .q     (toggle_seen)
  );

  assign capture = (toggle_seen ^ read_ack) & return_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!return_rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= toggle_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      return_data <= '0;
    end else if (capture) begin
      return_data <= read_data;
    end
  end

  // A new read request makes older data stale, so its clear wins over a
  // capture in the same cycle. A capture wins over a collect that delivers
  // the previous data.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready <= 1'b0;
    end else if (fifo_push && frame_read) begin
      ready <= 1'b0;
    end else if (capture) begin
      ready <= 1'b1;
    end else if (data_word && frame_collect) begin
      ready <= 1'b0;
    end
  end

endmodule
