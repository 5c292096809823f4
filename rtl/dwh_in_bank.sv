// One input bank: three 256x128 macros holding lanes 0 to 2 of 256 input
// words. Each tile has a request slot. The arbiter's one-hot grant is
// registered, the next cycle steers the winning slot's word into lane 0, and
// lanes 1 and 2 read the same word in the two cycles after that. Each lane's
// output leaves as one registered beat on the bank's bus with a one-hot
// destination, so the bank grants at most every third cycle. A fill write
// arrives as an address phase (fill_valid, fill_addr) followed one cycle
// later by its data phase (fill_data) and writes all three lanes at once.
module dwh_in_bank #(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_active,
  input  logic [11:0]           req_valid,
  input  logic [11:0][10:0]     req_addr,
  input  logic                  fill_valid,
  input  logic [10:0]           fill_addr,
  input  logic [383:0]          fill_data,
  output logic [3:0][11:0]      beat_select,
  output logic [127:0]          beat_data
);

  localparam logic [2:0] BANK_ID = 3'(BANK);

  logic             slot_clk;
  logic             slot_enable;
  logic             bank_clk;
  logic             bank_enable;

  logic [11:0]      request_hit;
  logic [11:0]      slot_valid;
  logic [11:0][7:0] slot_word;

  logic [11:0]      priority_mask;
  logic [11:0]      winner;
  logic [11:0]      granted_below;
  logic             bank_free;
  logic [11:0]      grant;
  logic [11:0]      grant_q;
  logic             grant_valid;
  logic [7:0]       grant_word;

  logic [2:0]       phase;
  logic [7:0]       held_word;
  logic [11:0]      held_select;
  logic             beat_valid;

  logic             fill_hit;
  logic             fill_pending;
  logic [7:0]       fill_word;

  logic [2:0]       lane_clock_enable;
  logic [2:0]       lane_ce;
  logic [2:0][7:0]  lane_addr;
  logic [2:0][127:0] lane_rdata;
  logic [127:0]     next_beat;

  // Slot clock
  // Requests and fill writes arrive only while a compute or fill phase runs,
  // and port_active is registered from those phases before the first one can
  // arrive, so the slots keep their clock for every request.
  assign slot_enable = port_active | ~rst_n;

  dwh_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Request slots
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      request_hit[t] = req_valid[t] & (req_addr[t][2:0] == BANK_ID);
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
        slot_word[t] <= req_addr[t][10:3];
      end
    end
  end

  // Fill address phase
  assign fill_hit = fill_valid & (fill_addr[2:0] == BANK_ID);

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_hit;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (fill_hit) begin
      fill_word <= fill_addr[10:3];
    end
  end

  // Arbitration
  // The grant is registered one-hot and the slot word is muxed after it, to
  // keep the arbiter out of the lane 0 address path.
  assign bank_free = ~grant_valid & ~phase[0];

  // The round-robin mask is taken from the registered grant a cycle later,
  // which is in time because the next grant is two cycles after that.
  dwh_bank_arbiter u_arbiter (
    .request       (slot_valid),
    .priority_mask (priority_mask),
    .grant         (winner),
    .next_mask     ()
  );

  assign grant = winner & {12{bank_free}};

  always_comb begin
    grant_word = '0;
    for (int t = 0; t < 12; t++) begin
      grant_word = grant_word | (slot_word[t] & {8{grant_q[t]}});
    end
  end

  assign granted_below[0] = 1'b0;

  for (genvar i = 1; i < 12; i++) begin : g_below
    assign granted_below[i] = granted_below[i-1] | grant_q[i-1];
  end

  // Bank root gate
  assign bank_enable = ~rst_n | (|slot_valid) | grant_valid | (|phase) | beat_valid;

  dwh_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Grant pipeline
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      grant_q <= '0;
      grant_valid <= 1'b0;
      phase <= '0;
    end else begin
      if (grant_valid) begin
        priority_mask <= granted_below;
      end
      grant_q <= grant;
      grant_valid <= |grant;
      phase <= {phase[1:0], grant_valid};
    end
  end

  always_ff @(posedge bank_clk) begin
    if (grant_valid) begin
      held_word <= grant_word;
      held_select <= grant_q;
    end
  end

  // Lane macros
  assign lane_ce[0] = grant_valid | fill_pending;
  assign lane_ce[1] = phase[0] | fill_pending;
  assign lane_ce[2] = phase[1] | fill_pending;

  assign lane_addr[0] = grant_word | (fill_word & {8{fill_pending}});
  assign lane_addr[1] = (held_word & {8{phase[0]}}) | (fill_word & {8{fill_pending}});
  assign lane_addr[2] = (held_word & {8{phase[1]}}) | (fill_word & {8{fill_pending}});

  for (genvar j = 0; j < 3; j++) begin : g_lane
    assign lane_clock_enable[j] = lane_ce[j] | ~rst_n;

    dwh_sram_256x128 u_sram (
      .clk          (clk),
      .clock_enable (lane_clock_enable[j]),
      .scan_en      (scan_en),
      .ce           (lane_ce[j]),
      .we           (fill_pending),
      .addr         (lane_addr[j]),
      .wdata        (fill_data[128*j +: 128]),
      .rdata        (lane_rdata[j])
    );
  end

  // Beat register
  // The destination leaves one-hot in four equal copies, one for each
  // 32-bit quarter of the beat, so that no crossbar select has a large load.
  assign next_beat = (lane_rdata[0] & {128{phase[0]}})
                   | (lane_rdata[1] & {128{phase[1]}})
                   | (lane_rdata[2] & {128{phase[2]}});

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_select <= '0;
    end else begin
      beat_valid <= |phase;
      for (int c = 0; c < 4; c++) begin
        beat_select[c] <= held_select & {12{|phase}};
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (|phase) begin
      beat_data <= next_beat;
    end
  end

endmodule
