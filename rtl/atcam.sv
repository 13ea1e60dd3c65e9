// Aniseed-ATCAM top level: four banks, the rule store, key and result paths, ring slave.
module atcam (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         key_valid,
  input  logic [127:0] key_data,
  output logic         res_valid,
  output logic         res_hit,
  output logic [15:0]  res_id,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // RESETS
  logic       west_rst_n;                   // synchronized core reset, west region
  logic [3:0] tap_rst_n;                    // K1 and R1 of bank b
  logic [3:0] bank_rst_n;                   // bank b and its column
  logic       rstore_rst_n;
  logic       ring_sync_n;
  logic       core_ready;                   // core out of reset, seen in the ring domain
  logic       ring_ready;                   // ring out of reset, seen in the core domain

  atcam_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (west_rst_n)
  );

  atcam_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_sync_n)
  );

  // The state syncs keep no reset, so that each domain sees the other's
  // reset state continuously, also across its own reset.
  atcam_sync #(.WIDTH(1), .STAGES(2)) u_core_state_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (west_rst_n),
    .q     (core_ready)
  );

  atcam_sync #(.WIDTH(1), .STAGES(2)) u_ring_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_sync_n),
    .q     (ring_ready)
  );

  // SCAN
  // Chains are stitched after synthesis. The top's own chains take bits 13 to 15.
  // Every scan output is held low while scan_en is low, because the bank and
  // rule store chains end up to 900 um from the west edge and would otherwise
  // start functional paths to the pins.
  logic       rstore_scan_out;
  logic [2:0] bank_scan_out [4];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[15:13];
  assign scan_out = scan_en ? {3'b000, rstore_scan_out, bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]} : '0;

  // SEARCH PATH
  logic [3:0]   bank_key_valid;
  logic [511:0] bank_key_data;
  logic [3:0]   bank_res_valid;
  logic [3:0]   bank_res_hit;
  logic [63:0]  bank_res_id;

  atcam_key_dist u_key_dist (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .bank_rst_n     (tap_rst_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .bank_key_valid (bank_key_valid),
    .bank_key_data  (bank_key_data)
  );

  atcam_merge u_merge (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .bank_rst_n     (tap_rst_n),
    .bank_res_valid (bank_res_valid),
    .bank_res_hit   (bank_res_hit),
    .bank_res_id    (bank_res_id),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_id         (res_id)
  );

  // RING AND FIFO
  logic        fifo_push;
  logic [48:0] fifo_wdata;
  logic        fifo_full;
  logic        req_valid;
  logic        req_ready;
  logic [48:0] req_entry;
  logic [31:0] read_data;
  logic        read_toggle;
  logic        read_ack;

  atcam_ring_slave u_ring_slave (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_n),
    .core_ready     (core_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .fifo_push      (fifo_push),
    .fifo_data      (fifo_wdata),
    .fifo_full      (fifo_full),
    .read_data      (read_data),
    .read_toggle    (read_toggle),
    .read_ack       (read_ack)
  );

  atcam_async_fifo #(.WIDTH(49)) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (ring_clk),
    .wr_rst_n (ring_sync_n & core_ready),
    .wr_en    (fifo_push),
    .wr_data  (fifo_wdata),
    .wr_full  (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (west_rst_n & ring_ready),
    .rd_ready (req_ready),
    .rd_valid (req_valid),
    .rd_data  (req_entry)
  );

  // SOUTH BAND BUSES
  // Eastbound index c is the input of column c (0 is the register file),
  // westbound index c is the output of column c (4 is the rule store).
  logic [3:0]   cfg_valid_bus [5];
  logic [3:0]   cfg_clear_bus [5];
  logic [3:0]   cfg_addr_bus [5];
  logic [6:0]   cfg_data_bus [5];
  logic         rs_cfg_valid_bus [5];
  logic         rs_cfg_write_bus [5];
  logic [4:0]   rs_cfg_addr_bus [5];
  logic [31:0]  rs_cfg_wdata_bus [5];
  logic         cmd_valid_bus [5];
  logic [1:0]   cmd_op_bus [5];
  logic [10:0]  cmd_entry_bus [5];
  logic [1:0]   cmd_bank_bus [5];
  logic [3:0]   ack_valid_bus [5];
  logic [3:0]   ack_full_bus [5];
  logic [3:0]   ack_stash_bus [5];
  logic [23:0]  ack_slot_bus [5];
  logic [3:0]   ins_valid_bus [5];
  logic [127:0] ins_value_bus [5];
  logic [127:0] ins_mask_bus [5];
  logic [15:0]  ins_id_bus [5];
  logic         sts_rvalid_bus [5];
  logic [31:0]  sts_rdata_bus [5];
  logic         sts_busy_bus [5];
  logic         sts_done_bus [5];
  logic [2:0]   sts_result_bus [5];
  logic         sts_ack_stash_bus [5];
  logic [5:0]   sts_ack_slot_bus [5];
  logic [23:0]  stash_count_bus [5];
  logic [3:0]   overflow_bus [5];
  logic [3:0]   empty_bus [5];

  // per-bank taps
  logic [3:0]   bank_cfg_valid;
  logic [3:0]   bank_cfg_clear;
  logic [3:0]   bank_ins_valid;
  logic [3:0]   bank_ack_valid;
  logic [3:0]   bank_ack_full;
  logic [3:0]   bank_ack_stash;
  logic [23:0]  bank_ack_slot;
  logic [23:0]  bank_stash_count;
  logic [3:0]   bank_overflow;
  logic [3:0]   bank_empty;

  assign ack_valid_bus[0] = '0;
  assign ack_full_bus[0] = '0;
  assign ack_stash_bus[0] = '0;
  assign ack_slot_bus[0] = '0;
  assign stash_count_bus[4] = '0;
  assign overflow_bus[4] = '0;
  assign empty_bus[4] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    atcam_column #(.COLUMN(c)) u_column (
      .clk                (clk),
      .scan_en            (scan_en),
      .core_rst_n         (west_rst_n),
      .tap_rst_n          (tap_rst_n[c]),
      .rst_n              (bank_rst_n[c]),
      .west_cfg_valid     (cfg_valid_bus[c]),
      .west_cfg_clear     (cfg_clear_bus[c]),
      .west_cfg_addr      (cfg_addr_bus[c]),
      .west_cfg_data      (cfg_data_bus[c]),
      .east_cfg_valid     (cfg_valid_bus[c+1]),
      .east_cfg_clear     (cfg_clear_bus[c+1]),
      .east_cfg_addr      (cfg_addr_bus[c+1]),
      .east_cfg_data      (cfg_data_bus[c+1]),
      .bank_cfg_valid     (bank_cfg_valid[c]),
      .bank_cfg_clear     (bank_cfg_clear[c]),
      .west_rs_cfg_valid  (rs_cfg_valid_bus[c]),
      .west_rs_cfg_write  (rs_cfg_write_bus[c]),
      .west_rs_cfg_addr   (rs_cfg_addr_bus[c]),
      .west_rs_cfg_wdata  (rs_cfg_wdata_bus[c]),
      .west_cmd_valid     (cmd_valid_bus[c]),
      .west_cmd_op        (cmd_op_bus[c]),
      .west_cmd_entry     (cmd_entry_bus[c]),
      .west_cmd_bank      (cmd_bank_bus[c]),
      .east_rs_cfg_valid  (rs_cfg_valid_bus[c+1]),
      .east_rs_cfg_write  (rs_cfg_write_bus[c+1]),
      .east_rs_cfg_addr   (rs_cfg_addr_bus[c+1]),
      .east_rs_cfg_wdata  (rs_cfg_wdata_bus[c+1]),
      .east_cmd_valid     (cmd_valid_bus[c+1]),
      .east_cmd_op        (cmd_op_bus[c+1]),
      .east_cmd_entry     (cmd_entry_bus[c+1]),
      .east_cmd_bank      (cmd_bank_bus[c+1]),
      .east_ins_valid     (ins_valid_bus[c+1]),
      .east_ins_value     (ins_value_bus[c+1]),
      .east_ins_mask      (ins_mask_bus[c+1]),
      .east_ins_id        (ins_id_bus[c+1]),
      .west_ins_valid     (ins_valid_bus[c]),
      .west_ins_value     (ins_value_bus[c]),
      .west_ins_mask      (ins_mask_bus[c]),
      .west_ins_id        (ins_id_bus[c]),
      .bank_ins_valid     (bank_ins_valid[c]),
      .west_ack_valid     (ack_valid_bus[c]),
      .west_ack_full      (ack_full_bus[c]),
      .west_ack_stash     (ack_stash_bus[c]),
      .west_ack_slot      (ack_slot_bus[c]),
      .bank_ack_valid     (bank_ack_valid[c]),
      .bank_ack_full      (bank_ack_full[c]),
      .bank_ack_stash     (bank_ack_stash[c]),
      .bank_ack_slot      (bank_ack_slot[6*c +: 6]),
      .east_ack_valid     (ack_valid_bus[c+1]),
      .east_ack_full      (ack_full_bus[c+1]),
      .east_ack_stash     (ack_stash_bus[c+1]),
      .east_ack_slot      (ack_slot_bus[c+1]),
      .east_sts_rvalid    (sts_rvalid_bus[c+1]),
      .east_sts_rdata     (sts_rdata_bus[c+1]),
      .east_sts_busy      (sts_busy_bus[c+1]),
      .east_sts_done      (sts_done_bus[c+1]),
      .east_sts_result    (sts_result_bus[c+1]),
      .east_sts_ack_stash (sts_ack_stash_bus[c+1]),
      .east_sts_ack_slot  (sts_ack_slot_bus[c+1]),
      .west_sts_rvalid    (sts_rvalid_bus[c]),
      .west_sts_rdata     (sts_rdata_bus[c]),
      .west_sts_busy      (sts_busy_bus[c]),
      .west_sts_done      (sts_done_bus[c]),
      .west_sts_result    (sts_result_bus[c]),
      .west_sts_ack_stash (sts_ack_stash_bus[c]),
      .west_sts_ack_slot  (sts_ack_slot_bus[c]),
      .east_stash_count   (stash_count_bus[c+1]),
      .east_overflow      (overflow_bus[c+1]),
      .east_empty         (empty_bus[c+1]),
      .bank_stash_count   (bank_stash_count[6*c +: 6]),
      .bank_overflow      (bank_overflow[c]),
      .bank_empty         (bank_empty[c]),
      .west_stash_count   (stash_count_bus[c]),
      .west_overflow      (overflow_bus[c]),
      .west_empty         (empty_bus[c])
    );
  end

  // REGISTER FILE
  atcam_regfile u_regfile (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .ring_ready    (ring_ready),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_read      (req_entry[48]),
    .req_addr      (req_entry[47:32]),
    .req_data      (req_entry[31:0]),
    .req_ready     (req_ready),
    .read_data     (read_data),
    .read_toggle   (read_toggle),
    .read_ack      (read_ack),
    .cfg_valid     (cfg_valid_bus[0]),
    .cfg_clear     (cfg_clear_bus[0]),
    .cfg_addr      (cfg_addr_bus[0]),
    .cfg_data      (cfg_data_bus[0]),
    .rs_cfg_valid  (rs_cfg_valid_bus[0]),
    .rs_cfg_write  (rs_cfg_write_bus[0]),
    .rs_cfg_addr   (rs_cfg_addr_bus[0]),
    .rs_cfg_wdata  (rs_cfg_wdata_bus[0]),
    .cmd_valid     (cmd_valid_bus[0]),
    .cmd_op        (cmd_op_bus[0]),
    .cmd_entry     (cmd_entry_bus[0]),
    .cmd_bank      (cmd_bank_bus[0]),
    .sts_rvalid    (sts_rvalid_bus[0]),
    .sts_rdata     (sts_rdata_bus[0]),
    .sts_busy      (sts_busy_bus[0]),
    .sts_done      (sts_done_bus[0]),
    .sts_result    (sts_result_bus[0]),
    .sts_ack_stash (sts_ack_stash_bus[0]),
    .sts_ack_slot  (sts_ack_slot_bus[0]),
    .stash_count   (stash_count_bus[0]),
    .overflow      (overflow_bus[0]),
    .empty         (empty_bus[0])
  );

  // BANKS
  atcam_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2:0]),
    .scan_out        (bank_scan_out[0]),
    .key_valid       (bank_key_valid[0]),
    .key_data        (bank_key_data[127:0]),
    .res_valid       (bank_res_valid[0]),
    .res_hit         (bank_res_hit[0]),
    .res_id          (bank_res_id[15:0]),
    .cfg_valid       (bank_cfg_valid[0]),
    .cfg_addr        (cfg_addr_bus[1]),
    .cfg_data        (cfg_data_bus[1]),
    .cfg_clear       (bank_cfg_clear[0]),
    .ins_valid       (bank_ins_valid[0]),
    .ins_value       (ins_value_bus[0]),
    .ins_mask        (ins_mask_bus[0]),
    .ins_id          (ins_id_bus[0]),
    .ack_valid       (bank_ack_valid[0]),
    .ack_full        (bank_ack_full[0]),
    .ack_stash       (bank_ack_stash[0]),
    .ack_slot        (bank_ack_slot[5:0]),
    .sts_stash_count (bank_stash_count[5:0]),
    .sts_overflow    (bank_overflow[0]),
    .sts_empty       (bank_empty[0])
  );

  atcam_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:3]),
    .scan_out        (bank_scan_out[1]),
    .key_valid       (bank_key_valid[1]),
    .key_data        (bank_key_data[255:128]),
    .res_valid       (bank_res_valid[1]),
    .res_hit         (bank_res_hit[1]),
    .res_id          (bank_res_id[31:16]),
    .cfg_valid       (bank_cfg_valid[1]),
    .cfg_addr        (cfg_addr_bus[2]),
    .cfg_data        (cfg_data_bus[2]),
    .cfg_clear       (bank_cfg_clear[1]),
    .ins_valid       (bank_ins_valid[1]),
    .ins_value       (ins_value_bus[1]),
    .ins_mask        (ins_mask_bus[1]),
    .ins_id          (ins_id_bus[1]),
    .ack_valid       (bank_ack_valid[1]),
    .ack_full        (bank_ack_full[1]),
    .ack_stash       (bank_ack_stash[1]),
    .ack_slot        (bank_ack_slot[11:6]),
    .sts_stash_count (bank_stash_count[11:6]),
    .sts_overflow    (bank_overflow[1]),
    .sts_empty       (bank_empty[1])
  );

  atcam_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8:6]),
    .scan_out        (bank_scan_out[2]),
    .key_valid       (bank_key_valid[2]),
    .key_data        (bank_key_data[383:256]),
    .res_valid       (bank_res_valid[2]),
    .res_hit         (bank_res_hit[2]),
    .res_id          (bank_res_id[47:32]),
    .cfg_valid       (bank_cfg_valid[2]),
    .cfg_addr        (cfg_addr_bus[3]),
    .cfg_data        (cfg_data_bus[3]),
    .cfg_clear       (bank_cfg_clear[2]),
    .ins_valid       (bank_ins_valid[2]),
    .ins_value       (ins_value_bus[2]),
    .ins_mask        (ins_mask_bus[2]),
    .ins_id          (ins_id_bus[2]),
    .ack_valid       (bank_ack_valid[2]),
    .ack_full        (bank_ack_full[2]),
    .ack_stash       (bank_ack_stash[2]),
    .ack_slot        (bank_ack_slot[17:12]),
    .sts_stash_count (bank_stash_count[17:12]),
    .sts_overflow    (bank_overflow[2]),
    .sts_empty       (bank_empty[2])
  );

  atcam_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:9]),
    .scan_out        (bank_scan_out[3]),
    .key_valid       (bank_key_valid[3]),
    .key_data        (bank_key_data[511:384]),
    .res_valid       (bank_res_valid[3]),
    .res_hit         (bank_res_hit[3]),
    .res_id          (bank_res_id[63:48]),
    .cfg_valid       (bank_cfg_valid[3]),
    .cfg_addr        (cfg_addr_bus[4]),
    .cfg_data        (cfg_data_bus[4]),
    .cfg_clear       (bank_cfg_clear[3]),
    .ins_valid       (bank_ins_valid[3]),
    .ins_value       (ins_value_bus[3]),
    .ins_mask        (ins_mask_bus[3]),
    .ins_id          (ins_id_bus[3]),
    .ack_valid       (bank_ack_valid[3]),
    .ack_full        (bank_ack_full[3]),
    .ack_stash       (bank_ack_stash[3]),
    .ack_slot        (bank_ack_slot[23:18]),
    .sts_stash_count (bank_stash_count[23:18]),
    .sts_overflow    (bank_overflow[3]),
    .sts_empty       (bank_empty[3])
  );

  // RULE STORE
  // Its pins lie about 480 um east of column 3's first reset register, so it
  // takes the reset through a register of its own beside them, released with
  // the banks.
  always_ff @(posedge clk) begin
    rstore_rst_n <= tap_rst_n[3];
  end

  atcam_rstore u_rstore (
    .clk             (clk),
    .rst_n           (rstore_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12]),
    .scan_out        (rstore_scan_out),
    .cfg_valid       (rs_cfg_valid_bus[4]),
    .cfg_write       (rs_cfg_write_bus[4]),
    .cfg_addr        (rs_cfg_addr_bus[4]),
    .cfg_wdata       (rs_cfg_wdata_bus[4]),
    .sts_rvalid      (sts_rvalid_bus[4]),
    .sts_rdata       (sts_rdata_bus[4]),
    .cmd_valid       (cmd_valid_bus[4]),
    .cmd_op          (cmd_op_bus[4]),
    .cmd_entry       (cmd_entry_bus[4]),
    .cmd_bank        (cmd_bank_bus[4]),
    .sts_busy        (sts_busy_bus[4]),
    .sts_done        (sts_done_bus[4]),
    .sts_result      (sts_result_bus[4]),
    .sts_ack_stash   (sts_ack_stash_bus[4]),
    .sts_ack_slot    (sts_ack_slot_bus[4]),
    .ins_valid       (ins_valid_bus[4]),
    .ins_value       (ins_value_bus[4]),
    .ins_mask        (ins_mask_bus[4]),
    .ins_id          (ins_id_bus[4]),
    .ack_valid       (ack_valid_bus[4]),
    .ack_full        (ack_full_bus[4]),
    .ack_stash       (ack_stash_bus[4]),
    .ack_slot        (ack_slot_bus[4])
  );

endmodule
