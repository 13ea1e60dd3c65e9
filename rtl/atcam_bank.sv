// Search and insert partition holding one bank of rules.
module atcam_bank #(
  parameter int STASH_ENTRIES = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  output logic         res_valid,
  output logic         res_hit,
  output logic [15:0]  res_id,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [6:0]   cfg_data,
  input  logic         cfg_clear,
  input  logic         ins_valid,
  input  logic [127:0] ins_value,
  input  logic [127:0] ins_mask,
  input  logic [15:0]  ins_id,
  output logic         ack_valid,
  output logic         ack_full,
  output logic         ack_stash,
  output logic [5:0]   ack_slot,
  output logic [5:0]   sts_stash_count,
  output logic         sts_overflow,
  output logic         sts_empty
);

  // SCAN
  // The chains are stitched into the netlist after synthesis, so the RTL only
  // carries the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 3'b000;

  // CONFIGURATION INPUTS
  logic       clear;
  logic       position_write;
  logic [3:0] position_address;
  logic [6:0] position_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      position_write <= 1'b0;
    end
    else begin
      clear <= cfg_clear;
      position_write <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    position_address <= cfg_addr;
    position_data <= cfg_data;
  end

  // POSITIONS
  logic [13:0][7:0]  position_low;
  logic [13:0][15:0] position_high;

  atcam_bank_positions u_positions (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .write         (position_write),
    .write_address (position_address),
    .write_data    (position_data),
    .position_low  (position_low),
    .position_high (position_high)
  );

  // SEARCH VALIDS
  logic b0_valid;
  logic b1_valid;
  logic b2_valid;
  logic b3_valid;
  logic b4_valid;
  logic b5_valid;
  logic b6_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
      b5_valid <= 1'b0;
      b6_valid <= 1'b0;
    end
    else begin
      b0_valid <= key_valid;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
      b5_valid <= b4_valid;
      b6_valid <= b5_valid;
    end
  end

  // KEY AND BUCKET INDEX
  logic [6:0]   b1_index;
  logic [127:0] b2_key_way;
  logic [127:0] b2_key_stash;

  atcam_bank_key u_key (
    .clk           (clk),
    .scan_en       (scan_en),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .b0_valid      (b0_valid),
    .b1_valid      (b1_valid),
    .position_low  (position_low),
    .position_high (position_high),
    .b1_index      (b1_index),
    .b2_key_way    (b2_key_way),
    .b2_key_stash  (b2_key_stash)
  );

  // INSERT PIPELINE
  logic         fold_valid;
  logic [127:0] fold_bucket;
  logic         fold_fit;
  logic [6:0]   grant_index;
  logic [127:0] grant_value;
  logic [127:0] grant_mask;
  logic [15:0]  grant_id;

  atcam_bank_insert u_insert (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ins_valid     (ins_valid),
    .ins_value     (ins_value),
    .ins_mask      (ins_mask),
    .ins_id        (ins_id),
    .position_low  (position_low),
    .position_high (position_high),
    .fold_valid    (fold_valid),
    .fold_bucket   (fold_bucket),
    .fold_fit      (fold_fit),
    .grant_index   (grant_index),
    .grant_value   (grant_value),
    .grant_mask    (grant_mask),
    .grant_id      (grant_id)
  );

  // ALLOCATOR
  logic       grant_valid;
  logic       grant_full;
  logic       grant_stash;
  logic [5:0] grant_slot;
  logic [5:0] stash_count;

  atcam_bank_allocator #(.STASH_ENTRIES(STASH_ENTRIES)) u_allocator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .request     (fold_valid),
    .bucket      (fold_bucket),
    .fit         (fold_fit),
    .grant_valid (grant_valid),
    .grant_full  (grant_full),
    .grant_stash (grant_stash),
    .grant_slot  (grant_slot),
    .stash_count (stash_count)
  );

  // WRITE ENABLES
  logic       way_write_any;
  logic [3:0] way_write;
  logic       stash_write;
  logic [7:0] id_lane_mask;

  assign way_write_any = grant_valid & ~grant_full & ~grant_stash;
  assign stash_write = grant_valid & grant_stash;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_write[w] = way_write_any & (grant_slot[1:0] == 2'(w));
      id_lane_mask[2*w] = way_write[w];
      id_lane_mask[2*w+1] = way_write[w];
    end
  end

  // SEARCH VALID BITS
  logic [3:0] b2_way_valid;
  logic       way_any_valid;

  atcam_bank_valid_bits u_valid_bits (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .set          (way_write_any),
    .set_index    (grant_index),
    .set_way      (grant_slot[1:0]),
    .b1_valid     (b1_valid),
    .b1_index     (b1_index),
    .b2_way_valid (b2_way_valid),
    .any_valid    (way_any_valid)
  );

  // RULE MACROS
  // Way w keeps its value in u_ram(4w) and u_ram(4w+1) and its mask in
  // u_ram(4w+2) and u_ram(4w+3). u_ram16 holds the four IDs of a bucket.
  logic [3:0][127:0] read_value;
  logic [3:0][127:0] read_mask;
  logic [3:0][15:0]  read_id;

  atcam_ram_1r1w_128x64 u_ram0 (
    .clk           (clk),
    .write_enable  (way_write[0]),
    .write_address (grant_index),
    .write_data    (grant_value[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[0][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram1 (
    .clk           (clk),
    .write_enable  (way_write[0]),
    .write_address (grant_index),
    .write_data    (grant_value[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[0][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram2 (
    .clk           (clk),
    .write_enable  (way_write[0]),
    .write_address (grant_index),
    .write_data    (grant_mask[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[0][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram3 (
    .clk           (clk),
    .write_enable  (way_write[0]),
    .write_address (grant_index),
    .write_data    (grant_mask[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[0][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram4 (
    .clk           (clk),
    .write_enable  (way_write[1]),
    .write_address (grant_index),
    .write_data    (grant_value[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[1][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram5 (
    .clk           (clk),
    .write_enable  (way_write[1]),
    .write_address (grant_index),
    .write_data    (grant_value[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[1][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram6 (
    .clk           (clk),
    .write_enable  (way_write[1]),
    .write_address (grant_index),
    .write_data    (grant_mask[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[1][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram7 (
    .clk           (clk),
    .write_enable  (way_write[1]),
    .write_address (grant_index),
    .write_data    (grant_mask[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[1][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram8 (
    .clk           (clk),
    .write_enable  (way_write[2]),
    .write_address (grant_index),
    .write_data    (grant_value[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[2][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram9 (
    .clk           (clk),
    .write_enable  (way_write[2]),
    .write_address (grant_index),
    .write_data    (grant_value[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[2][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram10 (
    .clk           (clk),
    .write_enable  (way_write[2]),
    .write_address (grant_index),
    .write_data    (grant_mask[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[2][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram11 (
    .clk           (clk),
    .write_enable  (way_write[2]),
    .write_address (grant_index),
    .write_data    (grant_mask[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[2][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram12 (
    .clk           (clk),
    .write_enable  (way_write[3]),
    .write_address (grant_index),
    .write_data    (grant_value[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[3][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram13 (
    .clk           (clk),
    .write_enable  (way_write[3]),
    .write_address (grant_index),
    .write_data    (grant_value[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_value[3][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram14 (
    .clk           (clk),
    .write_enable  (way_write[3]),
    .write_address (grant_index),
    .write_data    (grant_mask[63:0]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[3][63:0])
  );

  atcam_ram_1r1w_128x64 u_ram15 (
    .clk           (clk),
    .write_enable  (way_write[3]),
    .write_address (grant_index),
    .write_data    (grant_mask[127:64]),
    .write_mask    (8'hff),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_mask[3][127:64])
  );

  atcam_ram_1r1w_128x64 u_ram16 (
    .clk           (clk),
    .write_enable  (way_write_any),
    .write_address (grant_index),
    .write_data    ({4{grant_id}}),
    .write_mask    (id_lane_mask),
    .read_enable   (b1_valid),
    .read_address  (b1_index),
    .read_data     (read_id)
  );

  // WAY COMPARE
  logic [3:0]       b3_way_hit;
  logic [3:0][15:0] b3_way_id;

  atcam_bank_ways u_ways (
    .clk          (clk),
    .scan_en      (scan_en),
    .b2_valid     (b2_valid),
    .b2_key       (b2_key_way),
    .b2_way_valid (b2_way_valid),
    .read_value   (read_value),
    .read_mask    (read_mask),
    .read_id      (read_id),
    .b3_hit       (b3_way_hit),
    .b3_id        (b3_way_id)
  );

  // STASH
  logic [STASH_ENTRIES-1:0]       b3_stash_hit;
  logic [STASH_ENTRIES-1:0][15:0] stash_id;
  logic                           stash_any_valid;

  atcam_bank_stash #(.STASH_ENTRIES(STASH_ENTRIES)) u_stash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .write       (stash_write),
    .write_slot  (grant_slot),
    .write_value (grant_value),
    .write_mask  (grant_mask),
    .write_id    (grant_id),
    .b1_valid    (b1_valid),
    .b2_valid    (b2_valid),
    .b2_key      (b2_key_stash),
    .b3_hit      (b3_stash_hit),
    .id          (stash_id),
    .any_valid   (stash_any_valid)
  );

  // LOWEST ID SELECT
  // Stash IDs enter B4 straight from the entries. An entry that hit at B3 was
  // valid before B2, and it can be loaded again only two edges after a bank
  // clear, which is after B4 for that search.
  localparam int CANDIDATES = 4 + STASH_ENTRIES;

  logic        b6_hit;
  logic [15:0] b6_id;

  atcam_bank_select #(.CANDIDATES(CANDIDATES)) u_select (
    .clk      (clk),
    .scan_en  (scan_en),
    .b3_valid (b3_valid),
    .b4_valid (b4_valid),
    .b5_valid (b5_valid),
    .b3_hit   ({b3_stash_hit, b3_way_hit}),
    .b3_id    ({stash_id, b3_way_id}),
    .b6_hit   (b6_hit),
    .b6_id    (b6_id)
  );

  // B7 RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_id <= 16'd0;
    end
    else begin
      res_valid <= b6_valid;
      res_hit <= b6_valid & b6_hit;
      res_id <= {16{b6_valid & b6_hit}} & b6_id;
    end
  end

  // WRITE STAGE
  // The response leaves one edge after the macro write and the valid bit, so
  // that every search started after the response sees the rule.
  logic       written_valid;
  logic       written_full;
  logic       written_stash;
  logic [5:0] written_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_full <= 1'b0;
      written_stash <= 1'b0;
      written_slot <= 6'd0;
    end
    else begin
      written_valid <= grant_valid;
      written_full <= grant_full;
      written_stash <= grant_stash;
      written_slot <= grant_slot;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_full <= 1'b0;
      ack_stash <= 1'b0;
      ack_slot <= 6'd0;
    end
    else begin
      ack_valid <= written_valid;
      ack_full <= written_full;
      ack_stash <= written_stash;
      ack_slot <= written_slot;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sts_stash_count <= 6'd0;
      sts_overflow <= 1'b0;
      sts_empty <= 1'b1;
    end
    else begin
      sts_stash_count <= stash_count;
      sts_overflow <= sts_overflow | (grant_valid & grant_full);
      sts_empty <= ~way_any_valid & ~stash_any_valid;
    end
  end

endmodule
