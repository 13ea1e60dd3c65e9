// Staging and read-back registers of the rule store.
module atcam_rstore_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         sts_rvalid,
  output logic [31:0]  sts_rdata,
  input  logic         readback_load,
  input  logic [127:0] readback_value,
  input  logic [127:0] readback_mask,
  input  logic [15:0]  readback_id,
  output logic [127:0] staged_value,
  output logic [127:0] staged_mask,
  output logic [15:0]  staged_id
);

  localparam logic [4:0] STAGED_VALUE = 5'h00;
  localparam logic [4:0] STAGED_ID = 5'h08;
  localparam logic [4:0] READ_VALUE = 5'h10;
  localparam logic [4:0] READ_ID = 5'h18;

  logic write;
  logic read;

  assign write = cfg_valid & cfg_write;
  assign read = cfg_valid & ~cfg_write;

  // STAGED WORDS
  // One clock gate per 32-bit word, since software writes a word at a time.
  logic [7:0]       staged_write;
  logic [7:0]       clk_staged;
  logic [7:0][31:0] staged_word;

  for (genvar w = 0; w < 8; w++) begin : g_staged
    assign staged_write[w] = write & (cfg_addr == STAGED_VALUE + 5'(w));

    atcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (staged_write[w] | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (clk_staged[w])
    );

    logic [31:0] word;

    always_ff @(posedge clk_staged[w]) begin
      if (!rst_n) begin
        word <= '0;
      end
      else begin
        word <= cfg_wdata;
      end
    end

    assign staged_word[w] = word;
  end

  assign staged_value = {staged_word[3], staged_word[2], staged_word[1], staged_word[0]};
  assign staged_mask = {staged_word[7], staged_word[6], staged_word[5], staged_word[4]};

  // STAGED ID
  logic staged_id_write;
  logic clk_staged_id;

  assign staged_id_write = write & (cfg_addr == STAGED_ID);

  atcam_clock_gate u_gate_staged_id (
    .clk         (clk),
    .enable      (staged_id_write | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_staged_id)
  );

  always_ff @(posedge clk_staged_id) begin
    if (!rst_n) begin
      staged_id <= '0;
    end
    else begin
      staged_id <= cfg_wdata[15:0];
    end
  end

  // READ-BACK REGISTERS
  logic         clk_readback_value;
  logic         clk_readback_mask;
  logic         clk_readback_id;
  logic [127:0] read_value;
  logic [127:0] read_mask;
  logic [15:0]  read_id;

  atcam_clock_gate u_gate_read_value (
    .clk         (clk),
    .enable      (readback_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_readback_value)
  );

  atcam_clock_gate u_gate_read_mask (
    .clk         (clk),
    .enable      (readback_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_readback_mask)
  );

  atcam_clock_gate u_gate_read_id (
    .clk         (clk),
    .enable      (readback_load | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_readback_id)
  );

  always_ff @(posedge clk_readback_value) begin
    if (!rst_n) begin
      read_value <= '0;
    end
    else begin
      read_value <= readback_value;
    end
  end

  always_ff @(posedge clk_readback_mask) begin
    if (!rst_n) begin
      read_mask <= '0;
    end
    else begin
      read_mask <= readback_mask;
    end
  end

  always_ff @(posedge clk_readback_id) begin
    if (!rst_n) begin
      read_id <= '0;
    end
    else begin
      read_id <= readback_id;
    end
  end

  // READ DATA
  logic [17:0]      word_select;
  logic [17:0][31:0] word;
  logic [31:0]      read_data;

  assign word = {
    {16'h0000, read_id},
    read_mask[127:96],
    read_mask[95:64],
    read_mask[63:32],
    read_mask[31:0],
    read_value[127:96],
    read_value[95:64],
    read_value[63:32],
    read_value[31:0],
    {16'h0000, staged_id},
    staged_word
  };

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_select[w] = (cfg_addr == STAGED_VALUE + 5'(w));
    end
    word_select[8] = (cfg_addr == STAGED_ID);
    for (int w = 0; w < 8; w++) begin
      word_select[9 + w] = (cfg_addr == READ_VALUE + 5'(w));
    end
    word_select[17] = (cfg_addr == READ_ID);
  end

  always_comb begin
    read_data = '0;
    for (int w = 0; w < 18; w++) begin
      read_data = read_data | (word[w] & {32{word_select[w]}});
    end
  end

  // The data register loads in every cycle and only counts with sts_rvalid.
  // This keeps the read strobe, which arrives late, out of the data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_rvalid <= 1'b0;
      sts_rdata <= '0;
    end
    else begin
      sts_rvalid <= read;
      sts_rdata <= read_data;
    end
  end

endmodule
