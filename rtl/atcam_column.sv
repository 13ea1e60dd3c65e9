// South-band register stage of one bank column: buses, responses, status and reset.
module atcam_column #(
  parameter int COLUMN = 0                  // bank beside this stage
) (
  input  logic         clk,
  input  logic         scan_en,

  // Each bus port is four banks wide in every column. The bits of banks that
  // this column does not serve are left unread.
  /* verilator lint_off UNUSEDSIGNAL */

  // RESET
  input  logic         core_rst_n,          // synchronized core reset from the west region
  output logic         tap_rst_n,           // K1, R1 and rule store reset, one edge after core_rst_n
  output logic         rst_n,               // column and bank reset, two edges after core_rst_n

  // BANK CONFIGURATION, EASTBOUND
  input  logic [3:0]   west_cfg_valid,
  input  logic [3:0]   west_cfg_clear,
  input  logic [3:0]   west_cfg_addr,
  input  logic [6:0]   west_cfg_data,
  output logic [3:0]   east_cfg_valid,
  output logic [3:0]   east_cfg_clear,
  output logic [3:0]   east_cfg_addr,
  output logic [6:0]   east_cfg_data,
  output logic         bank_cfg_valid,
  output logic         bank_cfg_clear,

  // RULE STORE ACCESS, EASTBOUND
  input  logic         west_rs_cfg_valid,
  input  logic         west_rs_cfg_write,
  input  logic [4:0]   west_rs_cfg_addr,
  input  logic [31:0]  west_rs_cfg_wdata,
  input  logic         west_cmd_valid,
  input  logic [1:0]   west_cmd_op,
  input  logic [10:0]  west_cmd_entry,
  input  logic [1:0]   west_cmd_bank,
  output logic         east_rs_cfg_valid,
  output logic         east_rs_cfg_write,
  output logic [4:0]   east_rs_cfg_addr,
  output logic [31:0]  east_rs_cfg_wdata,
  output logic         east_cmd_valid,
  output logic [1:0]   east_cmd_op,
  output logic [10:0]  east_cmd_entry,
  output logic [1:0]   east_cmd_bank,

  // INSERT BUS, WESTBOUND
  input  logic [3:0]   east_ins_valid,
  input  logic [127:0] east_ins_value,
  input  logic [127:0] east_ins_mask,
  input  logic [15:0]  east_ins_id,
  output logic [3:0]   west_ins_valid,
  output logic [127:0] west_ins_value,
  output logic [127:0] west_ins_mask,
  output logic [15:0]  west_ins_id,
  output logic         bank_ins_valid,

  // INSERT RESPONSES, EASTBOUND
  input  logic [3:0]   west_ack_valid,
  input  logic [3:0]   west_ack_full,
  input  logic [3:0]   west_ack_stash,
  input  logic [23:0]  west_ack_slot,
  input  logic         bank_ack_valid,
  input  logic         bank_ack_full,
  input  logic         bank_ack_stash,
  input  logic [5:0]   bank_ack_slot,
  output logic [3:0]   east_ack_valid,
  output logic [3:0]   east_ack_full,
  output logic [3:0]   east_ack_stash,
  output logic [23:0]  east_ack_slot,

  // RULE STORE STATUS, WESTBOUND
  input  logic         east_sts_rvalid,
  input  logic [31:0]  east_sts_rdata,
  input  logic         east_sts_busy,
  input  logic         east_sts_done,
  input  logic [2:0]   east_sts_result,
  input  logic         east_sts_ack_stash,
  input  logic [5:0]   east_sts_ack_slot,
  output logic         west_sts_rvalid,
  output logic [31:0]  west_sts_rdata,
  output logic         west_sts_busy,
  output logic         west_sts_done,
  output logic [2:0]   west_sts_result,
  output logic         west_sts_ack_stash,
  output logic [5:0]   west_sts_ack_slot,

  // BANK STATUS, WESTBOUND
  input  logic [23:0]  east_stash_count,
  input  logic [3:0]   east_overflow,
  input  logic [3:0]   east_empty,
  input  logic [5:0]   bank_stash_count,
  input  logic         bank_overflow,
  input  logic         bank_empty,
  output logic [23:0]  west_stash_count,
  output logic [3:0]   west_overflow,
  output logic [3:0]   west_empty
  /* verilator lint_on UNUSEDSIGNAL */
);

  // RESET REPEATERS
  // The reset crosses up to 900 um of the strip in two registers. The first
  // is placed halfway and resets K1 and R1, so that K1 takes the first key
  // after reset as before. The second is placed under the bank's pins and
  // resets the bank and this stage, one edge later, which is still the edge
  // before that key reaches the bank.
  logic rst_stage_n;
  logic rst_repeat_n;

  always_ff @(posedge clk) begin
    rst_stage_n <= core_rst_n;
    rst_repeat_n <= rst_stage_n;
  end

  assign tap_rst_n = rst_stage_n;
  assign rst_n = rst_repeat_n;

  // BANK CONFIGURATION
  // Only the strobes of this bank and the banks east of it pass here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_cfg_addr <= '0;
      east_cfg_data <= '0;
    end else begin
      east_cfg_addr <= west_cfg_addr;
      east_cfg_data <= west_cfg_data;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_cfg
    if (b >= COLUMN) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          east_cfg_valid[b] <= 1'b0;
          east_cfg_clear[b] <= 1'b0;
        end else begin
          east_cfg_valid[b] <= west_cfg_valid[b];
          east_cfg_clear[b] <= west_cfg_clear[b];
        end
      end
    end else begin : g_none
      assign east_cfg_valid[b] = 1'b0;
      assign east_cfg_clear[b] = 1'b0;
    end
  end

  assign bank_cfg_valid = east_cfg_valid[COLUMN];
  assign bank_cfg_clear = east_cfg_clear[COLUMN];

  // RULE STORE ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_rs_cfg_valid <= 1'b0;
      east_rs_cfg_write <= 1'b0;
      east_rs_cfg_addr <= '0;
      east_cmd_valid <= 1'b0;
      east_cmd_op <= '0;
      east_cmd_entry <= '0;
      east_cmd_bank <= '0;
    end else begin
      east_rs_cfg_valid <= west_rs_cfg_valid;
      east_rs_cfg_write <= west_rs_cfg_write;
      east_rs_cfg_addr <= west_rs_cfg_addr;
      east_cmd_valid <= west_cmd_valid;
      east_cmd_op <= west_cmd_op;
      east_cmd_entry <= west_cmd_entry;
      east_cmd_bank <= west_cmd_bank;
    end
  end

  logic wdata_clk;

  atcam_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (west_rs_cfg_valid & west_rs_cfg_write),
    .test_enable (scan_en),
    .clk_gated   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    east_rs_cfg_wdata <= west_rs_cfg_wdata;
  end

  // INSERT BUS
  for (genvar b = 0; b < 4; b++) begin : g_ins
    if (b <= COLUMN) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          west_ins_valid[b] <= 1'b0;
        end else begin
          west_ins_valid[b] <= east_ins_valid[b];
        end
      end
    end else begin : g_none
      assign west_ins_valid[b] = 1'b0;
    end
  end

  assign bank_ins_valid = west_ins_valid[COLUMN];

  logic ins_clk;

  atcam_clock_gate u_ins_gate (
    .clk         (clk),
    .enable      (|east_ins_valid[COLUMN:0]),
    .test_enable (scan_en),
    .clk_gated   (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    west_ins_value <= east_ins_value;
    west_ins_mask <= east_ins_mask;
    west_ins_id <= east_ins_id;
  end

  // INSERT RESPONSES
  for (genvar b = 0; b < 4; b++) begin : g_ack
    if (b < COLUMN) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          east_ack_valid[b] <= 1'b0;
          east_ack_full[b] <= 1'b0;
          east_ack_stash[b] <= 1'b0;
          east_ack_slot[6*b +: 6] <= '0;
        end else begin
          east_ack_valid[b] <= west_ack_valid[b];
          east_ack_full[b] <= west_ack_full[b];
          east_ack_stash[b] <= west_ack_stash[b];
          east_ack_slot[6*b +: 6] <= west_ack_slot[6*b +: 6];
        end
      end
    end else if (b == COLUMN) begin : g_local
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          east_ack_valid[b] <= 1'b0;
          east_ack_full[b] <= 1'b0;
          east_ack_stash[b] <= 1'b0;
          east_ack_slot[6*b +: 6] <= '0;
        end else begin
          east_ack_valid[b] <= bank_ack_valid;
          east_ack_full[b] <= bank_ack_full;
          east_ack_stash[b] <= bank_ack_stash;
          east_ack_slot[6*b +: 6] <= bank_ack_slot;
        end
      end
    end else begin : g_none
      assign east_ack_valid[b] = 1'b0;
      assign east_ack_full[b] = 1'b0;
      assign east_ack_stash[b] = 1'b0;
      assign east_ack_slot[6*b +: 6] = '0;
    end
  end

  // RULE STORE STATUS
  // Busy resets to 1 so that no command leaves before the rule store's own
  // busy has come through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_sts_rvalid <= 1'b0;
      west_sts_busy <= 1'b1;
      west_sts_done <= 1'b0;
      west_sts_result <= '0;
      west_sts_ack_stash <= 1'b0;
      west_sts_ack_slot <= '0;
    end else begin
      west_sts_rvalid <= east_sts_rvalid;
      west_sts_busy <= east_sts_busy;
      west_sts_done <= east_sts_done;
      west_sts_result <= east_sts_result;
      west_sts_ack_stash <= east_sts_ack_stash;
      west_sts_ack_slot <= east_sts_ack_slot;
    end
  end

  logic rdata_clk;

  atcam_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (east_sts_rvalid),
    .test_enable (scan_en),
    .clk_gated   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    west_sts_rdata <= east_sts_rdata;
  end

  // BANK STATUS
  for (genvar b = 0; b < 4; b++) begin : g_status
    if (b > COLUMN) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          west_stash_count[6*b +: 6] <= '0;
          west_overflow[b] <= 1'b0;
          west_empty[b] <= 1'b1;
        end else begin
          west_stash_count[6*b +: 6] <= east_stash_count[6*b +: 6];
          west_overflow[b] <= east_overflow[b];
          west_empty[b] <= east_empty[b];
        end
      end
    end else if (b == COLUMN) begin : g_local
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          west_stash_count[6*b +: 6] <= '0;
          west_overflow[b] <= 1'b0;
          west_empty[b] <= 1'b1;
        end else begin
          west_stash_count[6*b +: 6] <= bank_stash_count;
          west_overflow[b] <= bank_overflow;
          west_empty[b] <= bank_empty;
        end
      end
    end else begin : g_none
      assign west_stash_count[6*b +: 6] = '0;
      assign west_overflow[b] = 1'b0;
      assign west_empty[b] = 1'b0;
    end
  end

endmodule
