// One accumulator bank: four 256x128 macros, lane k holding spin k of 256
// output words. The bank grants one tile slot every other cycle, and the
// tile's four beats then pass through the lanes one cycle apart. Each lane
// reads the old word as its beat is captured, registers the read data in the
// next cycle, registers the sum in the one after, and writes it in the third
// cycle after the read, so neither the macro's read data nor its write data
// shares a cycle with the adder. Reads and writes of a lane then take
// alternate cycles only if grants are an even number of cycles apart, so a
// grant never follows another by three cycles. A contribution read two
// cycles after one to the same word reads before that word is written, and
// takes the registered sum in place of the read data. Beats reach the bank
// through two register stages on the way from each tile, so lane k captures
// beat k at grant + 5 + k. A drain read in cycle t returns drain_data with
// drain_data_valid in cycle t+3 and zeroes the word behind it. Drain reads
// must be at least two cycles apart, and drain, clear and contributions never
// overlap. The destination of each lane's beat leaves one-hot from a flop, in
// four copies that each select 30 bits of the scatter crossbar.
module dwh_acc_bank #(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_active,
  input  logic [11:0]       req_valid,
  input  logic [11:0][9:0]  req_addr,
  output logic [11:0]       grant,
  output logic [3:0][3:0][11:0] lane_select,
  input  logic [3:0][119:0] lane_data,
  input  logic              drain_read,
  input  logic [7:0]        drain_word,
  output logic              drain_data_valid,
  output logic [479:0]      drain_data,
  input  logic              clear_start,
  output logic              clearing,
  output logic              idle,
  output logic              write_done
);

  localparam logic [1:0] BANK_ID = 2'(BANK);

  logic             slot_clk;
  logic             slot_enable;
  logic             bank_clk;
  logic             bank_enable;

  logic [11:0]      request_hit;
  logic [11:0]      slot_valid;
  logic [11:0][7:0] slot_word;

  logic [11:0]      priority_mask;
  logic [11:0]      winner;
  logic [11:0]      winner_mask;
  logic             grant_any;
  logic             granted;
  logic             grant_block;
  logic [7:0]       granted_word;

  logic [2:0]       stage_valid;
  logic [2:0][7:0]  stage_word;
  logic [2:0][3:0][11:0] stage_select;

  logic [3:0]       lane_active;
  logic [3:0]       read_phase;
  logic [3:0]       sum_phase;
  logic [3:0]       write_phase;
  logic [3:0][7:0]  lane_word;
  logic [3:0][7:0]  write_word;
  logic [3:0]       bypass_next;
  logic [3:0]       bypass;
  logic [3:0][119:0] read_q;
  logic [3:0][119:0] sum_q;
  logic [3:0][119:0] addend;
  logic [3:0]       read_clk;
  logic [3:0]       sum_clk;
  logic [3:0]       read_enable;
  logic [3:0]       sum_enable;
  logic [3:0]       read_next;
  logic [3:0]       access_next;
  logic [3:0]       macro_enable;
  logic [3:0]       macro_clock_enable;
  logic [3:0]       lane_we;
  logic [3:0][7:0]  lane_addr;
  logic [3:0][127:0] lane_rdata;
  logic [3:0][127:0] lane_wdata;
  logic [3:0][119:0] lane_sum;
  logic [3:0][119:0] contribution;
  logic [3:0]       capture_enable;
  logic [3:0]       capture_clk;

  logic             drain_read_phase;
  logic             drain_write_phase;
  logic [7:0]       drain_word_held;
  logic             drain_access;
  logic             drain_capture_enable;
  logic             drain_capture_clk;

  logic             clear_last;
  logic             clear_next;
  logic [7:0]       clear_word;

  logic [2:0]       grant_count;
  logic [2:0]       write_count;
  logic [2:0]       grant_count_next;
  logic [2:0]       write_count_next;

  // Slot clock
  // Contribution requests arrive only while a compute phase runs, drain reads
  // only during a drain and the clear starts with clear_start. port_active is
  // registered from those phases before the first request, and clear_start
  // covers the cycle before it rises for a clear.
  assign slot_enable = port_active | clear_start | ~rst_n;

  dwh_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Request slots
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      request_hit[t] = req_valid[t] & (req_addr[t][1:0] == BANK_ID);
    end
  end

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~grant) | request_hit;
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int t = 0; t < 12; t++) begin
      if (request_hit[t]) begin
        slot_word[t] <= req_addr[t][9:2];
      end
    end
  end

  // Drain and clear requests
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      drain_read_phase <= 1'b0;
      clearing <= 1'b0;
      macro_enable <= '0;
    end else begin
      drain_read_phase <= drain_read;
      clearing <= clear_next;
      macro_enable <= access_next;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (drain_read) begin
      drain_word_held <= drain_word;
    end
  end

  // Bank root gate
  assign bank_enable = ~rst_n
                     | (|slot_valid)
                     | granted
                     | (|stage_valid)
                     | (|lane_active)
                     | (|read_phase)
                     | (|sum_phase)
                     | (|write_phase)
                     | write_done
                     | drain_read_phase
                     | drain_write_phase
                     | drain_data_valid
                     | clearing;

  dwh_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Arbitration, one grant every other cycle at most, never three cycles
  // after the last. A grant three cycles after another would put a lane's read
  // in the cycle of the earlier contribution's write.
  dwh_bank_arbiter u_arbiter (
    .request       (slot_valid),
    .priority_mask (priority_mask),
    .grant         (winner),
    .next_mask     (winner_mask)
  );

  assign granted = |grant;
  assign grant_block = granted | stage_valid[1];
  assign grant_any = (|slot_valid) & ~grant_block;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      grant <= '0;
      priority_mask <= '0;
    end else begin
      grant <= winner & {12{~grant_block}};
      if (grant_any) begin
        priority_mask <= winner_mask;
      end
    end
  end

  // Granted word, muxed after the grant flop. The slot cannot change here
  // because the tile only requests again after capturing its grant.
  always_comb begin
    granted_word = '0;
    for (int t = 0; t < 12; t++) begin
      granted_word = granted_word | (slot_word[t] & {8{grant[t]}});
    end
  end

  // Three stages from the grant to lane 0, one for the tile's grant input and
  // two for the port stages that the beats pass on their way back
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], granted};
    end
  end

  always_ff @(posedge bank_clk) begin
    if (granted) begin
      stage_word[0] <= granted_word;
    end
    if (stage_valid[0]) begin
      stage_word[1] <= stage_word[0];
    end
    if (stage_valid[1]) begin
      stage_word[2] <= stage_word[1];
    end
  end

  // Lane pipeline
  assign read_next[0] = stage_valid[2];
  assign read_next[3:1] = lane_active[2:0];

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lane_active <= '0;
      read_phase <= '0;
      sum_phase <= '0;
      write_phase <= '0;
    end else begin
      lane_active <= read_next;
      read_phase <= lane_active;
      sum_phase <= read_phase;
      write_phase <= sum_phase;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stage_valid[2]) begin
      lane_word[0] <= stage_word[2];
    end
    for (int k = 1; k < 4; k++) begin
      if (lane_active[k-1]) begin
        lane_word[k] <= lane_word[k-1];
      end
    end
  end

  // Beat selects
  // They shift every cycle with no load enable, because a select only has to
  // be right in the cycle its lane captures, and the capture clock is gated.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      stage_select <= '0;
      lane_select <= '0;
    end else begin
      stage_select[0] <= {4{grant}};
      stage_select[1] <= stage_select[0];
      stage_select[2] <= stage_select[1];
      lane_select[0] <= stage_select[2];
      for (int k = 1; k < 4; k++) begin
        lane_select[k] <= lane_select[k-1];
      end
    end
  end

  // Macro enables, one cycle ahead of each access
  assign clear_last = clear_word == 8'd255;
  assign clear_next = clear_start | (clearing & ~clear_last);
  assign drain_access = drain_read_phase | drain_write_phase;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      access_next[k] = read_next[k] | sum_phase[k] | drain_read | drain_read_phase | clear_next;
    end
  end

  // Beat capture, gated per lane
  for (genvar k = 0; k < 4; k++) begin : g_capture
    assign capture_enable[k] = lane_active[k] | ~rst_n;

    dwh_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[k])
    );

    logic [119:0] beat;

    always_ff @(posedge capture_clk[k]) begin
      beat <= lane_data[k];
    end

    assign contribution[k] = beat;
  end

  // Read-modify-write lanes
  // Cycle 0 reads (lane_active), cycle 1 registers the read data (read_phase),
  // cycle 2 registers the sum (sum_phase) and cycle 3 writes it (write_phase).
  // A lane's next read comes in cycle 2 at the earliest, before this write,
  // so in that case it is told in cycle 3 to add to the registered sum.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign bypass_next[k] = write_phase[k] & (write_word[k] == lane_word[k]);

    always_ff @(posedge bank_clk) begin
      if (read_phase[k]) begin
        write_word[k] <= lane_word[k];
        bypass[k] <= bypass_next[k];
      end
    end

    assign read_enable[k] = read_phase[k] | ~rst_n;
    assign sum_enable[k] = sum_phase[k] | ~rst_n;

    dwh_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[k])
    );

    dwh_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[k])
    );

    always_ff @(posedge read_clk[k]) begin
      read_q[k] <= lane_rdata[k][119:0];
    end

    assign addend[k] = bypass[k] ? sum_q[k] : read_q[k];

    for (genvar f = 0; f < 6; f++) begin : g_field
      assign lane_sum[k][20*f +: 20] = addend[k][20*f +: 20] + contribution[k][20*f +: 20];
    end

    always_ff @(posedge sum_clk[k]) begin
      sum_q[k] <= lane_sum[k];
    end

    assign lane_wdata[k] = {8'd0, sum_q[k] & {120{write_phase[k]}}};
    assign lane_we[k] = write_phase[k] | drain_write_phase | clearing;
    assign lane_addr[k] = (lane_word[k] & {8{lane_active[k]}})
                        | (write_word[k] & {8{write_phase[k]}})
                        | (drain_word_held & {8{drain_access}})
                        | (clear_word & {8{clearing}});
    assign macro_clock_enable[k] = macro_enable[k] | ~rst_n;

    dwh_sram_256x128 u_sram (
      .clk          (clk),
      .clock_enable (macro_clock_enable[k]),
      .scan_en      (scan_en),
      .ce           (macro_enable[k]),
      .we           (lane_we[k]),
      .addr         (lane_addr[k]),
      .wdata        (lane_wdata[k]),
      .rdata        (lane_rdata[k])
    );
  end

  // Drain read, then zero the word
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      drain_write_phase <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      drain_write_phase <= drain_read_phase;
      drain_data_valid <= drain_write_phase;
    end
  end

  assign drain_capture_enable = drain_write_phase | ~rst_n;

  dwh_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_capture_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_capture_clk)
  );

  always_ff @(posedge drain_capture_clk) begin
    for (int k = 0; k < 4; k++) begin
      drain_data[120*k +: 120] <= lane_rdata[k][119:0];
    end
  end

  // Clear sweep
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 8'd1;
    end
  end

  // Grant and last-lane write counts. A grant's last write comes ten cycles
  // after it, so at most six contributions are in flight and three-bit
  // counters compare exactly.
  assign grant_count_next = grant_count + 3'(grant_any);
  assign write_count_next = write_count + 3'(write_phase[3]);

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      grant_count <= '0;
      write_count <= '0;
      idle <= 1'b1;
      write_done <= 1'b0;
    end else begin
      grant_count <= grant_count_next;
      write_count <= write_count_next;
      idle <= grant_count_next == write_count_next;
      write_done <= write_phase[3];
    end
  end

endmodule
