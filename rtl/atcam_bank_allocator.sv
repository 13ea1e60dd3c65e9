// Single-cycle slot allocator of one bank, with its grant register.
module atcam_bank_allocator #(
  parameter int STASH_ENTRIES = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         request,
  input  logic [127:0] bucket,        // one-hot
  input  logic         fit,
  output logic         grant_valid,
  output logic         grant_full,
  output logic         grant_stash,
  output logic [5:0]   grant_slot,    // way 0..3 or stash slot
  output logic [5:0]   stash_count
);

  // CLOCK GATE
  logic clk_state;

  atcam_clock_gate u_gate (
    .clk         (clk),
    .enable      (request | clear | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_state)
  );

  // BUCKET READ
  // Ways fill from 0 upwards and only a bank clear empties them, so a row is
  // always 0000, 0001, 0011, 0111 or 1111. The loop reads only way 3 to learn
  // whether the bucket is full, and a taken way shifts a one into the row.
  logic [127:0][3:0] occupancy;
  logic [3:0]        row;
  logic              way_open;
  logic [1:0]        way;

  always_comb begin
    row = 4'b0000;
    for (int b = 0; b < 128; b++) begin
      row = row | ({4{bucket[b]}} & occupancy[b]);
    end
  end

  assign way_open = fit & ~row[3];
  assign way[1] = row[1];
  assign way[0] = row[2] | (row[0] & ~row[1]);

  // DECISION
  // Stash slots are taken in order and only a bank clear frees them, so the
  // used slots are always 0 to stash_count-1 and the next free slot is the count.
  logic stash_full;
  logic take_way;
  logic take_stash;
  logic refuse;

  assign take_way = request & way_open;
  assign take_stash = request & ~way_open & ~stash_full;
  assign refuse = request & ~way_open & stash_full;

  // OCCUPANCY
  always_ff @(posedge clk_state) begin
    for (int b = 0; b < 128; b++) begin
      if (!rst_n || clear) begin
        occupancy[b] <= 4'b0000;
      end
      else if (take_way && bucket[b]) begin
        occupancy[b] <= {occupancy[b][2:0], 1'b1};
      end
    end
  end

  // STASH COUNT
  localparam logic [5:0] LAST_SLOT = 6'(STASH_ENTRIES - 1);

  always_ff @(posedge clk_state) begin
    if (!rst_n || clear) begin
      stash_count <= 6'd0;
      stash_full <= 1'b0;
    end
    else if (take_stash) begin
      stash_count <= stash_count + 6'd1;
      stash_full <= stash_count == LAST_SLOT;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_full <= 1'b0;
      grant_stash <= 1'b0;
      grant_slot <= 6'd0;
    end
    else begin
      grant_valid <= request;
      grant_full <= refuse;
      grant_stash <= take_stash;
      grant_slot <= ({6{take_way}} & {4'd0, way}) | ({6{take_stash}} & stash_count);
    end
  end

endmodule
