// Per-tile selection of input bank beats. Each bank sends its destination
// one-hot in four copies, and copy c selects bits 32c+31:32c. A tile is never
// the destination of two banks in one cycle, so the selected beats are ORed.
module dwh_gather_xbar (
  input  logic [7:0][3:0][11:0] beat_select,
  input  logic [7:0][127:0]     beat_data,
  output logic [11:0]           tile_valid,
  output logic [11:0][127:0]    tile_data
);

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      tile_valid[t] = 1'b0;
      tile_data[t] = '0;
      for (int b = 0; b < 8; b++) begin
        tile_valid[t] = tile_valid[t] | beat_select[b][0][t];
        for (int c = 0; c < 4; c++) begin
          tile_data[t][32*c +: 32] = tile_data[t][32*c +: 32]
                                   | (beat_data[b][32*c +: 32] & {32{beat_select[b][c][t]}});
        end
      end
    end
  end

endmodule
