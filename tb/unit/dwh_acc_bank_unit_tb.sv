// Scatter, clear and drain through the tiles' port stages, the four
// accumulator banks, the scatter crossbar and dwh_drain
module dwh_acc_bank_unit_tb;

  localparam int WORDS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [11:0]             req_valid;
  logic [11:0][9:0]        req_addr;
  logic [3:0][11:0]        bank_grant;
  logic                    port_active;
  logic [3:0][3:0][3:0][11:0] lane_select;
  logic [3:0][3:0][119:0]  lane_data;
  logic [11:0][119:0]      scatter_data;
  logic [11:0][119:0]      stage_data;
  logic [11:0][119:0]      relay_data;
  logic [3:0]              drain_read;
  logic [7:0]              drain_word;
  logic [3:0]              drain_data_valid;
  logic [3:0][479:0]       bank_drain_data;
  logic                    clear_start;
  logic [3:0]              clearing;
  logic [3:0]              idle;
  logic [3:0]              write_done;

  logic         drain_start;
  logic [9:0]   drain_base;
  logic [10:0]  drain_count;
  logic         drain_busy;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dwh_acc_bank #(.BANK(b)) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .port_active      (port_active),
      .req_valid        (req_valid),
      .req_addr         (req_addr),
      .grant            (bank_grant[b]),
      .lane_select      (lane_select[b]),
      .lane_data        (lane_data[b]),
      .drain_read       (drain_read[b]),
      .drain_word       (drain_word),
      .drain_data_valid (drain_data_valid[b]),
      .drain_data       (bank_drain_data[b]),
      .clear_start      (clear_start),
      .clearing         (clearing[b]),
      .idle             (idle[b]),
      .write_done       (write_done[b])
    );
  end

  for (genvar t = 0; t < 12; t++) begin : g_tile
    dwh_port_stage #(.WIDTH(120)) u_scatter_stage (
      .clk (clk),
      .d   (scatter_data[t]),
      .q   (stage_data[t])
    );

    dwh_port_stage #(.WIDTH(120)) u_scatter_relay (
      .clk (clk),
      .d   (stage_data[t]),
      .q   (relay_data[t])
    );
  end

  dwh_scatter_xbar u_xbar (
    .tile_data   (relay_data),
    .lane_select (lane_select),
    .lane_data   (lane_data)
  );

  dwh_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (drain_start),
    .base            (drain_base),
    .count           (drain_count),
    .busy            (drain_busy),
    .read_valid      (drain_read),
    .read_word       (drain_word),
    .read_data_valid (drain_data_valid),
    .read_data       (bank_drain_data),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data)
  );

  logic [479:0] expected [WORDS];
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [119:0] random_spin(input int scale);
    logic [119:0] spin;
    for (int f = 0; f < 6; f++) begin
      int value;
      value = $urandom;
      if (scale == 0) begin
        value = value % 64 - 32;
      end
      spin[20*f +: 20] = 20'(value);
    end
    return spin;
  endfunction

  function automatic logic [479:0] add_word(input logic [479:0] word, input logic [479:0] contribution);
    logic [479:0] sum;
    for (int f = 0; f < 24; f++) begin
      sum[20*f +: 20] = word[20*f +: 20] + contribution[20*f +: 20];
    end
    return sum;
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if ($signed(value) > 20'sd32767) return 16'h7fff;
    if ($signed(value) < -20'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Tiles: a one-cycle request, the next one only after the grant is captured
  bit           waiting [12];
  int           wait_start [12];
  int           tile_word [12];
  logic [479:0] tile_value [12];
  logic [11:0]  grant_captured;
  int           beat_number [12];
  logic [479:0] sending [12];
  bit           traffic_on = 0;
  int           request_percent = 50;
  int           address_span = WORDS;
  int           contributions = 0;
  int           writes_seen = 0;
  int           repeats_back_to_back = 0;
  int           last_grant_cycle [4];
  int           last_grant_word [4];
  int           wait_limit = 400;
  int           scale = 1;

  logic [11:0] grant_any;

  // The bank slot clocks run only while this is high, as in a compute, drain
  // or clear phase of the top
  function automatic bit tiles_busy();
    for (int t = 0; t < 12; t++) begin
      if (waiting[t] || beat_number[t] < 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    port_active <= traffic_on | tiles_busy() | (idle != 4'b1111) | drain_start | drain_busy | (|clearing);
  end

  // The one-hot copies of a lane select must agree
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 1; c < 4; c++) begin
          if (lane_select[b][k][c] !== lane_select[b][k][0]) begin
            $error("bank %0d lane %0d select copy %0d differs at cycle %0d", b, k, c, cycle);
            errors++;
          end
        end
        if (!$onehot0(lane_select[b][k][0])) begin
          $error("bank %0d lane %0d select not one-hot at cycle %0d", b, k, cycle);
          errors++;
        end
      end
    end
  end

  always_comb begin
    grant_any = '0;
    for (int b = 0; b < 4; b++) begin
      grant_any = grant_any | bank_grant[b];
    end
  end

  always @(posedge clk) begin
    grant_captured <= rst_n ? grant_any : '0;

    for (int b = 0; b < 4; b++) begin
      if ($countones(bank_grant[b]) > 1) begin
        $error("bank %0d granted two tiles at once", b);
        errors++;
      end
      if (write_done[b]) begin
        writes_seen++;
      end
    end

    for (int t = 0; t < 12; t++) begin
      req_valid[t] <= 1'b0;
      req_addr[t] <= 10'($urandom);

      // Beats leave one cycle apart after the captured grant
      if (grant_captured[t]) begin
        beat_number[t] = 0;
      end
      if (beat_number[t] < 4) begin
        scatter_data[t] <= sending[t][120*beat_number[t] +: 120];
        beat_number[t]++;
      end else begin
        scatter_data[t] <= {4{30'($urandom)}};
      end

      if (grant_any[t]) begin
        int b;
        b = tile_word[t] % 4;
        if (!waiting[t] || !bank_grant[b][t]) begin
          $error("tile %0d granted without a request at cycle %0d", t, cycle);
          errors++;
        end
        if (last_grant_word[b] == tile_word[t] && cycle - last_grant_cycle[b] == 2) begin
          repeats_back_to_back++;
        end
        last_grant_word[b] = tile_word[t];
        last_grant_cycle[b] = cycle;
        sending[t] = tile_value[t];
        expected[tile_word[t]] = add_word(expected[tile_word[t]], tile_value[t]);
      end

      if (waiting[t] && grant_captured[t]) begin
        waiting[t] = 0;
      end else if (waiting[t] && cycle - wait_start[t] > wait_limit) begin
        $error("tile %0d request to %0d never granted", t, tile_word[t]);
        errors++;
        waiting[t] = 0;
      end else if (traffic_on && !waiting[t] && !grant_captured[t] && !grant_any[t]
                   && ($urandom % 100) < request_percent) begin
        int word;
        word = $urandom % address_span;
        if (address_span < WORDS) begin
          word = (word * 4 + 1) % WORDS;
        end
        tile_word[t] = word;
        for (int k = 0; k < 4; k++) begin
          tile_value[t][120*k +: 120] = random_spin(scale);
        end
        req_valid[t] <= 1'b1;
        req_addr[t] <= 10'(word);
        waiting[t] = 1;
        wait_start[t] = cycle;
        contributions++;
      end
    end
  end

  // With every tile on bank 1 the bank grants every other cycle
  task automatic run_traffic(input int cycles, input int span, input int percent, input int value_scale);
    int grants;
    address_span = span;
    request_percent = percent;
    scale = value_scale;
    traffic_on = 1;
    grants = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (|bank_grant[1]) begin
        grants++;
      end
    end
    traffic_on = 0;
    if (span < WORDS && percent == 100 && grants < cycles * 48 / 100) begin
      $error("bank 1 granted in only %0d of %0d cycles", grants, cycles);
      errors++;
    end
    repeat (40) @(negedge clk);
    if (idle !== 4'b1111) begin
      $error("banks not idle after traffic: %b", idle);
      errors++;
    end
    if (writes_seen != contributions) begin
      $error("%0d contributions but %0d last-lane writes", contributions, writes_seen);
      errors++;
    end
  endtask

  task automatic run_clear();
    int length;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    length = 0;
    while (clearing[0]) begin
      if (clearing !== 4'b1111) begin
        $error("banks disagree on clearing: %b", clearing);
        errors++;
      end
      length++;
      @(negedge clk);
    end
    if (length != 256) begin
      $error("clear took %0d cycles", length);
      errors++;
    end
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = '0;
    end
  endtask

  // Host side of one drain phase, with random back-pressure
  task automatic run_drain(input int base, input int count, input int stall_percent);
    int beats;
    int timeout;
    int first_beat;
    int last_beat;
    @(negedge clk);
    drain_start = 1'b1;
    drain_base = 10'(base);
    drain_count = 11'(count);
    @(negedge clk);
    drain_start = 1'b0;
    drain_base = 10'($urandom);
    drain_count = 11'($urandom);
    beats = 0;
    timeout = 0;
    first_beat = -1;
    while (drain_busy || beats < 3 * count) begin
      drain_ready = ($urandom % 100) >= stall_percent;
      if (drain_valid && drain_ready) begin
        int word;
        logic [127:0] beat;
        if (first_beat < 0) begin
          first_beat = cycle;
        end
        last_beat = cycle;
        word = (base + beats / 3) % WORDS;
        for (int m = 0; m < 4; m++) begin
          int value;
          value = 4 * (beats % 3) + m;
          beat[32*m +: 16] = saturate(expected[word][40*value +: 20]);
          beat[32*m + 16 +: 16] = saturate(expected[word][40*value + 20 +: 20]);
        end
        if (drain_data !== beat) begin
          $error("drain word %0d beat %0d: got %h expected %h", word, beats % 3, drain_data, beat);
          errors++;
        end
        beats++;
        if (beats % 3 == 0) begin
          expected[word] = '0;
        end
      end
      timeout++;
      if (timeout > 40 * count + 100) begin
        $error("drain of %0d words stalled after %0d beats", count, beats);
        errors++;
        break;
      end
      @(negedge clk);
    end
    drain_ready = 1'b0;
    if (beats != 3 * count) begin
      $error("drain sent %0d beats for %0d words", beats, count);
      errors++;
    end
    // With drain_ready held high the port sends a beat every cycle
    if (stall_percent == 0 && count > 0 && last_beat - first_beat != 3 * count - 1) begin
      $error("drain of %0d words took %0d cycles for %0d beats", count, last_beat - first_beat + 1, 3 * count);
      errors++;
    end
    repeat (8) begin
      if (drain_valid) begin
        $error("drain_valid after the phase");
        errors++;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    for (int t = 0; t < 12; t++) begin
      waiting[t] = 0;
      beat_number[t] = 4;
      sending[t] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      last_grant_word[b] = -1;
      last_grant_cycle[b] = -10;
    end
    req_valid = '0;
    req_addr = '0;
    scatter_data = '0;
    clear_start = 1'b0;
    drain_start = 1'b0;
    drain_base = '0;
    drain_count = '0;
    drain_ready = 1'b0;
    port_active = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (idle !== 4'b1111 || clearing !== 4'b0000 || drain_busy || drain_valid) begin
      $error("outputs wrong after reset");
      errors++;
    end

    run_clear();
    run_traffic(3000, WORDS, 30, 0);
    run_traffic(2000, 3, 100, 1);
    run_traffic(2000, WORDS, 100, 1);
    run_drain(1021, 7, 0);
    run_drain(0, 0, 0);
    run_drain(300, 1024, 40);
    run_traffic(1500, 16, 60, 0);
    run_drain(5, 1024, 10);
    run_traffic(500, WORDS, 50, 1);
    run_clear();
    run_drain(600, 1024, 0);

    if (repeats_back_to_back == 0) begin
      $error("no back-to-back contributions to one word were seen");
      errors++;
    end
    $display("contributions %0d, back-to-back on one word %0d", contributions, repeats_back_to_back);
    if (errors == 0) begin
      $display("PASS dwh_acc_bank_unit_tb");
    end else begin
      $error("FAIL dwh_acc_bank_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
