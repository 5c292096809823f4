// Fill and gather through dwh_fill, the eight input banks, the gather crossbar
// and the tiles' port stages
module dwh_in_bank_unit_tb;

  localparam int WORDS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Fill side
  logic         fill_start;
  logic [10:0]  fill_base;
  logic [11:0]  fill_count;
  logic         fill_busy;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         write_valid;
  logic [10:0]  write_addr;
  logic [383:0] write_data;

  // Gather side
  logic [11:0]         req_valid;
  logic [11:0][10:0]   req_addr;
  logic                port_active;
  logic [7:0]          beat_valid;
  logic [7:0][3:0][11:0] beat_select;
  logic [7:0][127:0]   beat_data;
  logic [11:0]         xbar_valid;
  logic [11:0][127:0]  xbar_data;
  logic [11:0]         tile_valid;
  logic [11:0][127:0]  tile_data;

  dwh_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (fill_start),
    .base        (fill_base),
    .count       (fill_count),
    .busy        (fill_busy),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dwh_in_bank #(.BANK(b)) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .port_active (port_active),
      .req_valid   (req_valid),
      .req_addr    (req_addr),
      .fill_valid  (write_valid),
      .fill_addr   (write_addr),
      .fill_data   (write_data),
      .beat_select (beat_select[b]),
      .beat_data   (beat_data[b])
    );

    assign beat_valid[b] = |beat_select[b][0];
  end

  dwh_gather_xbar u_xbar (
    .beat_select (beat_select),
    .beat_data   (beat_data),
    .tile_valid  (xbar_valid),
    .tile_data   (xbar_data)
  );

  for (genvar t = 0; t < 12; t++) begin : g_tile
    dwh_port_stage #(.WIDTH(129)) u_gather_stage (
      .clk (clk),
      .d   ({xbar_valid[t], xbar_data[t]}),
      .q   ({tile_valid[t], tile_data[t]})
    );
  end

  // The bank slot clocks run only while this is high, as in a fill or
  // compute phase of the top
  always @(posedge clk) begin
    port_active <= fill_busy | traffic_on | lone_tile >= 0 | (|pending_flags());
  end

  // The one-hot copies must agree
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int c = 1; c < 4; c++) begin
        if (beat_select[b][c] !== beat_select[b][0]) begin
          $error("bank %0d select copy %0d differs at cycle %0d", b, c, cycle);
          errors++;
        end
      end
      if (!$onehot0(beat_select[b][0])) begin
        $error("bank %0d select not one-hot at cycle %0d", b, cycle);
        errors++;
      end
    end
  end

  logic [383:0] expected [WORDS];
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int i = 0; i < 12; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // fill_ready must stay low outside a fill phase
  always @(posedge clk) begin
    if (rst_n && !fill_busy && fill_ready) begin
      $error("fill_ready high outside a fill phase at cycle %0d", cycle);
      errors++;
    end
  end

  // Host side of one fill phase, with random gaps in fill_valid
  task automatic run_fill(input int base, input int count, input int gap_percent);
    logic [383:0] words [$];
    logic [255:0] beats [$];
    int beat_count;
    logic [255:0] beat;

    for (int i = 0; i < count; i++) begin
      words.push_back(random_word());
    end
    for (int i = 0; i < count; i += 2) begin
      logic [767:0] pair;
      pair[383:0] = words[i];
      pair[767:384] = (i + 1 < count) ? words[i+1] : {random_beat(), 128'd0};
      beats.push_back(pair[255:0]);
      beats.push_back(pair[511:256]);
      if (i + 1 < count) begin
        beats.push_back(pair[767:512]);
      end
    end
    beat_count = beats.size();

    // The host drives and samples on the falling edge, away from the flops
    @(negedge clk);
    fill_start = 1'b1;
    fill_base = 11'(base);
    fill_count = 12'(count);
    @(negedge clk);
    fill_start = 1'b0;
    fill_base = 11'($urandom);
    fill_count = 12'($urandom);

    for (int n = 0; n < beat_count; n++) begin
      bit accepted;
      while (($urandom % 100) < gap_percent) begin
        fill_valid = 1'b0;
        fill_data = random_beat();
        @(negedge clk);
      end
      fill_valid = 1'b1;
      fill_data = beats[n];
      do begin
        accepted = fill_ready;
        @(negedge clk);
      end while (!accepted);
    end
    fill_valid = 1'b0;
    fill_data = random_beat();

    // Beats beyond the phase must not be taken
    repeat (3) begin
      if (fill_ready) begin
        $error("fill_ready high after the last beat of a phase");
        errors++;
      end
      @(negedge clk);
    end
    while (fill_busy) begin
      @(negedge clk);
    end
    for (int i = 0; i < count; i++) begin
      expected[(base + i) % WORDS] = words[i];
    end
  endtask

  // Tiles: the next request leaves only after the first beat of the last one
  bit   pending [12];
  int   pending_addr [12];
  int   pending_launch [12];
  int   receive_addr [12];
  int   receive_count [12];
  int   hot_bank = -1;
  int   request_percent = 30;
  bit   traffic_on = 0;
  int   requests_sent = 0;
  int   beats_checked = 0;
  int   latency_min = 1000;
  int   latency_max = 0;
  int   latency_worst = 0;
  int   wait_limit = 300;
  int   lone_tile = -1;
  int   lone_address = 0;

  function automatic bit [11:0] pending_flags();
    bit [11:0] flags;
    for (int t = 0; t < 12; t++) begin
      flags[t] = pending[t] | (receive_count[t] != 0);
    end
    return flags;
  endfunction

  initial begin
    for (int t = 0; t < 12; t++) begin
      pending[t] = 0;
      receive_count[t] = 0;
    end
  end

  always @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      bit was_pending;
      was_pending = pending[t];
      req_valid[t] <= 1'b0;
      req_addr[t] <= 11'($urandom);

      if (tile_valid[t]) begin
        if (receive_count[t] == 0) begin
          if (!pending[t]) begin
            $error("tile %0d got a beat it did not ask for at cycle %0d", t, cycle);
            errors++;
          end else begin
            int latency;
            latency = cycle - pending_launch[t];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency > latency_worst) latency_worst = latency;
            if (latency < 4) begin
              $error("tile %0d first beat after %0d cycles", t, latency);
              errors++;
            end
            receive_addr[t] = pending_addr[t];
            pending[t] = 0;
          end
        end
        if (tile_data[t] !== expected[receive_addr[t]][128*receive_count[t] +: 128]) begin
          $error("tile %0d address %0d lane %0d: got %h expected %h", t, receive_addr[t],
                 receive_count[t], tile_data[t], expected[receive_addr[t]][128*receive_count[t] +: 128]);
          errors++;
        end
        beats_checked++;
        receive_count[t] = (receive_count[t] + 1) % 3;
      end else if (receive_count[t] != 0) begin
        $error("tile %0d beats not on consecutive cycles at cycle %0d", t, cycle);
        errors++;
        receive_count[t] = 0;
      end

      if (pending[t] && cycle - pending_launch[t] > wait_limit) begin
        $error("tile %0d request to %0d never answered", t, pending_addr[t]);
        errors++;
        pending[t] = 0;
      end

      if (lone_tile == t || traffic_on && !was_pending && !pending[t] && ($urandom % 100) < request_percent) begin
        int address;
        address = $urandom % WORDS;
        if (hot_bank >= 0) begin
          address = (address & ~7) | hot_bank;
        end
        if (lone_tile == t) begin
          address = lone_address;
          lone_tile = -1;
        end
        req_valid[t] <= 1'b1;
        req_addr[t] <= 11'(address);
        pending[t] = 1;
        pending_addr[t] = address;
        pending_launch[t] = cycle;
        requests_sent++;
      end
    end
  end

  // A bank under full load sends a beat every cycle
  task automatic run_traffic(input int cycles, input int bank, input int percent);
    int busy_cycles;
    hot_bank = bank;
    request_percent = percent;
    traffic_on = 1;
    busy_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (bank >= 0 && beat_valid[bank]) begin
        busy_cycles++;
      end
    end
    traffic_on = 0;
    if (bank >= 0 && percent == 100 && busy_cycles < cycles * 95 / 100) begin
      $error("bank %0d sent beats in only %0d of %0d cycles", bank, busy_cycles, cycles);
      errors++;
    end
    repeat (wait_limit + 10) @(posedge clk);
  endtask

  // Single requests on an idle bank take exactly six cycles
  task automatic lone_requests();
    for (int i = 0; i < 16; i++) begin
      int t;
      int address;
      t = $urandom % 12;
      address = $urandom % WORDS;
      latency_max = 0;
      @(negedge clk);
      lone_tile = t;
      lone_address = address;
      repeat (12) @(posedge clk);
      if (latency_max != 6) begin
        $error("lone request took %0d cycles", latency_max);
        errors++;
      end
    end
  endtask

  initial begin
    fill_start = 1'b0;
    fill_base = '0;
    fill_count = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    port_active = 1'b0;
    req_valid = '0;
    req_addr = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_fill(0, 2048, 0);
    run_fill(2043, 11, 40);
    run_fill(100, 1, 0);
    run_fill(700, 0, 0);
    run_fill(1500, 64, 70);
    run_fill(7, 3, 20);
    $display("fill done at cycle %0d", cycle);

    lone_requests();
    run_traffic(3000, -1, 30);
    run_traffic(2000, 5, 60);
    run_traffic(2000, 0, 100);
    run_traffic(2000, -1, 100);
    lone_requests();

    if (requests_sent * 3 != beats_checked) begin
      $error("%0d requests but %0d beats", requests_sent, beats_checked);
      errors++;
    end
    $display("requests %0d, beats %0d, first-beat latency %0d to %0d cycles",
             requests_sent, beats_checked, latency_min, latency_worst);
    if (errors == 0) begin
      $display("PASS dwh_in_bank_unit_tb");
    end else begin
      $error("FAIL dwh_in_bank_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
