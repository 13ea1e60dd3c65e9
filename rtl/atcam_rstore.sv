// Rule store partition with the rule mirror and the mover.
module atcam_rstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         sts_rvalid,
  output logic [31:0]  sts_rdata,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [10:0]  cmd_entry,
  input  logic [1:0]   cmd_bank,
  output logic         sts_busy,
  output logic         sts_done,
  output logic [2:0]   sts_result,
  output logic         sts_ack_stash,
  output logic [5:0]   sts_ack_slot,
  output logic [3:0]   ins_valid,
  output logic [127:0] ins_value,
  output logic [127:0] ins_mask,
  output logic [15:0]  ins_id,
  input  logic [3:0]   ack_valid,
  input  logic [3:0]   ack_full,
  input  logic [3:0]   ack_stash,
  input  logic [23:0]  ack_slot
);

  // SCAN
  // The chain is stitched into the netlist after synthesis, so the RTL only
  // carries the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 1'b0;

  // REGISTERS
  logic         readback_load;
  logic [127:0] row_value;
  logic [127:0] row_mask;
  logic [15:0]  row_id;
  logic [127:0] staged_value;
  logic [127:0] staged_mask;
  logic [15:0]  staged_id;

  atcam_rstore_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .sts_rvalid     (sts_rvalid),
    .sts_rdata      (sts_rdata),
    .readback_load  (readback_load),
    .readback_value (row_value),
    .readback_mask  (row_mask),
    .readback_id    (row_id),
    .staged_value   (staged_value),
    .staged_mask    (staged_mask),
    .staged_id      (staged_id)
  );

  // MOVER
  logic [16:0]         ram_enable;
  logic                ram_write;
  logic [7:0]          ram_address;
  logic [127:0]        ram_id_data;
  logic [7:0]          ram_group;
  logic [15:0][127:0]  ram_data;
  logic [7:0][15:0]    ram_id_row;

  atcam_rstore_mover u_mover (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_entry     (cmd_entry),
    .cmd_bank      (cmd_bank),
    .sts_busy      (sts_busy),
    .sts_done      (sts_done),
    .sts_result    (sts_result),
    .sts_ack_stash (sts_ack_stash),
    .sts_ack_slot  (sts_ack_slot),
    .ins_valid     (ins_valid),
    .ins_value     (ins_value),
    .ins_mask      (ins_mask),
    .ins_id        (ins_id),
    .ack_valid     (ack_valid),
    .ack_full      (ack_full),
    .ack_stash     (ack_stash),
    .ack_slot      (ack_slot),
    .staged_value  (staged_value),
    .staged_mask   (staged_mask),
    .staged_id     (staged_id),
    .ram_enable    (ram_enable),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .ram_id_data   (ram_id_data),
    .ram_group     (ram_group),
    .ram_id_row    (ram_id_row),
    .row_value     (row_value),
    .row_mask      (row_mask),
    .row_id        (row_id),
    .readback_load (readback_load)
  );

  // ENTRY SELECT
  atcam_rstore_select u_select (
    .group    (ram_group),
    .ram_data (ram_data),
    .id_row   (ram_id_row),
    .value    (row_value),
    .mask     (row_mask),
    .id       (row_id)
  );

  // MACROS
  // Group g keeps its values in u_ram(2g) and its masks in u_ram(2g+1).
  // u_ram16 holds the eight IDs of a row, group g at bits 16g+15:16g.

  atcam_ram_256x128 u_ram0 (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[0])
  );

  atcam_ram_256x128 u_ram1 (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[1])
  );

  atcam_ram_256x128 u_ram2 (
    .clk          (clk),
    .enable       (ram_enable[2]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[2])
  );

  atcam_ram_256x128 u_ram3 (
    .clk          (clk),
    .enable       (ram_enable[3]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[3])
  );

  atcam_ram_256x128 u_ram4 (
    .clk          (clk),
    .enable       (ram_enable[4]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[4])
  );

  atcam_ram_256x128 u_ram5 (
    .clk          (clk),
    .enable       (ram_enable[5]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[5])
  );

  atcam_ram_256x128 u_ram6 (
    .clk          (clk),
    .enable       (ram_enable[6]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[6])
  );

  atcam_ram_256x128 u_ram7 (
    .clk          (clk),
    .enable       (ram_enable[7]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[7])
  );

  atcam_ram_256x128 u_ram8 (
    .clk          (clk),
    .enable       (ram_enable[8]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[8])
  );

  atcam_ram_256x128 u_ram9 (
    .clk          (clk),
    .enable       (ram_enable[9]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[9])
  );

  atcam_ram_256x128 u_ram10 (
    .clk          (clk),
    .enable       (ram_enable[10]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[10])
  );

  atcam_ram_256x128 u_ram11 (
    .clk          (clk),
    .enable       (ram_enable[11]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[11])
  );

  atcam_ram_256x128 u_ram12 (
    .clk          (clk),
    .enable       (ram_enable[12]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[12])
  );

  atcam_ram_256x128 u_ram13 (
    .clk          (clk),
    .enable       (ram_enable[13]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[13])
  );

  atcam_ram_256x128 u_ram14 (
    .clk          (clk),
    .enable       (ram_enable[14]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_value),
    .read_data    (ram_data[14])
  );

  atcam_ram_256x128 u_ram15 (
    .clk          (clk),
    .enable       (ram_enable[15]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (staged_mask),
    .read_data    (ram_data[15])
  );

  atcam_ram_256x128 u_ram16 (
    .clk          (clk),
    .enable       (ram_enable[16]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_id_data),
    .read_data    (ram_id_row)
  );

endmodule
