`timescale 1ns/1ps

// Self-checking testbench of dwh_tile on its own ports
module dwh_tile_tb;
  import dwh_tile_tb_pkg::*;

  // Clock

  real period_ns = 0.7407;
  logic clk = 1'b0;
  bit clock_stopped = 1'b0;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = period_ns / 2.0;
    low_time = period_ns - high_time;
    #0.2;
    forever begin
      #(low_time);
      if (!clock_stopped)
        clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Design under test

  logic         rst_n = 1'b0;
  logic [3:0]   cfg_index = 4'd0;
  logic [4:0]   cfg_slices = 5'd16;
  logic         link_valid = 1'b0;
  logic         link_last = 1'b0;
  logic [191:0] link_data = '0;
  logic         gather_req;
  logic [10:0]  gather_addr;
  logic         gather_valid = 1'b0;
  logic [127:0] gather_data = '0;
  logic         scatter_req;
  logic [9:0]   scatter_addr;
  logic         scatter_grant = 1'b0;
  logic [119:0] scatter_data;
  logic         status_retired;
  logic         status_busy;
  logic [3:0]   scan_out;

  dwh_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_index      (cfg_index),
    .cfg_slices     (cfg_slices),
    .link_valid     (link_valid),
    .link_last      (link_last),
    .link_data      (link_data),
    .gather_req     (gather_req),
    .gather_addr    (gather_addr),
    .gather_valid   (gather_valid),
    .gather_data    (gather_data),
    .scatter_req    (scatter_req),
    .scatter_addr   (scatter_addr),
    .scatter_grant  (scatter_grant),
    .scatter_data   (scatter_data),
    .status_retired (status_retired),
    .status_busy    (status_busy),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Results

  string test_name = "workload";
  int errors = 0;
  int checked = 0;
  int retired_total = 0;

  function automatic void finish_run();
    $display("tile bench: test %s, %0d contributions and %0d retirements checked, %0d errors",
             test_name, checked, retired_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  int cycle = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    errors++;
    if (errors >= 10)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Environment settings, changed by the tests between phases. A gather delay
  // of d drives lane 0 d cycles after the bench sees the request, so 2 is the
  // earliest allowed and 4 gives the top's uncontended six cycles.
  int gather_delay_min = 4;
  int gather_delay_max = 4;
  int grant_extra_min = 0;
  int grant_extra_max = 0;
  int beat_gap_min = 0;
  int beat_gap_max = 0;
  int link_idle_percent = 0;
  int link_spacing = 0;
  int retire_to_link_min = 0;
  int retire_to_link_max = 0;

  // Other tiles' link beats and idle gather cycles. The checking runs change
  // every idle input in every cycle; the workload changes link_data only as
  // often as the top broadcasts to the tile's row and drives zero gather data
  // between beats, as the top's crossbar does, so that its activity matches.
  int link_noise_percent = 100;
  bit gather_noise = 1'b1;

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [127:0] noise128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [191:0] noise192();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Bench state

  logic [383:0] spinors [2048];

  typedef struct {
    int number;
    bit has_work;
    int beat1_cycle;
    int last_grant;
  } held_t;

  typedef struct {
    int            first;
    contribution_t item;
  } window_t;

  link_t         link_queue [$];
  link_t         link_current;
  bit            beat0_sent = 1'b0;
  int            beat_gap_left = 0;
  int            link_allowed = 0;
  int            last_beat0 = -1000;
  int            links_accepted = 0;
  held_t         held_links [$];
  contribution_t gathers [$];
  contribution_t scatters [$];
  window_t       windows [$];

  bit            gather_open = 1'b0;
  logic [10:0]   gather_address = '0;
  int            gather_due = 0;
  int            gather_lane = -1;
  int            gather_first_capture = -1000;

  bit            scatter_open = 1'b0;
  contribution_t scatter_item;
  int            grant_due = 0;
  int            grant_capture = -1000;
  int            busy_through = -1000;
  int            last_retire = -1000;
  int            oldest_since = 0;
  int            last_progress = 0;

  int            reset_hold = 8;
  bit            resetting = 1'b0;
  int            ignore_until = 0;
  logic [2:0]    rst_history = 3'b111;

  int            first_beat_cycle = -1;
  int            last_beat_cycle = -1;
  int            phase_contributions = 0;

  // Expected contributions of one link, in the tile's order: the forward use,
  // then the backward one, slices from cfg_index mod Ls with wrap
  function automatic void accept_link(input link_t link);
    int slices;
    int start;
    contribution_t items [$];
    contribution_t item;
    slices = int'(cfg_slices);
    start = int'(cfg_index) % slices;
    for (int use_backward = 0; use_backward < 2; use_backward++) begin
      if ((use_backward != 0) ? link.bwd_en : link.fwd_en) begin
        for (int n = 0; n < slices; n++) begin
          int s;
          s = (start + n) % slices;
          if (use_backward != 0) begin
            item.src = 11'(int'(link.bwd_src) + s);
            item.dst = 10'(int'(link.bwd_dst) + s);
          end else begin
            item.src = 11'(int'(link.fwd_src) + s);
            item.dst = 10'(int'(link.fwd_dst) + s);
          end
          item.beats = contribution(link, use_backward != 0, spinors[item.src]);
          item.link = links_accepted;
          item.last = 1'b0;
          items.push_back(item);
        end
      end
    end
    if (items.size() != 0)
      items[items.size() - 1].last = 1'b1;
    foreach (items[i]) begin
      gathers.push_back(items[i]);
      scatters.push_back(items[i]);
    end
    phase_contributions += items.size();
    if (held_links.size() == 0)
      oldest_since = cycle;
    held_links.push_back('{number: links_accepted, has_work: items.size() != 0, beat1_cycle: cycle, last_grant: -1});
    links_accepted++;
  endfunction

  function automatic void flush();
    link_queue.delete();
    held_links.delete();
    gathers.delete();
    scatters.delete();
    windows.delete();
    beat0_sent = 1'b0;
    gather_open = 1'b0;
    gather_lane = -1;
    gather_first_capture = -1000;
    scatter_open = 1'b0;
    grant_capture = -1000;
    busy_through = -1000;
    last_retire = -1000;
    ignore_until = cycle + 2;
    last_progress = cycle;
  endfunction

  // Retirement, in load order, never before the last grant is captured
  function automatic void take_retire();
    held_t oldest;
    if (held_links.size() == 0) begin
      fail("status_retired with no link held");
      return;
    end
    oldest = held_links.pop_front();
    if (oldest.has_work) begin
      if (oldest.last_grant < 0)
        fail($sformatf("link %0d retired before the grant of its last contribution", oldest.number));
      else if (cycle < oldest.last_grant + 2 || cycle > oldest.last_grant + 4)
        fail($sformatf("link %0d retired %0d cycles after its last grant was captured",
                       oldest.number, cycle - oldest.last_grant));
    end else if (cycle > oldest_since + 5) begin
      fail($sformatf("link %0d without work retired %0d cycles after it became the oldest",
                     oldest.number, cycle - oldest_since));
    end
    oldest_since = cycle;
    last_retire = cycle;
    link_allowed = cycle + pick(retire_to_link_min, retire_to_link_max);
    retired_total++;
    last_progress = cycle;
  endfunction

  // status_busy: high while a link loaded three cycles ago is held or a
  // contribution's beats are still going out, low once nothing is held
  function automatic void check_busy();
    bit must_busy;
    bit must_idle;
    must_busy = cycle <= busy_through;
    foreach (held_links[i])
      if (held_links[i].beat1_cycle <= cycle - 4)
        must_busy = 1'b1;
    must_idle = (held_links.size() == 0) && !beat0_sent && (cycle >= busy_through + 2)
              && (last_retire <= cycle - 1);
    if (must_busy && status_busy !== 1'b1)
      fail("status_busy low while the tile holds a link or a contribution");
    if (must_idle && status_busy !== 1'b0)
      fail("status_busy high with nothing held");
  endfunction

  function automatic void take_gather_request();
    if (gather_open)
      fail("gather request before the first beat of the previous one was driven");
    else if (cycle < gather_first_capture + 2)
      fail("gather request launched before the first beat of the previous one was captured");
    if (gathers.size() == 0) begin
      fail($sformatf("gather request for %0d with none expected", gather_addr));
    end else begin
      contribution_t item;
      item = gathers.pop_front();
      if (gather_addr !== item.src)
        fail($sformatf("gather request for %0d, expected %0d (link %0d)", gather_addr, item.src, item.link));
    end
    gather_open = 1'b1;
    gather_address = gather_addr;
    gather_due = cycle + pick(gather_delay_min, gather_delay_max);
    last_progress = cycle;
  endfunction

  function automatic void take_scatter_request();
    if (scatter_open)
      fail("scatter request while the previous one waits for its grant");
    else if (cycle < grant_capture + 2)
      fail("scatter request launched before the previous grant was captured");
    if (scatters.size() == 0) begin
      fail($sformatf("scatter request for %0d with none expected", scatter_addr));
      return;
    end
    scatter_item = scatters.pop_front();
    if (scatter_addr !== scatter_item.dst)
      fail($sformatf("scatter request for %0d, expected %0d (link %0d)", scatter_addr, scatter_item.dst,
                     scatter_item.link));
    scatter_open = 1'b1;
    grant_due = cycle + 1 + pick(grant_extra_min, grant_extra_max);
    last_progress = cycle;
  endfunction

  // Beat k of a grant captured at edge E is launched at E+1+k and seen here
  // one edge later
  function automatic void check_beat();
    int k;
    k = cycle - windows[0].first;
    if ($isunknown(scatter_data))
      fail("scatter_data unknown during a beat");
    for (int colour = 0; colour < 3; colour++)
      for (int part = 0; part < 2; part++) begin
        logic [19:0] got;
        logic [19:0] want;
        got = scatter_data[40 * colour + 20 * part +: 20];
        want = windows[0].item.beats[120 * k + 40 * colour + 20 * part +: 20];
        if (got !== want)
          fail($sformatf("contribution to %0d (link %0d) spin %0d colour %0d %s: %0d, expected %0d",
                         windows[0].item.dst, windows[0].item.link, k, colour, (part != 0) ? "im" : "re",
                         $signed(got), $signed(want)));
      end
    if (k == 3) begin
      void'(windows.pop_front());
      checked++;
      last_beat_cycle = cycle;
      last_progress = cycle;
    end
  endfunction

  always @(posedge clk) begin
    bit judge;
    bit in_reset;
    cycle++;
    rst_history = {rst_history[1:0], rst_n};

    // Reset control. Outputs launched before the reset acts are not judged.
    if (reset_hold > 0) begin
      if (!resetting)
        flush();
      resetting = 1'b1;
      rst_n <= 1'b0;
      reset_hold--;
    end else begin
      resetting = 1'b0;
      rst_n <= 1'b1;
    end
    judge = (cycle > ignore_until);
    in_reset = !rst_history[2];

    // Outputs
    if (judge && $isunknown({gather_req, scatter_req, status_retired, status_busy}))
      fail($sformatf("control output unknown: gather_req %b scatter_req %b status_retired %b status_busy %b",
                     gather_req, scatter_req, status_retired, status_busy));
    if (judge && in_reset && (gather_req || scatter_req || status_retired || status_busy))
      fail("control output high while the tile is in reset");

    if (judge && !in_reset && !resetting) begin
      if (status_retired === 1'b1)
        take_retire();
      check_busy();
      if (gather_req === 1'b1) begin
        if ($isunknown(gather_addr))
          fail("gather_addr unknown with gather_req");
        take_gather_request();
      end
      if (scatter_req === 1'b1) begin
        if ($isunknown(scatter_addr))
          fail("scatter_addr unknown with scatter_req");
        take_scatter_request();
      end
      if (windows.size() != 0 && cycle >= windows[0].first)
        check_beat();
    end

    // Link stream. A link goes out only while the tile holds fewer than two,
    // counted from beat 1 to its retirement.
    link_valid <= 1'b0;
    if (int'($urandom_range(99)) < link_noise_percent) begin
      link_last <= 1'($urandom());
      link_data <= noise192();
    end
    if (!resetting) begin
      if (beat0_sent) begin
        if (beat_gap_left > 0) begin
          beat_gap_left--;
        end else begin
          link_valid <= 1'b1;
          link_last <= 1'b1;
          link_data <= link_beat1(link_current);
          beat0_sent = 1'b0;
          accept_link(link_current);
          last_progress = cycle;
        end
      end else if (link_queue.size() != 0 && held_links.size() < 2 && cycle >= link_allowed
                   && cycle >= last_beat0 + link_spacing && int'($urandom_range(99)) >= link_idle_percent) begin
        link_current = link_queue.pop_front();
        link_valid <= 1'b1;
        link_last <= 1'b0;
        link_data <= link_beat0(link_current);
        beat0_sent = 1'b1;
        beat_gap_left = pick(beat_gap_min, beat_gap_max);
        last_beat0 = cycle;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_progress = cycle;
      end
    end

    // Gather beats, lanes 0 to 2 in consecutive cycles
    gather_valid <= 1'b0;
    gather_data <= gather_noise ? noise128() : '0;
    if (!resetting) begin
      if (gather_open && cycle >= gather_due) begin
        gather_open = 1'b0;
        gather_lane = 0;
        gather_first_capture = cycle + 1;
      end
      if (gather_lane >= 0) begin
        gather_valid <= 1'b1;
        gather_data <= spinors[gather_address][128 * gather_lane +: 128];
        gather_lane = (gather_lane == 2) ? -1 : gather_lane + 1;
      end
    end

    // Scatter grant, captured by the tile one edge later
    scatter_grant <= 1'b0;
    if (!resetting && scatter_open && cycle >= grant_due) begin
      scatter_grant <= 1'b1;
      scatter_open = 1'b0;
      grant_capture = cycle + 1;
      busy_through = grant_capture + 4;
      windows.push_back('{first: cycle + 3, item: scatter_item});
      if (scatter_item.last)
        foreach (held_links[i])
          if (held_links[i].number == scatter_item.link)
            held_links[i].last_grant = grant_capture;
      last_progress = cycle;
    end
  end

  // Test helpers

  function automatic logic [15:0] link_real(input int kind);
    case (kind)
      0: return 16'($urandom());
      1: return 16'h8000;
      2: return ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF;
      3: return 16'(int'($urandom_range(32767)) - 16384);
      default: return 16'(8192 * (int'($urandom_range(4)) - 2));
    endcase
  endfunction

  function automatic link_t make_link(input int mu, input int uses, input int kind);
    link_t link;
    for (int element = 0; element < 9; element++) begin
      link.elements[32 * element +: 16] = link_real(kind);
      link.elements[32 * element + 16 +: 16] = link_real(kind);
    end
    link.mu = 2'(mu);
    link.fwd_en = uses[0];
    link.bwd_en = uses[1];
    link.fwd_src = 11'($urandom());
    link.fwd_dst = 10'($urandom());
    link.bwd_src = 11'($urandom());
    link.bwd_dst = 10'($urandom());
    link.reserved = {18'($urandom()), 32'($urandom())};
    return link;
  endfunction

  function automatic logic [15:0] spinor_real(input int kind);
    case (kind)
      0: return 16'($urandom());
      1: return 16'(int'($urandom_range(8191)) - 4096);
      default: return 16'(int'($urandom_range(63)) - 32);
    endcase
  endfunction

  function automatic void fill_spinors(input int first, input int count, input int kind);
    for (int address = first; address < first + count; address++)
      for (int index = 0; index < 24; index++)
        spinors[address % 2048][16 * index +: 16] = spinor_real(kind);
  endfunction

  task automatic set_config(input int index, input int slices);
    @(negedge clk);
    cfg_index = 4'(index);
    cfg_slices = 5'(slices);
    repeat (4) @(negedge clk);
  endtask

  task automatic set_delays(input int gather_min, input int gather_max, input int grant_min, input int grant_max);
    gather_delay_min = gather_min;
    gather_delay_max = gather_max;
    grant_extra_min = grant_min;
    grant_extra_max = grant_max;
  endtask

  task automatic set_links(input int gap_min, input int gap_max, input int idle_percent);
    beat_gap_min = gap_min;
    beat_gap_max = gap_max;
    link_idle_percent = idle_percent;
  endtask

  task automatic queue_link(input link_t link);
    link_queue.push_back(link);
  endtask

  function automatic bit drained();
    return (link_queue.size() == 0) && !beat0_sent && (held_links.size() == 0) && (gathers.size() == 0)
        && (scatters.size() == 0) && !scatter_open && (windows.size() == 0);
  endfunction

  task automatic start_phase();
    @(negedge clk);
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    phase_contributions = 0;
    last_progress = cycle;
  endtask

  // Runs until every queued link has retired and every contribution is checked
  task automatic finish_phase(input string name);
    while (!drained()) begin
      @(negedge clk);
      if (cycle - last_progress > 1500) begin
        fail($sformatf("%s: no progress for 1500 cycles (%0d links queued, %0d held, %0d gathers and %0d scatters expected)",
                       name, link_queue.size(), held_links.size(), gathers.size(), scatters.size()));
        finish_run();
      end
    end
    repeat (12) @(negedge clk);
    if (phase_contributions != 0)
      note($sformatf("%s: %0d contributions in %0d cycles", name, phase_contributions,
                     last_beat_cycle - first_beat_cycle));
    else
      note($sformatf("%s: no contributions", name));
  endtask

  task automatic run_phase(input string name);
    start_phase();
    finish_phase(name);
  endtask

  // Called at a falling edge; the bench's models are flushed at the next
  // rising edge, and links queued after the return go out at the release
  task automatic apply_reset(input int cycles);
    reset_hold = cycles;
    @(negedge clk);
  endtask

  function automatic void clear_corners();
    saturated_high = 0;
    saturated_low = 0;
    ties_down = 0;
    ties_up = 0;
  endfunction

  // Tests

  // Periodic neighbour on the 4x4x2x2 lattice, x fastest
  function automatic int lattice_neighbour(input int site, input int mu);
    int coordinate [4];
    int extent [4];
    extent = '{4, 4, 2, 2};
    coordinate[0] = site % 4;
    coordinate[1] = (site / 4) % 4;
    coordinate[2] = (site / 16) % 2;
    coordinate[3] = site / 32;
    coordinate[mu] = (coordinate[mu] + 1) % extent[mu];
    return coordinate[0] + 4 * coordinate[1] + 16 * coordinate[2] + 32 * coordinate[3];
  endfunction

  task automatic stop_clock(input int cycles);
    @(negedge clk);
    clock_stopped = 1'b1;
    #(cycles * period_ns);
    clock_stopped = 1'b0;
  endtask

  // Tile 0 of a full-load job on the periodic 4x4x2x2 lattice at Ls = 16,
  // where round-robin dispatch gives this tile links 0, 12, 24 and so on.
  // The top's root gate stops this tile's clock while the top clears and
  // fills (256 + 1,536 cycles) and drains (3,072 cycles), so the clock is
  // held low for as long here and the power figure stays an average over
  // the whole job. The sustained rate counts the cycles from the first link
  // beat to the last scatter beat at the ports, against 9 per contribution.
  task automatic test_workload();
    int cycles;
    int peak;
    realtime start_ns;
    fill_spinors(0, 1024, 1);
    set_delays(4, 7, 0, 3);
    link_noise_percent = 4;
    gather_noise = 1'b0;
    link_spacing = 24;
    retire_to_link_min = 3;
    retire_to_link_max = 6;
    repeat (12) @(negedge clk);
    stop_clock(1792);

    start_phase();
    start_ns = $realtime;
    for (int number = 0; number < 256; number += 12) begin
      int site;
      int mu;
      int ahead;
      link_t link;
      site = number / 4;
      mu = number % 4;
      ahead = lattice_neighbour(site, mu);
      link = make_link(mu, 3, 3);
      link.fwd_src = 11'(16 * ahead);
      link.fwd_dst = 10'(16 * site);
      link.bwd_src = 11'(16 * site);
      link.bwd_dst = 10'(16 * ahead);
      queue_link(link);
    end
    finish_phase("workload");

    cycles = last_beat_cycle - first_beat_cycle;
    peak = 9 * phase_contributions;
    if (phase_contributions != 22 * 32)
      fail($sformatf("workload: %0d contributions, expected 704", phase_contributions));
    if (10 * peak < 9 * cycles)
      fail($sformatf("workload: %0d cycles for %0d contributions, under 90%% of peak", cycles, phase_contributions));
    $display("FIGURE sustained_pct %0.2f", 100.0 * peak / cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE compute_start_ns %0.1f", start_ns);
    $display("FIGURE compute_end_ns %0.1f", $realtime);
    stop_clock(3072);
    repeat (4) @(negedge clk);
  endtask

  // Every direction with every pair of enables, disabled links among them
  task automatic test_uses();
    fill_spinors(0, 2048, 0);
    set_config(11, 16);
    set_delays(2, 8, 0, 6);
    set_links(0, 3, 20);
    for (int mu = 0; mu < 4; mu++)
      for (int uses = 0; uses < 4; uses++)
        queue_link(make_link(mu, (uses + mu) % 4, 0));
    link_queue[5].fwd_src = 11'd2040;
    link_queue[5].fwd_dst = 10'd1020;
    link_queue[6].bwd_src = 11'd2047;
    link_queue[6].bwd_dst = 10'd1023;
    run_phase("uses");

    set_config(5, 9);
    queue_link(make_link(0, 0, 0));
    queue_link(make_link(1, 0, 0));
    queue_link(make_link(2, 3, 0));
    queue_link(make_link(3, 1, 0));
    queue_link(make_link(0, 0, 0));
    queue_link(make_link(1, 2, 0));
    queue_link(make_link(2, 0, 0));
    queue_link(make_link(3, 3, 0));
    queue_link(make_link(0, 3, 0));
    queue_link(make_link(1, 0, 0));
    queue_link(make_link(2, 0, 0));
    run_phase("uses, disabled links between");

    // Disabled links back to back with no gaps
    set_links(0, 0, 0);
    set_delays(4, 4, 0, 0);
    for (int count = 0; count < 6; count++)
      queue_link(make_link(count % 4, 0, 0));
    queue_link(make_link(2, 1, 0));
    for (int count = 0; count < 3; count++)
      queue_link(make_link(count, 0, 0));
    run_phase("uses, disabled links in a row");
  endtask

  // Link beats apart, with other tiles' data in between, and gather lanes
  // at the earliest and at late times
  task automatic test_beats();
    fill_spinors(0, 2048, 0);
    set_config(3, 12);
    set_delays(2, 2, 0, 2);
    set_links(1, 8, 30);
    for (int count = 0; count < 8; count++)
      queue_link(make_link(count % 4, 1 + count % 3, 0));
    run_phase("beats apart");

    set_delays(2, 14, 0, 3);
    set_links(0, 2, 10);
    for (int count = 0; count < 6; count++)
      queue_link(make_link(count % 4, 3, 0));
    run_phase("late gather beats");

    set_delays(2, 3, 0, 0);
    set_links(0, 0, 0);
    for (int count = 0; count < 8; count++)
      queue_link(make_link(count % 4, 1 + count % 3, 0));
    run_phase("links back to back");
  endtask

  // Grants at fixed delays, from back to back up to a full result buffer
  task automatic test_grants();
    int extras [8];
    int cycles;
    fill_spinors(0, 2048, 0);
    set_config(7, 8);
    set_links(0, 0, 0);
    extras = '{0, 1, 2, 3, 5, 8, 13, 30};
    foreach (extras[i]) begin
      set_delays(4, 4, extras[i], extras[i]);
      for (int count = 0; count < 3; count++)
        queue_link(make_link((i + count) % 4, 1 + (i + count) % 3, 0));
      run_phase($sformatf("grants %0d cycles late", extras[i]));
    end

    set_delays(2, 6, 0, 20);
    for (int count = 0; count < 4; count++)
      queue_link(make_link(count, 3, 0));
    run_phase("random grant delays");

    // At the top's uncontended latencies the tile must not wait
    set_config(0, 16);
    set_delays(4, 4, 0, 0);
    start_phase();
    for (int count = 0; count < 6; count++)
      queue_link(make_link(count % 4, 3, 0));
    finish_phase("no waiting");
    cycles = last_beat_cycle - first_beat_cycle;
    if (cycles > 9 * phase_contributions + 60)
      fail($sformatf("no waiting: %0d cycles for %0d contributions", cycles, phase_contributions));
  endtask

  // Resets in the middle of traffic, each followed by a link in the first
  // cycle after the release
  task automatic reset_and_resume(input string name, input int cycles, input int uses);
    apply_reset(cycles);
    queue_link(make_link($urandom_range(3), uses, 0));
    queue_link(make_link($urandom_range(3), 3, 0));
    run_phase(name);
  endtask

  task automatic test_reset();
    fill_spinors(0, 2048, 0);
    set_config(2, 10);
    set_delays(2, 6, 0, 4);
    set_links(0, 2, 0);

    for (int count = 0; count < 3; count++)
      queue_link(make_link(count, 3, 0));
    start_phase();
    repeat (120) @(negedge clk);
    reset_and_resume("reset of one cycle in compute", 1, 3);

    queue_link(make_link(1, 3, 0));
    queue_link(make_link(2, 3, 0));
    start_phase();
    while (windows.size() == 0 || cycle != windows[windows.size() - 1].first - 3)
      @(negedge clk);
    reset_and_resume("reset during scatter beats", 2, 1);

    queue_link(make_link(3, 2, 0));
    start_phase();
    while (gather_lane != 1)
      @(negedge clk);
    reset_and_resume("reset during gather beats", 3, 2);

    set_links(6, 6, 0);
    queue_link(make_link(0, 3, 0));
    queue_link(make_link(1, 3, 0));
    start_phase();
    while (!(beat0_sent && held_links.size() == 1))
      @(negedge clk);
    set_links(0, 0, 0);
    reset_and_resume("reset between link beats", 1, 0);

    queue_link(make_link(2, 1, 0));
    queue_link(make_link(0, 0, 0));
    start_phase();
    while (!(scatter_open && scatter_item.last))
      @(negedge clk);
    reset_and_resume("reset before the last grant", 2, 3);

    // A long reset that also changes the configuration
    queue_link(make_link(3, 3, 0));
    queue_link(make_link(0, 3, 0));
    start_phase();
    repeat (300) @(negedge clk);
    reset_hold = 20;
    cfg_index = 4'd9;
    cfg_slices = 5'd13;
    @(negedge clk);
    queue_link(make_link(2, 2, 0));
    queue_link(make_link(1, 3, 0));
    run_phase("long reset");

    for (int count = 0; count < 6; count++) begin
      queue_link(make_link(count % 4, 3, 0));
      queue_link(make_link((count + 1) % 4, 1 + count % 3, 0));
      start_phase();
      repeat (pick(10, 500)) @(negedge clk);
      reset_and_resume($sformatf("reset %0d at random", count), pick(1, 4), count % 4);
    end

    apply_reset(3);
    repeat (5) @(negedge clk);
    reset_and_resume("reset while idle", 1, 3);
  endtask

  // cfg_index 0 to 11 against Ls 8 to 16
  task automatic test_config();
    int settings [16][2];
    fill_spinors(0, 2048, 0);
    set_delays(2, 7, 0, 4);
    set_links(0, 1, 10);
    settings = '{'{0, 16}, '{1, 8}, '{2, 9}, '{3, 10}, '{4, 11}, '{5, 12}, '{6, 13}, '{7, 14},
                 '{8, 15}, '{9, 16}, '{10, 8}, '{11, 9}, '{11, 11}, '{9, 10}, '{10, 10}, '{8, 8}};
    foreach (settings[i]) begin
      set_config(settings[i][0], settings[i][1]);
      queue_link(make_link(i % 4, 3, 0));
      queue_link(make_link((i + 1) % 4, 1 + i % 2, 0));
      if (i % 4 == 0) begin
        link_queue[0].fwd_src = 11'(2048 - settings[i][1] / 2);
        link_queue[0].bwd_dst = 10'(1024 - settings[i][1] / 2);
      end
      run_phase($sformatf("cfg_index %0d, Ls %0d", settings[i][0], settings[i][1]));
    end
  endtask

  // Saturation, -2.0 link reals in backward uses, reals that saturate to
  // opposite bounds, and rounding ties. Words at 1792 and above are full
  // scale: some are uniform, so that at 2 mod 4 a forward use in t gives
  // upper reals just under +192 whose negated images saturate to -524288.
  task automatic test_formats();
    fill_spinors(0, 1536, 0);
    fill_spinors(1536, 256, 2);
    for (int address = 1792; address < 2048; address++)
      for (int index = 0; index < 24; index++) begin
        logic [15:0] value;
        case (address % 4)
          0: value = 16'h8000;
          1: value = 16'h7FFF;
          2: value = ((index < 12) == index[0]) ? 16'h7FFF : 16'h8000;
          default: value = ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF;
        endcase
        spinors[address][16 * index +: 16] = value;
      end
    clear_corners();
    set_config(4, 8);
    set_delays(2, 6, 0, 4);
    set_links(0, 1, 0);
    for (int mu = 0; mu < 4; mu++)
      for (int kind = 1; kind < 3; kind++) begin
        link_t link;
        link = make_link(mu, 3, kind);
        link.fwd_src = 11'(1792 + 64 * mu + 16 * kind + 2);
        link.bwd_src = 11'(1800 + 64 * mu + 16 * kind);
        queue_link(link);
      end
    run_phase("full scale");

    for (int mu = 0; mu < 4; mu++) begin
      link_t link;
      link = make_link(mu, 3, 4);
      link.fwd_src = 11'(1536 + 32 * mu);
      link.bwd_src = 11'(1552 + 32 * mu);
      queue_link(link);
    end
    run_phase("rounding ties");
    note($sformatf("reals saturated high %0d, low %0d; ties rounded down %0d, up %0d",
                   saturated_high, saturated_low, ties_down, ties_up));
    if (saturated_high < 50 || saturated_low < 50 || ties_down < 50 || ties_up < 50)
      fail("formats: too few saturated reals or rounding ties");
  endtask

  // Random jobs, settings and resets
  task automatic test_random();
    fill_spinors(0, 2048, 0);
    fill_spinors(512, 256, 1);
    for (int phase = 0; phase < 8; phase++) begin
      int links;
      set_config(pick(0, 11), pick(8, 16));
      set_delays(2, pick(2, 12), 0, pick(0, 15));
      set_links(0, pick(0, 5), pick(0, 40));
      links = pick(2, 6);
      for (int count = 0; count < links; count++) begin
        link_t link;
        link = make_link(pick(0, 3), pick(0, 3), pick(0, 4));
        if ($urandom_range(3) == 0)
          link.fwd_src = 11'(2047 - $urandom_range(15));
        if ($urandom_range(3) == 0)
          link.bwd_dst = 10'(1023 - $urandom_range(15));
        queue_link(link);
      end
      start_phase();
      if ($urandom_range(2) == 0) begin
        repeat (pick(5, 400)) @(negedge clk);
        apply_reset(pick(1, 6));
        for (int count = 0; count < 2; count++)
          queue_link(make_link(pick(0, 3), pick(0, 3), pick(0, 4)));
      end
      finish_phase($sformatf("random %0d", phase));
    end
  endtask

  // Run selection and watchdog

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "uses":     test_uses();
      "beats":    test_beats();
      "grants":   test_grants();
      "reset":    test_reset();
      "config":   test_config();
      "formats":  test_formats();
      "random":   test_random();
      default:    fail({"unknown test ", test_name});
    endcase
    if (!drained())
      fail("links or contributions still expected at the end of the run");
    finish_run();
  end

  initial begin
    #(100000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
