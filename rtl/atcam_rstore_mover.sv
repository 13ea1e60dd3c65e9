// Command engine of the rule store.
module atcam_rstore_mover (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_op,
  input  logic [10:0]      cmd_entry,
  input  logic [1:0]       cmd_bank,
  output logic             sts_busy,
  output logic             sts_done,
  output logic [2:0]       sts_result,
  output logic             sts_ack_stash,
  output logic [5:0]       sts_ack_slot,
  output logic [3:0]       ins_valid,
  output logic [127:0]     ins_value,
  output logic [127:0]     ins_mask,
  output logic [15:0]      ins_id,
  input  logic [3:0]       ack_valid,
  input  logic [3:0]       ack_full,
  input  logic [3:0]       ack_stash,
  input  logic [23:0]      ack_slot,
  input  logic [127:0]     staged_value,
  input  logic [127:0]     staged_mask,
  input  logic [15:0]      staged_id,
  output logic [16:0]      ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [127:0]     ram_id_data,
  output logic [7:0]       ram_group,      // one-hot group of the row at the macro outputs
  input  logic [7:0][15:0] ram_id_row,
  input  logic [127:0]     row_value,
  input  logic [127:0]     row_mask,
  input  logic [15:0]      row_id,
  output logic             readback_load
);

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_REHASH = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  localparam logic [2:0] RESULT_OK = 3'd0;
  localparam logic [2:0] RESULT_FULL = 3'd2;
  localparam logic [2:0] RESULT_OCCUPIED = 3'd3;
  localparam logic [2:0] RESULT_RESERVED = 3'd4;
  localparam logic [2:0] RESULT_ABORTED = 3'd6;

  localparam logic [15:0] EMPTY_ID = 16'hFFFF;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    INSERT_ISSUE,
    INSERT_READ,
    INSERT_CHECK,
    INSERT_WAIT,
    INSERT_WRITE,
    REHASH,
    READ_ISSUE,
    READ_WAIT,
    READ_LOAD
  } state_t;

  state_t state;
  state_t state_next;

  // RESPONSE REGISTERS
  logic [3:0]      ack_valid_q;
  logic [3:0]      ack_full_q;
  logic [3:0]      ack_stash_q;
  logic [3:0][5:0] ack_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 4'b0000;
    end
    else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_full_q <= ack_full;
    ack_stash_q <= ack_stash;
    ack_slot_q <= ack_slot;
  end

  // COMMAND REGISTERS
  // The fields load in every idle cycle, so the command strobe only steers the
  // state and the macros are first addressed from these registers.
  logic [7:0] entry_row;
  logic [2:0] entry_group;
  logic [1:0] bank;
  logic       command_start;

  assign command_start = (state == IDLE) & cmd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_row <= '0;
      entry_group <= '0;
      bank <= '0;
    end
    else if (state == IDLE) begin
      entry_row <= cmd_entry[10:3];
      entry_group <= cmd_entry[2:0];
      bank <= cmd_bank;
    end
  end

  // TARGET BANK RESPONSE
  logic       target_ack;
  logic       target_full;
  logic       full_now;
  logic [3:0] bank_select;

  always_comb begin
    bank_select = 4'b0000;
    bank_select[bank] = 1'b1;
  end

  assign target_ack = |(ack_valid_q & bank_select);
  assign target_full = |(ack_full_q & bank_select);
  assign full_now = target_ack & target_full;

  // REHASH ISSUE
  // Every rehash cycle reads the whole row again, so nothing relies on the
  // macro outputs holding between reads.
  logic       issuing;
  logic [8:0] issue_index;
  logic       issued_valid;
  logic [2:0] issued_group;
  logic       row_valid;
  logic       abort;
  logic       stop;
  logic       issue;

  assign stop = abort | full_now;
  assign issue = (state == REHASH) & issuing & ~stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= '0;
      issued_valid <= 1'b0;
      issued_group <= '0;
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= issued_valid;
      if (command_start) begin
        issuing <= (cmd_op == OP_REHASH);
        issue_index <= '0;
        issued_valid <= 1'b0;
      end
      else if (issue) begin
        issuing <= (issue_index != 9'd511);
        issue_index <= issue_index + 9'd1;
        issued_valid <= 1'b1;
        issued_group <= issue_index[2:0];
      end
      else begin
        issuing <= issuing & ~stop;
        issued_valid <= 1'b0;
        if (state == INSERT_ISSUE || state == READ_ISSUE) begin
          issued_group <= entry_group;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_group <= 8'b0000_0001;
    end
    else begin
      ram_group <= 8'b0000_0001 << issued_group;
    end
  end

  // SEND DECISION
  logic entry_empty;
  logic rehash_send;
  logic insert_send;
  logic send;

  assign entry_empty = (row_id == EMPTY_ID);
  assign rehash_send = (state == REHASH) & row_valid & ~stop & ~entry_empty;
  assign insert_send = (state == INSERT_CHECK) & entry_empty & (staged_id != EMPTY_ID);
  assign send = rehash_send | insert_send;

  // OUTSTANDING INSERTS
  // A send counts from the cycle its ins_valid is on the port, and its response
  // reaches the response registers two cycles later at the earliest, so the
  // count never goes below 0. Seven bits cover a round trip of 127 cycles.
  logic [6:0] outstanding;
  logic       sent;
  logic       drained;

  assign sent = |ins_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      abort <= 1'b0;
    end
    else if (command_start) begin
      outstanding <= '0;
      abort <= 1'b0;
    end
    else if (state == REHASH) begin
      if (sent && !target_ack) begin
        outstanding <= outstanding + 7'd1;
      end
      else if (!sent && target_ack) begin
        outstanding <= outstanding - 7'd1;
      end
      abort <= abort | full_now;
    end
  end

  assign drained = ~issuing & ~issued_valid & ~row_valid & ~sent & (outstanding == 7'd0);

  // INITIALIZATION ROW
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
    end
    else if (state == INIT) begin
      init_row <= init_row + 8'd1;
    end
  end

  // NEXT STATE
  logic       finish;
  logic [2:0] finish_result;

  always_comb begin
    state_next = state;
    finish = 1'b0;
    finish_result = RESULT_OK;

    case (state)
      INIT: begin
        if (init_row == 8'd255) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (cmd_valid) begin
          case (cmd_op)
            OP_INSERT: state_next = INSERT_ISSUE;
            OP_REHASH: state_next = REHASH;
            OP_READ: state_next = READ_ISSUE;
            default: state_next = IDLE;
          endcase
        end
      end

      INSERT_ISSUE: begin
        state_next = INSERT_READ;
      end

      INSERT_READ: begin
        state_next = INSERT_CHECK;
      end

      INSERT_CHECK: begin
        if (!entry_empty) begin
          finish = 1'b1;
          finish_result = RESULT_OCCUPIED;
        end
        else if (staged_id == EMPTY_ID) begin
          finish = 1'b1;
          finish_result = RESULT_RESERVED;
        end
        else begin
          state_next = INSERT_WAIT;
        end
      end

      INSERT_WAIT: begin
        if (full_now) begin
          finish = 1'b1;
          finish_result = RESULT_FULL;
        end
        else if (target_ack) begin
          state_next = INSERT_WRITE;
        end
      end

      INSERT_WRITE: begin
        finish = 1'b1;
      end

      REHASH: begin
        if (drained) begin
          finish = 1'b1;
          finish_result = abort ? RESULT_ABORTED : RESULT_OK;
        end
      end

      READ_ISSUE: begin
        state_next = READ_WAIT;
      end

      READ_WAIT: begin
        state_next = READ_LOAD;
      end

      READ_LOAD: begin
        finish = 1'b1;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (finish) begin
      state_next = IDLE;
    end
  end

  // STATE AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      sts_busy <= 1'b1;
      sts_done <= 1'b0;
      sts_result <= RESULT_OK;
    end
    else begin
      state <= state_next;
      sts_busy <= (state_next != IDLE);
      sts_done <= finish;
      if (finish) begin
        sts_result <= finish_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ack_stash <= 1'b0;
      sts_ack_slot <= '0;
    end
    else if (state == INSERT_WAIT && target_ack && !target_full) begin
      sts_ack_stash <= ack_stash_q[bank];
      sts_ack_slot <= ack_slot_q[bank];
    end
  end

  assign readback_load = (state == READ_LOAD);

  // MACRO CONTROL
  logic [16:0] enable_next;
  logic        write_next;
  logic [7:0]  address_next;

  always_comb begin
    enable_next = '0;
    write_next = 1'b0;
    address_next = ram_address;

    case (state)
      INIT: begin
        enable_next[16] = 1'b1;
        write_next = 1'b1;
        address_next = init_row;
      end

      INSERT_ISSUE: begin
        enable_next[16] = 1'b1;
        address_next = entry_row;
      end

      READ_ISSUE: begin
        enable_next = '1;
        address_next = entry_row;
      end

      INSERT_WAIT: begin
        if (target_ack && !target_full) begin
          enable_next[2 * entry_group] = 1'b1;
          enable_next[2 * entry_group + 1] = 1'b1;
          enable_next[16] = 1'b1;
          write_next = 1'b1;
          address_next = entry_row;
        end
      end

      REHASH: begin
        if (issue) begin
          enable_next = '1;
          address_next = {entry_row[7:6], issue_index[8:3]};
        end
      end

      default: begin
        enable_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end
    else begin
      ram_enable <= enable_next;
      ram_write <= write_next;
      ram_address <= address_next;
    end
  end

  // ID ROW WRITE DATA
  // Reset loads all ones, which is the row that initialization writes.
  logic       id_load;
  logic       clk_id_data;
  logic [7:0][15:0] id_merged;

  assign id_load = (state == INSERT_CHECK);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      id_merged[g] = ram_group[g] ? staged_id : ram_id_row[g];
    end
  end

  atcam_clock_gate u_gate_id_data (
    .clk         (clk),
    .enable      (id_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_id_data)
  );

  always_ff @(posedge clk_id_data) begin
    if (!rst_n) begin
      ram_id_data <= '1;
    end
    else begin
      ram_id_data <= id_merged;
    end
  end

  // INSERT BUS
  logic ins_load;
  logic clk_insert;

  assign ins_load = ((state == REHASH) & row_valid) | (state == INSERT_CHECK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 4'b0000;
    end
    else begin
      ins_valid <= send ? bank_select : 4'b0000;
    end
  end

  atcam_clock_gate u_gate_insert (
    .clk         (clk),
    .enable      (ins_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_insert)
  );

  always_ff @(posedge clk_insert) begin
    if (!rst_n) begin
      ins_value <= '0;
      ins_mask <= '0;
      ins_id <= '0;
    end
    else if (state == REHASH) begin
      ins_value <= row_value;
      ins_mask <= row_mask;
      ins_id <= row_id;
    end
    else begin
      ins_value <= staged_value;
      ins_mask <= staged_mask;
      ins_id <= staged_id;
    end
  end

endmodule
