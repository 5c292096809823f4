// Unit testbench of the tile against a reference built from 4x4 gamma matrices
module dwh_tile_unit_tb;

  parameter int CMAC_UNITS = 2;

  localparam int STEPS = 18 / CMAC_UNITS;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Tile ports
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

  dwh_tile #(
    .CMAC_UNITS (CMAC_UNITS)
  ) dut (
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

  // Test data
  typedef struct {
    logic [287:0] u;
    logic [1:0]   mu;
    logic         fwd_en;
    logic [10:0]  fwd_src;
    logic [9:0]   fwd_dst;
    logic         bwd_en;
    logic [10:0]  bwd_src;
    logic [9:0]   bwd_dst;
  } link_t;

  typedef struct {
    logic [9:0]   addr;
    logic [479:0] data;
    int           link;
  } contribution_t;

  typedef struct {
    int         start;
    logic [9:0] addr;
  } window_t;

  logic [383:0]  spinors [2048];
  link_t         links [$];
  contribution_t expected [$];
  int            link_last_index [$];
  int            link_last_grant [$];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int contributions_made = 0;
  int grants_issued = 0;
  int links_total = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Reference: out = (1 -/+ gamma_mu) U' psi, exact in 64 bits, then rounded
  // to nearest even and saturated
  int gamma_re [4][4][4];
  int gamma_im [4][4][4];

  function automatic void set_gammas();
    for (int mu = 0; mu < 4; mu++)
      for (int row = 0; row < 4; row++)
        for (int col = 0; col < 4; col++) begin
          gamma_re[mu][row][col] = 0;
          gamma_im[mu][row][col] = 0;
        end
    // gamma_x
    gamma_im[0][0][3] = 1;
    gamma_im[0][1][2] = 1;
    gamma_im[0][2][1] = -1;
    gamma_im[0][3][0] = -1;
    // gamma_y
    gamma_re[1][0][3] = -1;
    gamma_re[1][1][2] = 1;
    gamma_re[1][2][1] = 1;
    gamma_re[1][3][0] = -1;
    // gamma_z
    gamma_im[2][0][2] = 1;
    gamma_im[2][1][3] = -1;
    gamma_im[2][2][0] = -1;
    gamma_im[2][3][1] = 1;
    // gamma_t
    gamma_re[3][0][2] = 1;
    gamma_re[3][1][3] = 1;
    gamma_re[3][2][0] = 1;
    gamma_re[3][3][1] = 1;
  endfunction

  function automatic longint round_even(input longint value);
    longint below;
    longint rest;
    below = value >>> 14;
    rest = value - (below <<< 14);
    if ((rest > 8192) || ((rest == 8192) && below[0]))
      return below + 1;
    return below;
  endfunction

  int saturated_high = 0;
  int saturated_low = 0;

  function automatic logic [19:0] saturate(input longint value);
    if (value > 524287) begin
      saturated_high++;
      return 20'h7FFFF;
    end
    if (value < -524288) begin
      saturated_low++;
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  function automatic longint part(input logic [15:0] bits);
    return longint'($signed(bits));
  endfunction

  function automatic logic [479:0] reference(input link_t link, input bit backward, input logic [383:0] word);
    longint psi_re [4][3];
    longint psi_im [4][3];
    longint u_re [3][3];
    longint u_im [3][3];
    longint p_re [4][4];
    longint p_im [4][4];
    longint sign;
    logic [479:0] result;
    for (int spin = 0; spin < 4; spin++)
      for (int colour = 0; colour < 3; colour++) begin
        psi_re[spin][colour] = part(word[32 * (3 * spin + colour) +: 16]);
        psi_im[spin][colour] = part(word[32 * (3 * spin + colour) + 16 +: 16]);
      end
    for (int row = 0; row < 3; row++)
      for (int col = 0; col < 3; col++) begin
        if (backward) begin
          u_re[row][col] = part(link.u[32 * (3 * col + row) +: 16]);
          u_im[row][col] = -part(link.u[32 * (3 * col + row) + 16 +: 16]);
        end else begin
          u_re[row][col] = part(link.u[32 * (3 * row + col) +: 16]);
          u_im[row][col] = part(link.u[32 * (3 * row + col) + 16 +: 16]);
        end
      end
    sign = backward ? 1 : -1;
    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 4; col++) begin
        p_re[row][col] = (row == col ? 1 : 0) + sign * gamma_re[link.mu][row][col];
        p_im[row][col] = sign * gamma_im[link.mu][row][col];
      end
    for (int spin = 0; spin < 4; spin++)
      for (int colour = 0; colour < 3; colour++) begin
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int b = 0; b < 4; b++)
          for (int d = 0; d < 3; d++) begin
            longint t_re;
            longint t_im;
            t_re = u_re[colour][d] * psi_re[b][d] - u_im[colour][d] * psi_im[b][d];
            t_im = u_re[colour][d] * psi_im[b][d] + u_im[colour][d] * psi_re[b][d];
            sum_re += p_re[spin][b] * t_re - p_im[spin][b] * t_im;
            sum_im += p_re[spin][b] * t_im + p_im[spin][b] * t_re;
          end
        result[120 * spin + 40 * colour +: 20] = saturate(round_even(sum_re));
        result[120 * spin + 40 * colour + 20 +: 20] = saturate(round_even(sum_im));
      end
    return result;
  endfunction

  // Expected contributions of one link, in the tile's slice order
  function automatic void add_expected(input link_t link, input int index);
    int slices;
    int start;
    int last;
    contribution_t item;
    slices = int'(cfg_slices);
    start = int'(cfg_index) % slices;
    last = -1;
    for (int use_bwd = 0; use_bwd < 2; use_bwd++) begin
      if ((use_bwd != 0) ? link.bwd_en : link.fwd_en) begin
        for (int n = 0; n < slices; n++) begin
          int s;
          int src;
          s = (start + n) % slices;
          src = (use_bwd != 0) ? (int'(link.bwd_src) + s) % 2048 : (int'(link.fwd_src) + s) % 2048;
          item.addr = (use_bwd != 0) ? 10'((int'(link.bwd_dst) + s) % 1024) : 10'((int'(link.fwd_dst) + s) % 1024);
          item.data = reference(link, use_bwd != 0, spinors[src]);
          item.link = index;
          expected.push_back(item);
          contributions_made++;
          last = contributions_made - 1;
        end
      end
    end
    link_last_index.push_back(last);
    link_last_grant.push_back(-1);
  endfunction

  // Phase settings
  bit phase_running = 1'b0;
  int gather_extra_max = 0;
  int grant_extra_max = 0;
  int link_gap_percent = 0;
  int corrupt_at = -1;

  // Bench state, advanced once a cycle
  int link_next = 0;
  int link_beat = 0;
  int held = 0;
  int retired = 0;
  bit gather_open = 1'b0;
  int gather_due = 0;
  int gather_lane = -1;
  int gather_first_capture = -100;
  int gathers_served = 0;
  logic [10:0] gather_address;
  bit scatter_open = 1'b0;
  int scatter_due = 0;
  int grant_capture = -100;
  logic [9:0] scatter_address;
  logic [479:0] beat_data;
  window_t windows [$];
  int last_progress = 0;

  function automatic logic [191:0] beat1_of(input link_t link);
    logic [191:0] beat;
    beat = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    beat[95:0] = link.u[287:192];
    beat[97:96] = link.mu;
    beat[98] = link.fwd_en;
    beat[109:99] = link.fwd_src;
    beat[119:110] = link.fwd_dst;
    beat[120] = link.bwd_en;
    beat[131:121] = link.bwd_src;
    beat[141:132] = link.bwd_dst;
    return beat;
  endfunction

  function automatic logic [127:0] noise();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Retirement, in link order and never before the last grant
    if (status_retired) begin
      if (retired >= links_total) begin
        fail("retire pulse with no link held");
      end else begin
        if (link_last_index[retired] >= 0) begin
          if (link_last_grant[retired] < 0)
            fail($sformatf("link %0d retired before its last grant", retired));
          else if (cycle - link_last_grant[retired] > 3)
            fail($sformatf("link %0d retired %0d cycles after its last grant", retired, cycle - link_last_grant[retired]));
        end
      end
      retired++;
      held--;
      last_progress = cycle;
    end

    // Link stream: a link goes out only while the tile holds fewer than two
    link_valid <= 1'b0;
    link_last <= 1'b0;
    link_data <= {noise(), noise()};
    if (phase_running && (link_next < links.size()) && ($urandom_range(99) >= link_gap_percent)) begin
      if (link_beat == 0 && held < 2) begin
        link_valid <= 1'b1;
        link_last <= 1'b0;
        link_data <= links[link_next].u[191:0];
        link_beat = 1;
      end else if (link_beat == 1) begin
        link_valid <= 1'b1;
        link_last <= 1'b1;
        link_data <= beat1_of(links[link_next]);
        link_beat = 0;
        held++;
        add_expected(links[link_next], links_total);
        links_total++;
        link_next++;
      end
    end

    // Gather requests: one waiting for its first beat at most
    if (gather_req) begin
      if (gather_open || (cycle < gather_first_capture + 2))
        fail("gather request before the first beat of the previous one");
      gather_open = 1'b1;
      gather_address = gather_addr;
      gather_due = cycle + 2 + $urandom_range(gather_extra_max);
    end
    gather_valid <= 1'b0;
    gather_data <= noise();
    if (gather_open && (cycle == gather_due))
      gather_lane = 0;
    if (gather_lane >= 0) begin
      logic [127:0] lane;
      lane = spinors[gather_address][128 * gather_lane +: 128];
      if ((gathers_served == corrupt_at) && (gather_lane == 1))
        lane[0] = !lane[0];
      gather_valid <= 1'b1;
      gather_data <= lane;
      if (gather_lane == 0) begin
        gather_open = 1'b0;
        gather_first_capture = cycle + 1;
      end
      if (gather_lane == 2) begin
        gather_lane = -1;
        gathers_served++;
      end else begin
        gather_lane++;
      end
    end

    // Scatter requests: a new one only after the previous grant is captured
    if (scatter_req) begin
      if (scatter_open || (cycle < grant_capture + 2))
        fail("scatter request before the previous grant was captured");
      scatter_open = 1'b1;
      scatter_address = scatter_addr;
      scatter_due = cycle + 1 + $urandom_range(grant_extra_max);
    end
    scatter_grant <= 1'b0;
    if (scatter_open && (cycle == scatter_due)) begin
      scatter_grant <= 1'b1;
      scatter_open = 1'b0;
      grant_capture = cycle + 1;
      if (grants_issued - checked < expected.size()) begin
        int link;
        link = expected[grants_issued - checked].link;
        if (link_last_index[link] == grants_issued)
          link_last_grant[link] = grant_capture;
      end
      grants_issued++;
      if ((windows.size() != 0) && (windows[windows.size() - 1].start + 3 >= cycle + 3))
        fail("grant while the previous beats are still being sent");
      windows.push_back('{start: cycle + 3, addr: scatter_address});
    end

    // Beat k is launched at E+1+k after the grant is captured at E
    if ((windows.size() != 0) && (cycle >= windows[0].start)) begin
      beat_data[120 * (cycle - windows[0].start) +: 120] = scatter_data;
      if (cycle == windows[0].start + 3) begin
        logic [9:0] beat_address;
        beat_address = windows.pop_front().addr;
        if (expected.size() == 0) begin
          fail("contribution with none expected");
        end else begin
          contribution_t item;
          item = expected.pop_front();
          if (item.addr != beat_address)
            fail($sformatf("contribution %0d to %0d, expected %0d", checked, beat_address, item.addr));
          for (int spin = 0; spin < 4; spin++)
            for (int colour = 0; colour < 3; colour++)
              for (int half = 0; half < 2; half++) begin
                int offset;
                offset = 120 * spin + 40 * colour + 20 * half;
                if (beat_data[offset +: 20] != item.data[offset +: 20])
                  fail($sformatf("contribution %0d (link %0d) spin %0d colour %0d %s: %0d, expected %0d",
                                 checked, item.link, spin, colour, half ? "im" : "re",
                                 $signed(beat_data[offset +: 20]), $signed(item.data[offset +: 20])));
              end
          checked++;
          last_progress = cycle;
        end
      end
    end
  end

  // Link makers
  function automatic logic [15:0] link_real(input int kind);
    case (kind)
      0: return 16'($urandom());
      1: return 16'h8000;
      2: return ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF;
      default: return 16'($urandom_range(16383)) - 16'd8192;
    endcase
  endfunction

  function automatic link_t make_link(input int mu, input int uses, input int kind);
    link_t link;
    for (int element = 0; element < 9; element++) begin
      link.u[32 * element +: 16] = link_real(kind);
      link.u[32 * element + 16 +: 16] = link_real(kind);
    end
    link.mu = 2'(mu);
    link.fwd_en = uses[0];
    link.bwd_en = uses[1];
    link.fwd_src = 11'($urandom());
    link.fwd_dst = 10'($urandom());
    link.bwd_src = 11'($urandom());
    link.bwd_dst = 10'($urandom());
    return link;
  endfunction

  task automatic run_phase(input string name, input int index, input int slices);
    int first_cycle;
    int contributions_before;
    cfg_index = 4'(index);
    cfg_slices = 5'(slices);
    repeat (4) @(posedge clk);
    link_next = 0;
    link_beat = 0;
    contributions_before = contributions_made;
    first_cycle = cycle;
    last_progress = cycle;
    phase_running = 1'b1;
    while ((link_next < links.size()) || (expected.size() != 0) || (retired != links_total)) begin
      @(posedge clk);
      if (cycle - last_progress > 3000) begin
        fail($sformatf("phase %s stalled: %0d links sent, %0d contributions left, %0d retired",
                       name, link_next, expected.size(), retired));
        break;
      end
    end
    phase_running = 1'b0;
    repeat (4) @(posedge clk);
    if (status_busy)
      fail($sformatf("phase %s: tile still busy when idle", name));
    $display("phase %s: %0d links, %0d contributions in %0d cycles (%0.2f a contribution)",
             name, links.size(), contributions_made - contributions_before, cycle - first_cycle,
             real'(cycle - first_cycle) / real'(contributions_made - contributions_before));
    if ((gather_extra_max == 0) && (grant_extra_max == 0) && (link_gap_percent == 0)
        && (cycle - first_cycle > (contributions_made - contributions_before) * STEPS + 60))
      fail($sformatf("phase %s: compute waited, %0d cycles for %0d contributions",
                     name, cycle - first_cycle, contributions_made - contributions_before));
    links.delete();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // +corrupt=N flips one bit of the Nth spinor served, to see the bench fail
    if (!$value$plusargs("corrupt=%d", corrupt_at))
      corrupt_at = -1;
    set_gammas();

    // Spinors: random below 1792, full-scale values above. Some are uniform
    // so that the projections add up, and at 2 mod 4 a forward use in t
    // gives upper reals just under +192 whose negated lower reals must
    // saturate to -524288, not -524287.
    for (int address = 0; address < 2048; address++) begin
      for (int index = 0; index < 24; index++) begin
        logic [15:0] value;
        if (address < 1792) begin
          value = 16'($urandom());
        end else begin
          case (address % 4)
            0: value = 16'h8000;
            1: value = 16'h7FFF;
            2: value = ((index < 12) == index[0]) ? 16'h7FFF : 16'h8000;
            default: value = ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF;
          endcase
        end
        spinors[address][16 * index +: 16] = value;
      end
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Every direction and every pair of uses, including none
    for (int mu = 0; mu < 4; mu++)
      for (int uses = 0; uses < 4; uses++)
        links.push_back(make_link(mu, uses, (uses == 3) ? 1 : 0));
    links[5].fwd_src = 11'd2040;
    links[5].fwd_dst = 10'd1020;
    links[6].bwd_src = 11'd2047;
    links[6].bwd_dst = 10'd1023;
    gather_extra_max = 6;
    grant_extra_max = 10;
    link_gap_percent = 30;
    run_phase("uses", 11, 16);

    // Full-scale links on full-scale spinors, and empty links in a row
    for (int mu = 0; mu < 4; mu++) begin
      for (int kind = 1; kind < 3; kind++) begin
        link_t link;
        link = make_link(mu, 3, kind);
        link.fwd_src = 11'(1792 + 64 * mu + 16 * kind);
        link.bwd_src = 11'(1800 + 64 * mu + 16 * kind);
        links.push_back(link);
      end
      links.push_back(make_link(mu, 0, 0));
      links.push_back(make_link(mu, 0, 0));
    end
    run_phase("full scale", 11, 8);

    // Long random delays at both ports
    for (int count = 0; count < 20; count++)
      links.push_back(make_link($urandom_range(3), $urandom_range(3), $urandom_range(3)));
    gather_extra_max = 16;
    grant_extra_max = 24;
    link_gap_percent = 50;
    run_phase("delays", 5, 13);

    // Throughput with no added delay
    for (int count = 0; count < 8; count++)
      links.push_back(make_link(count % 4, 3, 3));
    gather_extra_max = 0;
    grant_extra_max = 0;
    link_gap_percent = 0;
    run_phase("throughput", 0, 16);

    // Reset in mid-traffic, then a clean phase
    for (int count = 0; count < 4; count++)
      links.push_back(make_link(count, 3, 0));
    cfg_index = 4'd3;
    cfg_slices = 5'd10;
    link_next = 0;
    link_beat = 0;
    phase_running = 1'b1;
    repeat (150) @(posedge clk);
    phase_running = 1'b0;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    links.delete();
    link_last_index.delete();
    link_last_grant.delete();
    links_total = 0;
    contributions_made = checked;
    grants_issued = checked;
    retired = 0;
    held = 0;
    gather_open = 1'b0;
    gather_lane = -1;
    scatter_open = 1'b0;
    windows.delete();
    repeat (3) @(posedge clk);
    if (status_busy || gather_req || scatter_req || status_retired)
      fail("control outputs not idle in reset");
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int count = 0; count < 6; count++)
      links.push_back(make_link($urandom_range(3), $urandom_range(3), $urandom_range(3)));
    gather_extra_max = 4;
    grant_extra_max = 6;
    link_gap_percent = 20;
    run_phase("after reset", 9, 12);

    if ((saturated_high < 50) || (saturated_low < 50))
      fail($sformatf("too few saturated reals: %0d high, %0d low", saturated_high, saturated_low));
    $display("dwh_tile_unit_tb CMAC_UNITS=%0d: %0d contributions checked (%0d reals saturated high, %0d low), %0d errors",
             CMAC_UNITS, checked, saturated_high, saturated_low, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
