// Lowest-ID select over the way and stash candidates, in three stages B4 to B6.
module atcam_bank_select #(
  parameter int CANDIDATES = 36
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        b3_valid,
  input  logic                        b4_valid,
  input  logic                        b5_valid,
  input  logic [CANDIDATES-1:0]       b3_hit,
  input  logic [CANDIDATES-1:0][15:0] b3_id,
  output logic                        b6_hit,
  output logic [15:0]                 b6_id
);

  // Groups of four at B4, groups of three at B5, the rest (at most four) at B6.
  localparam int GROUPS_B4 = (CANDIDATES + 3) / 4;
  localparam int GROUPS_B5 = (GROUPS_B4 + 2) / 3;

  // CLOCK GATES
  logic clk_b4;
  logic clk_b5;
  logic clk_b6;

  atcam_clock_gate u_gate_b4 (
    .clk         (clk),
    .enable      (b3_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b4)
  );

  atcam_clock_gate u_gate_b5 (
    .clk         (clk),
    .enable      (b4_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b5)
  );

  atcam_clock_gate u_gate_b6 (
    .clk         (clk),
    .enable      (b5_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_b6)
  );

  // B4 GROUPS OF FOUR
  logic [4*GROUPS_B4-1:0]       pad_hit;
  logic [4*GROUPS_B4-1:0][15:0] pad_id;
  logic [GROUPS_B4-1:0]         group_hit_b4;
  logic [GROUPS_B4-1:0][15:0]   group_id_b4;
  logic [GROUPS_B4-1:0]         b4_hit;
  logic [GROUPS_B4-1:0][15:0]   b4_id;

  always_comb begin
    pad_hit = '0;
    pad_id = '0;
    pad_hit[CANDIDATES-1:0] = b3_hit;
    pad_id[CANDIDATES-1:0] = b3_id;
  end

  for (genvar g = 0; g < GROUPS_B4; g++) begin : g_b4
    atcam_bank_min_select #(.COUNT(4)) u_min (
      .hit     (pad_hit[4*g +: 4]),
      .id      (pad_id[4*g +: 4]),
      .hit_any (group_hit_b4[g]),
      .id_min  (group_id_b4[g])
    );
  end

  always_ff @(posedge clk_b4) begin
    b4_hit <= group_hit_b4;
    b4_id <= group_id_b4;
  end

  // B5 GROUPS OF THREE
  logic [3*GROUPS_B5-1:0]       b4_pad_hit;
  logic [3*GROUPS_B5-1:0][15:0] b4_pad_id;
  logic [GROUPS_B5-1:0]         group_hit_b5;
  logic [GROUPS_B5-1:0][15:0]   group_id_b5;
  logic [GROUPS_B5-1:0]         b5_hit;
  logic [GROUPS_B5-1:0][15:0]   b5_id;

  always_comb begin
    b4_pad_hit = '0;
    b4_pad_id = '0;
    b4_pad_hit[GROUPS_B4-1:0] = b4_hit;
    b4_pad_id[GROUPS_B4-1:0] = b4_id;
  end

  for (genvar g = 0; g < GROUPS_B5; g++) begin : g_b5
    atcam_bank_min_select #(.COUNT(3)) u_min (
      .hit     (b4_pad_hit[3*g +: 3]),
      .id      (b4_pad_id[3*g +: 3]),
      .hit_any (group_hit_b5[g]),
      .id_min  (group_id_b5[g])
    );
  end

  always_ff @(posedge clk_b5) begin
    b5_hit <= group_hit_b5;
    b5_id <= group_id_b5;
  end

  // B6 LAST GROUP
  logic        final_hit;
  logic [15:0] final_id;

  atcam_bank_min_select #(.COUNT(GROUPS_B5)) u_min_b6 (
    .hit     (b5_hit),
    .id      (b5_id),
    .hit_any (final_hit),
    .id_min  (final_id)
  );

  always_ff @(posedge clk_b6) begin
    b6_hit <= final_hit;
    b6_id <= final_id;
  end

endmodule
