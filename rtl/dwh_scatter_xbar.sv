// Per-lane selection of tile contribution beats for the accumulator banks.
// Each lane's one-hot select comes in four copies, and copy c selects bits
// 30c+29:30c.
module dwh_scatter_xbar (
  input  logic [11:0][119:0]          tile_data,
  input  logic [3:0][3:0][3:0][11:0]  lane_select,
  output logic [3:0][3:0][119:0]      lane_data
);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        lane_data[b][k] = '0;
        for (int c = 0; c < 4; c++) begin
          for (int t = 0; t < 12; t++) begin
            lane_data[b][k][30*c +: 30] = lane_data[b][k][30*c +: 30]
                                        | (tile_data[t][30*c +: 30] & {30{lane_select[b][k][c][t]}});
          end
        end
      end
    end
  end

endmodule
