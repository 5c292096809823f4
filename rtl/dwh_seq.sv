// Core sequencer. It runs the clear, fill, compute and drain phases, takes a
// command from the crossing only when no conflicting phase runs (and holds it
// unacknowledged until then), and dispatches links round robin to the
// enabled tiles. We count each tile's outstanding links ourselves, raised at
// dispatch and lowered by the tile's retire pulse, so neither dispatch nor
// the end of compute depends on tile status that lags our own actions. After
// every reset an automatic clear of at least 256 cycles runs first.
module dwh_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_code,
  input  logic [10:0]  cmd_fill_base,
  input  logic [11:0]  cmd_fill_count,
  input  logic [15:0]  cmd_link_count,
  input  logic [11:0]  cmd_tile_mask,
  input  logic [4:0]   cmd_slices,
  input  logic [9:0]   cmd_drain_base,
  input  logic [10:0]  cmd_drain_count,
  output logic         cmd_accept,

  output logic         startup,
  output logic [3:0]   phase,

  output logic         clear_start,
  input  logic [3:0]   bank_clearing,
  input  logic [3:0]   bank_idle,
  input  logic [3:0]   bank_write_done,

  output logic         fill_start,
  output logic [10:0]  fill_base,
  output logic [11:0]  fill_count,
  input  logic         fill_busy,

  output logic         drain_start,
  output logic [9:0]   drain_base,
  output logic [10:0]  drain_count,
  input  logic         drain_busy,

  output logic         link_start,
  output logic         compute_active,
  output logic [15:0]  link_count,
  output logic [4:0]   slices,
  input  logic         link_accepted,
  input  logic         link_head_valid,
  output logic         link_dispatch,
  output logic         link_last,
  output logic [11:0]  link_tile,
  input  logic [11:0]  tile_retired,
  output logic [11:0]  tile_loaded,

  output logic [31:0]  cycles,
  output logic [31:0]  contrib
);

  localparam logic [1:0] CMD_CLEAR   = 2'd0;
  localparam logic [1:0] CMD_FILL    = 2'd1;
  localparam logic [1:0] CMD_COMPUTE = 2'd2;
  localparam logic [1:0] CMD_DRAIN   = 2'd3;

  logic              clear_run;
  logic              fill_run;
  logic              compute_run;
  logic              drain_run;
  logic              auto_clear;
  logic [8:0]        clear_timer;
  logic [1:0]        fill_settle;
  logic [1:0]        drain_settle;
  logic              conflict;
  logic              accept_clear;
  logic              accept_fill;
  logic              accept_compute;
  logic              accept_drain;
  logic              clear_done;
  logic              fill_done;
  logic              drain_done;
  logic              compute_done;
  logic              compute_start;

  logic              job_clk;
  logic              job_enable;
  logic [11:0]       tile_mask;

  logic              dispatch_clk;
  logic              dispatch_enable;
  logic              dispatch_hold;
  logic              second_beat;
  logic [11:0]       current_tile;
  logic [11:0]       target;
  logic              target_ok;
  logic [11:0]       tile_free;
  logic [11:0]       rotate_mask;
  logic [11:0]       masked_free;
  logic [11:0]       candidates;
  logic [11:0]       pick;
  logic [11:0]       raise;
  logic [11:0][1:0]  outstanding;
  logic [11:0][1:0]  outstanding_next;
  logic [15:0]       links_sent;
  logic              all_sent;
  logic              tiles_empty;
  logic              done_now;
  logic [1:0]        done_hold;

  logic              counter_clk;
  logic              counter_enable;
  logic [1:0]        counter_clear;
  logic              timing;
  logic [31:0]       timer;
  logic              timer_carry;
  logic [31:0]       timer_now;
  logic [16:0]       contrib_low_next;
  logic              contrib_carry;
  logic [31:0]       contrib_count;
  logic [31:0]       cycles_count;
  logic [31:0]       contrib_now;
  logic              ended_clk;
  logic              ended_enable;
  logic [3:0]        write_done_q;
  logic [2:0]        write_done_count;

  // Command acceptance
  always_comb begin
    case (cmd_code)
      CMD_CLEAR:   conflict = clear_run | fill_run | compute_run | drain_run;
      CMD_FILL:    conflict = clear_run | fill_run | compute_run;
      CMD_COMPUTE: conflict = clear_run | fill_run | compute_run | drain_run;
      default:     conflict = clear_run | compute_run | drain_run;
    endcase
  end

  assign cmd_accept = cmd_valid & ~startup & ~auto_clear & ~conflict;
  assign accept_clear = cmd_accept & (cmd_code == CMD_CLEAR);
  assign accept_fill = cmd_accept & (cmd_code == CMD_FILL);
  assign accept_compute = cmd_accept & (cmd_code == CMD_COMPUTE);
  assign accept_drain = cmd_accept & (cmd_code == CMD_DRAIN);

  // Job registers
  assign job_enable = cmd_valid | ~rst_n;

  dwh_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      fill_base <= '0;
      fill_count <= '0;
      drain_base <= '0;
      drain_count <= '0;
      link_count <= '0;
      tile_mask <= '0;
      slices <= 5'd16;
    end else begin
      if (accept_fill) begin
        fill_base <= cmd_fill_base;
        fill_count <= cmd_fill_count;
      end
      if (accept_drain) begin
        drain_base <= cmd_drain_base;
        drain_count <= cmd_drain_count;
      end
      // An empty mask takes no links, so that compute ends at once
      if (accept_compute) begin
        link_count <= (cmd_tile_mask == 12'd0) ? 16'd0 : cmd_link_count;
        tile_mask <= cmd_tile_mask;
        slices <= cmd_slices;
      end
    end
  end

  // Phases
  // Fill and drain report busy a cycle or two after their start pulse, so
  // their phases are held for a short settle count before busy is trusted.
  assign clear_done = clear_run & ~clear_start & (clear_timer == 9'd256) & ~(|bank_clearing);
  assign fill_done = fill_run & (fill_settle == 2'd0) & ~fill_busy;
  assign drain_done = drain_run & (drain_settle == 2'd0) & ~drain_busy;
  assign compute_done = compute_run & (done_hold == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 1'b1;
      auto_clear <= 1'b1;
      clear_run <= 1'b0;
      fill_run <= 1'b0;
      compute_run <= 1'b0;
      drain_run <= 1'b0;
      clear_start <= 1'b0;
      fill_start <= 1'b0;
      drain_start <= 1'b0;
      compute_start <= 1'b0;
      link_start <= 1'b0;
      clear_timer <= '0;
      fill_settle <= '0;
      drain_settle <= '0;
    end else begin
      auto_clear <= 1'b0;
      clear_start <= auto_clear | accept_clear;
      fill_start <= accept_fill;
      drain_start <= accept_drain;
      compute_start <= accept_compute;
      link_start <= accept_compute;

      if (auto_clear | accept_clear) begin
        clear_run <= 1'b1;
        clear_timer <= '0;
      end else if (clear_done) begin
        clear_run <= 1'b0;
        startup <= 1'b0;
      end else if (clear_run & (clear_timer != 9'd256)) begin
        clear_timer <= clear_timer + 9'd1;
      end

      if (accept_fill) begin
        fill_run <= 1'b1;
        fill_settle <= 2'd2;
      end else if (fill_done) begin
        fill_run <= 1'b0;
      end else if (fill_settle != 2'd0) begin
        fill_settle <= fill_settle - 2'd1;
      end

      if (accept_drain) begin
        drain_run <= 1'b1;
        drain_settle <= 2'd2;
      end else if (drain_done) begin
        drain_run <= 1'b0;
      end else if (drain_settle != 2'd0) begin
        drain_settle <= drain_settle - 2'd1;
      end

      if (accept_compute) begin
        compute_run <= 1'b1;
      end else if (compute_done) begin
        compute_run <= 1'b0;
      end
    end
  end

  assign phase = {clear_run, drain_run, compute_run, fill_run};
  assign compute_active = compute_run;

  // Link dispatch
  // Beat 0 goes to the target picked in the previous cycle and beat 1
  // follows it to the same tile. The pick uses the free flags of two cycles
  // back, which is safe because two beat-0 dispatches are always at least
  // two cycles apart and a retire can only free a tile.
  assign link_dispatch = compute_run & link_head_valid & (second_beat | target_ok);
  assign link_last = second_beat;
  assign link_tile = second_beat ? current_tile : target;
  assign raise = target & {12{link_dispatch & ~second_beat}};

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      outstanding_next[t] = outstanding[t] + {1'b0, raise[t]} - {1'b0, tile_retired[t]};
    end
  end

  assign masked_free = tile_free & rotate_mask;
  assign candidates = (|masked_free) ? masked_free : tile_free;
  assign pick = candidates & (~candidates + 12'd1);

  // Dispatch clock
  // It runs through the compute phase and one cycle after it, so that
  // done_hold is back at zero before the next compute starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_hold <= 1'b0;
    end else begin
      dispatch_hold <= compute_run;
    end
  end

  assign dispatch_enable = compute_run | dispatch_hold | ~rst_n;

  dwh_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      current_tile <= '0;
      outstanding <= '0;
      tile_free <= '0;
      target <= '0;
      target_ok <= 1'b0;
      rotate_mask <= '0;
      links_sent <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int t = 0; t < 12; t++) begin
        tile_free[t] <= tile_mask[t] & ~outstanding_next[t][1];
      end
      target <= pick;
      target_ok <= |tile_free;
      if (compute_start) begin
        links_sent <= '0;
      end
      if (link_dispatch & ~second_beat) begin
        second_beat <= 1'b1;
        current_tile <= target;
        rotate_mask <= ~(target | (target - 12'd1));
      end
      if (link_dispatch & second_beat) begin
        second_beat <= 1'b0;
        links_sent <= links_sent + 16'd1;
      end
    end
  end

  for (genvar t = 0; t < 12; t++) begin : g_loaded
    assign tile_loaded[t] = |outstanding[t];
  end

  // Completion
  // Held for three cycles so that a bank's idle flag, which follows its
  // grants by a register, has caught up with the last retire.
  assign all_sent = links_sent == link_count;
  assign tiles_empty = ~(|tile_loaded);
  assign done_now = compute_run & ~compute_start & all_sent & tiles_empty & (&bank_idle);

  always_ff @(posedge dispatch_clk) begin
    if (!rst_n) begin
      done_hold <= '0;
    end else if (!done_now) begin
      done_hold <= '0;
    end else if (done_hold != 2'd3) begin
      done_hold <= done_hold + 2'd1;
    end
  end

  // Counters
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      write_done_q <= '0;
    end else begin
      write_done_q <= bank_write_done;
    end
  end

  assign write_done_count = {2'd0, write_done_q[0]}
                          + {2'd0, write_done_q[1]}
                          + {2'd0, write_done_q[2]}
                          + {2'd0, write_done_q[3]};

  assign counter_enable = compute_run | ~rst_n;

  dwh_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Copies of compute_start for the counter clears, one for the timer and
  // one for the snapshot and contribution counts, to split its fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      counter_clear <= {2{accept_compute}};
    end
  end

  // The counters carry between their halves through a register, so the
  // upper halves may lag by a cycle and are corrected when read.
  assign timer_now = {timer[31:16] + {15'd0, timer_carry}, timer[15:0]};
  assign contrib_now = {contrib_count[31:16] + {15'd0, contrib_carry}, contrib_count[15:0]};
  assign contrib_low_next = {1'b0, contrib_count[15:0]} + {14'd0, write_done_count};

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      timing <= 1'b0;
      timer <= '0;
      timer_carry <= 1'b0;
    end else if (counter_clear[0]) begin
      timing <= 1'b0;
      timer <= '0;
      timer_carry <= 1'b0;
    end else begin
      if (link_accepted) begin
        timing <= 1'b1;
      end
      timer_carry <= (timing | link_accepted) & (timer[15:0] == 16'hffff);
      if (timing | link_accepted) begin
        timer[15:0] <= timer[15:0] + 16'd1;
      end
      if (timer_carry) begin
        timer[31:16] <= timer[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      cycles_count <= '0;
      contrib_count <= '0;
      contrib_carry <= 1'b0;
    end else if (counter_clear[1]) begin
      cycles_count <= '0;
      contrib_count <= '0;
      contrib_carry <= 1'b0;
    end else begin
      if (|write_done_q) begin
        cycles_count <= timer_now;
      end
      contrib_count[15:0] <= contrib_low_next[15:0];
      contrib_carry <= contrib_low_next[16];
      if (contrib_carry) begin
        contrib_count[31:16] <= contrib_count[31:16] + 16'd1;
      end
    end
  end

  // Counts of the last compute phase that has ended
  // When the phase ends, both counts are copied into the counts of the last
  // compute phase that has ended, so a snapshot taken while a compute runs
  // reports the one before. A compute that a core reset cuts never ends, and
  // after the reset both read 0 until one does.
  assign ended_enable = compute_done | ~rst_n;

  dwh_clock_gate u_ended_gate (
    .clk         (clk),
    .enable      (ended_enable),
    .test_enable (scan_en),
    .gated_clk   (ended_clk)
  );

  always_ff @(posedge ended_clk) begin
    if (!rst_n) begin
      cycles <= '0;
      contrib <= '0;
    end else begin
      cycles <= cycles_count;
      contrib <= contrib_now;
    end
  end

endmodule
