// Bank result repeaters, lowest-id merge and the result output register.
module atcam_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  bank_rst_n,           // reset taps of the bank columns

  input  logic [3:0]  bank_res_valid,
  input  logic [3:0]  bank_res_hit,
  input  logic [63:0] bank_res_id,          // bank b at [16b+15:16b]

  output logic        res_valid,
  output logic        res_hit,
  output logic [15:0] res_id
);

  // R1
  logic [3:0]  r1_valid;
  logic [3:0]  r1_hit;
  logic [15:0] r1_id [4];

  for (genvar b = 0; b < 4; b++) begin : g_r1
    always_ff @(posedge clk) begin
      if (!bank_rst_n[b]) begin
        r1_valid[b] <= 1'b0;
        r1_hit[b] <= 1'b0;
        r1_id[b] <= '0;
      end else begin
        r1_valid[b] <= bank_res_valid[b];
        r1_hit[b] <= bank_res_valid[b] & bank_res_hit[b];
        r1_id[b] <= bank_res_id[16*b +: 16];
      end
    end
  end

  // LOWEST ID
  // A miss ranks above every id, and ties go to the lower bank. All six
  // pairs are compared at once to keep the bank 3 return path short.
  logic [16:0] rank [4];
  logic        rank_le [4][4];
  logic [3:0]  win;

  for (genvar b = 0; b < 4; b++) begin : g_rank
    assign rank[b] = {~r1_hit[b], r1_id[b]};
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        rank_le[i][j] = rank[i] <= rank[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          win[i] = win[i] & rank_le[i][j];
        end else if (j < i) begin
          win[i] = win[i] & ~rank_le[j][i];
        end
      end
    end
  end

  logic        any_valid;
  logic        any_hit;
  logic [15:0] win_id;

  assign any_valid = |r1_valid;
  assign any_hit = |r1_hit;

  always_comb begin
    win_id = '0;
    for (int b = 0; b < 4; b++) begin
      win_id = win_id | ({16{win[b]}} & r1_id[b]);
    end
  end

  // M
  logic        m_valid;
  logic        m_hit;
  logic [15:0] m_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_hit <= 1'b0;
      m_id <= '0;
    end else begin
      m_valid <= any_valid;
      m_hit <= any_valid & any_hit;
      m_id <= (any_valid & any_hit) ? win_id : 16'd0;
    end
  end

  // O
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_id <= '0;
    end else begin
      res_valid <= m_valid;
      res_hit <= m_hit;
      res_id <= m_id;
    end
  end

endmodule
