// Picks one entry's value, mask and ID out of a rule store row.
module atcam_rstore_select (
  input  logic [7:0]         group,      // one-hot
  input  logic [15:0][127:0] ram_data,
  input  logic [7:0][15:0]   id_row,
  output logic [127:0]       value,
  output logic [127:0]       mask,
  output logic [15:0]        id
);

  always_comb begin
    value = '0;
    mask = '0;
    id = '0;
    for (int g = 0; g < 8; g++) begin
      value = value | (ram_data[2 * g] & {128{group[g]}});
      mask = mask | (ram_data[2 * g + 1] & {128{group[g]}});
      id = id | (id_row[g] & {16{group[g]}});
    end
  end

endmodule
