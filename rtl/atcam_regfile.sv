// Core-side register file, command control, region map and migration.
module atcam_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_ready,          // ring domain out of reset, synchronized
  input  logic         scan_en,

  // REQUESTS FROM THE FIFO HEAD
  input  logic         req_valid,
  input  logic         req_read,            // 0 write, 1 read request
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_data,
  output logic         req_ready,

  // READ RETURN
  output logic [31:0]  read_data,
  output logic         read_toggle,
  input  logic         read_ack,            // ring domain

  // BANK CONFIGURATION
  output logic [3:0]   cfg_valid,
  output logic [3:0]   cfg_clear,
  output logic [3:0]   cfg_addr,
  output logic [6:0]   cfg_data,

  // RULE STORE ACCESS
  output logic         rs_cfg_valid,
  output logic         rs_cfg_write,
  output logic [4:0]   rs_cfg_addr,
  output logic [31:0]  rs_cfg_wdata,
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [10:0]  cmd_entry,
  output logic [1:0]   cmd_bank,

  // RULE STORE STATUS
  input  logic         sts_rvalid,
  input  logic [31:0]  sts_rdata,
  input  logic         sts_busy,
  input  logic         sts_done,
  input  logic [2:0]   sts_result,
  input  logic         sts_ack_stash,
  input  logic [5:0]   sts_ack_slot,

  // BANK STATUS
  input  logic [23:0]  stash_count,
  input  logic [3:0]   overflow,
  input  logic [3:0]   empty
);

  localparam logic [31:0] VERSION = 32'h4154_0001;

  localparam logic [15:0] ADDR_VERSION     = 16'h000;
  localparam logic [15:0] ADDR_STATUS      = 16'h001;
  localparam logic [15:0] ADDR_COMMAND     = 16'h002;
  localparam logic [15:0] ADDR_RESULT      = 16'h003;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h004;
  localparam logic [15:0] ADDR_STASH_COUNT = 16'h005;

  localparam logic [2:0] CODE_OK     = 3'd0;
  localparam logic [2:0] CODE_BUSY   = 3'd1;
  localparam logic [2:0] CODE_SPARE  = 3'd5;

  localparam logic [1:0] COMMAND_INSERT  = 2'd1;
  localparam logic [1:0] COMMAND_MIGRATE = 2'd2;
  localparam logic [1:0] COMMAND_READ    = 2'd3;

  localparam logic [1:0] RSTORE_INSERT = 2'd0;
  localparam logic [1:0] RSTORE_REHASH = 2'd1;
  localparam logic [1:0] RSTORE_READ   = 2'd2;

  // STATE
  logic [5:0]  threshold;
  logic        refused;                     // sticky position write refusal
  logic [1:0]  region_map [4];
  logic [1:0]  spare;
  logic        command_running;
  logic        insert_running;
  logic        migration_running;
  logic [1:0]  migrate_region;
  logic        result_done;
  logic [2:0]  result_code;
  logic        result_stash;
  logic [5:0]  result_slot;
  logic [3:0]  startup;
  logic [3:0]  trigger;
  logic [6:0]  position [4][14];
  logic        rs_read_pending;
  logic        local_read_valid;
  logic        select_version;
  logic        select_status;
  logic        select_result;
  logic        select_threshold;
  logic        select_stash;
  logic [3:0]  select_bank;
  logic [13:0] select_index;

  // REQUEST DECODE
  logic        consume;
  logic        return_busy;
  logic        ack_seen;
  logic        write_status;
  logic        write_command;
  logic        write_threshold;
  logic        rstore_window;
  logic        position_space;
  logic [1:0]  position_bank;
  logic [3:0]  position_index;
  logic        position_access;
  logic        position_accept;

  assign return_busy = (read_toggle ^ ack_seen) | local_read_valid | rs_read_pending;

  // Pops stop while a single insert runs, so that no later command or position
  // write can overtake it, and for one cycle on a rule store done, so that a
  // command never meets the end of the previous one.
  assign consume = req_valid & ~insert_running & ~rs_read_pending & ~sts_done & ~(req_read & return_busy);
  assign req_ready = consume;

  assign write_status = consume & ~req_read & (req_addr == ADDR_STATUS);
  assign write_command = consume & ~req_read & (req_addr == ADDR_COMMAND);
  assign write_threshold = consume & ~req_read & (req_addr == ADDR_THRESHOLD);
  assign rstore_window = req_addr[15:5] == 11'h001;
  assign position_space = req_addr[15:6] == 10'h004;
  assign position_bank = req_addr[5:4];
  assign position_index = req_addr[3:0];
  assign position_access = position_space & (position_index < 4'd14);
  assign position_accept = ~migration_running & ((position_bank == spare) | empty[position_bank]);

  // COMMAND DECODE
  logic [1:0]  command_op;
  logic [10:0] command_entry;
  logic [1:0]  command_region;
  logic [1:0]  command_target;
  logic        busy_init;
  logic        busy;

  assign command_op = req_data[1:0];
  assign command_entry = req_data[26:16];
  assign command_region = command_entry[10:9];
  assign command_target = region_map[command_region];
  assign busy_init = (startup != 4'd0) | sts_busy;
  assign busy = busy_init | command_running;

  // STARTUP HOLD
  // Busy is held for 15 cycles after reset, longer than the round trip to the
  // rule store, so that a stale not-busy on the status stages is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 4'd15;
    end else if (startup != 4'd0) begin
      startup <= startup - 4'd1;
    end
  end

  // SIMPLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 6'd24;
    end else if (write_threshold) begin
      threshold <= req_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (consume && !req_read && position_access && !position_accept) begin
      refused <= 1'b1;
    end else if (write_status && req_data[2]) begin
      refused <= 1'b0;
    end
  end

  // POSITIONS
  // The readable copies load from the bank configuration output register one
  // cycle after the pop, which keeps the acceptance check off the gate enables.
  // A read popped next is evaluated a cycle later still, so it sees the write.
  for (genvar b = 0; b < 4; b++) begin : g_position
    logic       position_clk;
    logic [6:0] value [14];

    // Reset opens the gate so that the reset values are loaded.
    atcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid[b] | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      for (int i = 0; i < 14; i++) begin
        if (!rst_n) begin
          value[i] <= 7'(i);
        end else if (cfg_addr == 4'(i)) begin
          value[i] <= cfg_data;
        end
      end
    end

    assign position[b] = value;
  end

  // BANK CONFIGURATION OUTPUT
  logic [3:0] clear_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_clear <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cfg_valid[b] <= consume & ~req_read & position_access & position_accept & (position_bank == 2'(b));
      end
      cfg_clear <= clear_next;
      cfg_addr <= position_index;
      cfg_data <= req_data[6:0];
    end
  end

  // RULE STORE ACCESS OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_cfg_valid <= 1'b0;
      rs_cfg_write <= 1'b0;
      rs_cfg_addr <= '0;
      rs_cfg_wdata <= '0;
    end else begin
      rs_cfg_valid <= consume & rstore_window;
      rs_cfg_write <= ~req_read;
      rs_cfg_addr <= req_addr[4:0];
      rs_cfg_wdata <= req_data;
    end
  end

  // COMMANDS
  logic start_insert;
  logic start_migrate;
  logic start_read;
  logic refuse_busy;
  logic refuse_spare;

  assign refuse_busy = write_command & (command_op != 2'd0) & busy;
  assign refuse_spare = write_command & ~busy & ((command_op == COMMAND_INSERT) | (command_op == COMMAND_MIGRATE)) & (command_target == spare);
  assign start_insert = write_command & ~busy & (command_op == COMMAND_INSERT) & (command_target != spare);
  assign start_migrate = write_command & ~busy & (command_op == COMMAND_MIGRATE) & (command_target != spare);
  assign start_read = write_command & ~busy & (command_op == COMMAND_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_entry <= '0;
      cmd_bank <= '0;
    end else begin
      cmd_valid <= start_insert | start_migrate | start_read;
      cmd_entry <= command_entry;
      if (start_migrate) begin
        cmd_op <= RSTORE_REHASH;
        cmd_bank <= spare;
      end else if (start_read) begin
        cmd_op <= RSTORE_READ;
        cmd_bank <= command_target;
      end else begin
        cmd_op <= RSTORE_INSERT;
        cmd_bank <= command_target;
      end
    end
  end

  // COMMAND COMPLETION
  logic [1:0] old_bank;
  logic       rehash_ok;

  assign old_bank = region_map[migrate_region];
  assign rehash_ok = sts_result == CODE_OK;

  always_comb begin
    clear_next = '0;
    if (sts_done && migration_running) begin
      for (int b = 0; b < 4; b++) begin
        if (rehash_ok) begin
          clear_next[b] = old_bank == 2'(b);
        end else begin
          clear_next[b] = spare == 2'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_running <= 1'b0;
      insert_running <= 1'b0;
      migration_running <= 1'b0;
      migrate_region <= '0;
    end else if (start_insert || start_migrate || start_read) begin
      command_running <= 1'b1;
      insert_running <= start_insert;
      migration_running <= start_migrate;
      migrate_region <= command_region;
    end else if (sts_done) begin
      command_running <= 1'b0;
      insert_running <= 1'b0;
      migration_running <= 1'b0;
    end
  end

  // At the end of a good rehash the target takes the region over, and the old
  // bank becomes the spare and inherits the spare's empty region.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        region_map[r] <= 2'(r);
      end
      spare <= 2'd3;
    end else if (sts_done && migration_running && rehash_ok) begin
      for (int r = 0; r < 4; r++) begin
        if (2'(r) == migrate_region) begin
          region_map[r] <= spare;
        end else if (region_map[r] == spare) begin
          region_map[r] <= old_bank;
        end
      end
      spare <= old_bank;
    end
  end

  // Stash and slot change only with an accepted single insert and keep their
  // value through every other command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_code <= CODE_OK;
      result_stash <= 1'b0;
      result_slot <= '0;
    end else if (refuse_busy || refuse_spare) begin
      result_done <= 1'b1;
      result_code <= refuse_busy ? CODE_BUSY : CODE_SPARE;
    end else if (start_insert || start_migrate || start_read) begin
      result_done <= 1'b0;
      result_code <= CODE_OK;
    end else if (sts_done && command_running) begin
      result_done <= 1'b1;
      result_code <= sts_result;
      if (insert_running && sts_result == CODE_OK) begin
        result_stash <= sts_ack_stash;
        result_slot <= sts_ack_slot;
      end
    end
  end

  // RESELECTION TRIGGER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        trigger[b] <= (spare != 2'(b)) & ((stash_count[6*b +: 6] > threshold) | overflow[b]);
      end
    end
  end

  // READS
  // A local read is decoded at its pop into one-hot selects and evaluated one
  // cycle later, which keeps the address decode and the wide position mux in
  // separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_read_valid <= 1'b0;
      select_version <= 1'b0;
      select_status <= 1'b0;
      select_result <= 1'b0;
      select_threshold <= 1'b0;
      select_stash <= 1'b0;
      select_bank <= '0;
      select_index <= '0;
    end else begin
      local_read_valid <= consume & req_read & ~rstore_window;
      select_version <= req_addr == ADDR_VERSION;
      select_status <= req_addr == ADDR_STATUS;
      select_result <= req_addr == ADDR_RESULT;
      select_threshold <= req_addr == ADDR_THRESHOLD;
      select_stash <= req_addr == ADDR_STASH_COUNT;
      for (int b = 0; b < 4; b++) begin
        select_bank[b] <= position_space & (position_bank == 2'(b));
      end
      for (int i = 0; i < 14; i++) begin
        select_index[i] <= position_index == 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_read_pending <= 1'b0;
    end else if (consume && req_read && rstore_window) begin
      rs_read_pending <= 1'b1;
    end else if (sts_rvalid) begin
      rs_read_pending <= 1'b0;
    end
  end

  logic [31:0] status_word;
  logic [31:0] result_word;
  logic [31:0] stash_word;
  logic [31:0] local_data;

  assign status_word = {8'd0, region_map[3], region_map[2], region_map[1], region_map[0], 2'd0, spare, overflow, trigger,
                        1'b0, refused, migration_running, busy};
  assign result_word = {21'd0, result_slot, result_stash, result_code, result_done};
  assign stash_word = {2'd0, stash_count[23:18], 2'd0, stash_count[17:12], 2'd0, stash_count[11:6], 2'd0, stash_count[5:0]};

  always_comb begin
    local_data = '0;
    local_data = local_data | ({32{select_version}} & VERSION);
    local_data = local_data | ({32{select_status}} & status_word);
    local_data = local_data | ({32{select_result}} & result_word);
    local_data = local_data | ({32{select_threshold}} & {26'd0, threshold});
    local_data = local_data | ({32{select_stash}} & stash_word);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 14; i++) begin
        local_data[6:0] = local_data[6:0] | ({7{select_bank[b] & select_index[i]}} & position[b][i]);
      end
    end
  end

  // READ RETURN CROSSING
  // read_data holds still from the toggle until the ring side acknowledges it.
  logic return_rst_n;
  logic rs_read_done;
  logic read_done;
  logic read_clk;

  assign return_rst_n = rst_n & ring_ready;
  assign rs_read_done = sts_rvalid & rs_read_pending;
  assign read_done = local_read_valid | rs_read_done;

  atcam_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rs_read_done ? sts_rdata : local_data;
  end

  always_ff @(posedge clk) begin
    if (!return_rst_n) begin
      read_toggle <= 1'b0;
    end else if (read_done) begin
      read_toggle <= ~read_toggle;
    end
  end

  atcam_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (return_rst_n),
    .d     (read_ack),
    .q     (ack_seen)
  );

endmodule
