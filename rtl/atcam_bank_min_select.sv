// Lowest rule ID among a small group of hit candidates.
module atcam_bank_min_select #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0]       hit,
  input  logic [COUNT-1:0][15:0] id,
  output logic                   hit_any,
  output logic [15:0]            id_min
);

  // PAIRWISE ORDER
  // Every pair is compared at once and the winner is picked one-hot, which keeps
  // the depth at one comparator. On equal IDs the lower candidate wins.
  logic [COUNT-1:0][COUNT-1:0] lower_or_equal;

  always_comb begin
    lower_or_equal = '0;
    for (int i = 0; i < COUNT; i++) begin
      for (int j = i + 1; j < COUNT; j++) begin
        lower_or_equal[i][j] = id[i] <= id[j];
      end
    end
  end

  // ONE-HOT WINNER
  logic [COUNT-1:0] win;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      win[i] = hit[i];
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          win[i] = win[i] & (~hit[j] | ~lower_or_equal[j][i]);
        end
        else if (j > i) begin
          win[i] = win[i] & (~hit[j] | lower_or_equal[i][j]);
        end
      end
    end
  end

  // AND-OR MUX
  always_comb begin
    id_min = '0;
    for (int i = 0; i < COUNT; i++) begin
      id_min = id_min | ({16{win[i]}} & id[i]);
    end
  end

  assign hit_any = |hit;

endmodule
