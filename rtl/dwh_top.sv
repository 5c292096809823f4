// Lujanto-DWH top level: twelve hopping tiles around eight input banks and
// four accumulator banks, with the fill, drain and link ports on the core
// clock and the AHB-Lite register file on the fabric clock. The core reset
// is synchronized, stretched and registered in front of each tile and bank,
// and every tile clock passes a root gate that is open while the tile has
// work and whenever the core reset is asserted. The gather beats and the
// scatter beats of each tile pass one register stage placed beside the tile,
// and the scatter beats a second one on their way to the banks.
module dwh_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [191:0] link_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic               sync_rst_n;
  logic [3:0]         stretch_count;
  logic               core_rst_n;
  logic               ctl_rst_n;
  logic               bcast_rst_n;
  logic               fill_rst_n;
  logic               drain_rst_n;
  logic [7:0]         in_bank_rst_n;
  logic [3:0]         acc_bank_rst_n;
  logic [11:0]        tile_rst_n;

  // Register file and crossings
  logic               cmd_write;
  logic               cmd_commit;
  logic [1:0]         cmd_code;
  logic [10:0]        reg_fill_base;
  logic [11:0]        reg_fill_count;
  logic [15:0]        reg_link_count;
  logic [11:0]        reg_tile_mask;
  logic [4:0]         reg_slices;
  logic [9:0]         reg_drain_base;
  logic [10:0]        reg_drain_count;
  logic               snap_write;
  logic               status_pending;
  logic               status_core_reset;
  logic               status_aborted;
  logic [3:0]         status_phase;
  logic               status_snap_pending;
  logic [31:0]        fabric_cycles;
  logic [16:0]        fabric_saturated;
  logic [16:0]        drain_saturated;
  logic [31:0]        fabric_contrib;

  logic               core_cmd_valid;
  logic [1:0]         core_cmd_code;
  logic [10:0]        core_fill_base;
  logic [11:0]        core_fill_count;
  logic [15:0]        core_link_count;
  logic [11:0]        core_tile_mask;
  logic [4:0]         core_slices;
  logic [9:0]         core_drain_base;
  logic [10:0]        core_drain_count;
  logic               core_cmd_accept;
  logic               core_startup;
  logic [3:0]         core_phase;
  logic [31:0]        core_cycles;
  logic [31:0]        core_contrib;

  // Sequencer
  logic               clear_start;
  logic               fill_start;
  logic [10:0]        fill_base;
  logic [11:0]        fill_count;
  logic               fill_busy;
  logic               drain_start;
  logic [9:0]         drain_base;
  logic [10:0]        drain_count;
  logic               drain_busy;
  logic               link_start;
  logic               compute_active;
  logic [15:0]        link_count;
  logic [4:0]         slices;
  logic               link_accepted;
  logic               link_head_valid;
  logic               link_dispatch;
  logic               link_dispatch_last;
  logic [11:0]        link_dispatch_tile;
  logic [11:0]        tile_loaded;

  // Link broadcast
  logic [11:0]        bcast_valid;
  logic [1:0]         bcast_last;
  logic [1:0][191:0]  bcast_data;
  logic [11:0]        bcast_pending;
  logic [1:0][4:0]    row_slices;

  // Tiles
  logic [11:0]        tile_clk;
  logic [11:0]        tile_gate_enable;
  logic [11:0][3:0]   tile_gate_hold;
  logic [11:0]        tile_work;
  logic [11:0]        gather_req;
  logic [11:0][10:0]  gather_addr;
  logic [11:0]        xbar_gather_valid;
  logic [11:0][127:0] xbar_gather_data;
  logic [11:0]        gather_valid;
  logic [11:0][127:0] gather_data;
  logic [11:0]        scatter_req;
  logic [11:0][9:0]   scatter_addr;
  logic [11:0]        scatter_grant;
  logic [11:0][119:0] scatter_data;
  logic [11:0][119:0] stage_scatter_data;
  logic [11:0][119:0] xbar_scatter_data;
  logic [11:0]        status_retired;
  logic [11:0]        status_busy;
  logic [11:0]        retired_q;
  logic [11:0]        busy_q;
  logic [11:0][3:0]   tile_scan_out;

  // Banks
  logic               fill_write_valid;
  logic [10:0]        fill_write_addr;
  logic [383:0]       fill_write_data;
  logic [7:0]         in_port_active;
  logic [3:0]         acc_port_active;
  logic [7:0][3:0][11:0] in_beat_select;
  logic [7:0][127:0]  in_beat_data;
  logic [3:0][11:0]   acc_grant;
  logic [3:0][3:0][3:0][11:0] acc_lane_select;
  logic [3:0][3:0][119:0] acc_lane_data;
  logic [3:0]         drain_read;
  logic [7:0]         drain_word;
  logic [3:0]         drain_data_valid;
  logic [3:0][479:0]  drain_read_data;
  logic [3:0]         bank_clearing;
  logic [3:0]         bank_idle;
  logic [3:0]         bank_write_done;

  logic               unused_inputs;

  // Core reset
  // The synchronized reset is stretched for 16 cycles so that it passes the
  // registers in front of the tiles and banks with edges to spare. Those
  // registers need no reset of their own, they only follow core_rst_n.
  dwh_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch_count <= '0;
      core_rst_n <= 1'b0;
    end else begin
      if (stretch_count != 4'hf) begin
        stretch_count <= stretch_count + 4'd1;
      end
      core_rst_n <= stretch_count == 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    ctl_rst_n <= core_rst_n;
    bcast_rst_n <= core_rst_n;
    fill_rst_n <= core_rst_n;
    drain_rst_n <= core_rst_n;
    in_bank_rst_n <= {8{core_rst_n}};
    acc_bank_rst_n <= {4{core_rst_n}};
    tile_rst_n <= {12{core_rst_n}};
  end

  // Register file
  dwh_ahb_regs u_regs (
    .hclk                (hclk),
    .hresetn             (ahb_hresetn),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_code            (cmd_code),
    .fill_base           (reg_fill_base),
    .fill_count          (reg_fill_count),
    .link_count          (reg_link_count),
    .tile_mask           (reg_tile_mask),
    .slices              (reg_slices),
    .drain_base          (reg_drain_base),
    .drain_count         (reg_drain_count),
    .snap_write          (snap_write),
    .status_pending      (status_pending),
    .status_core_reset   (status_core_reset),
    .status_aborted      (status_aborted),
    .status_phase        (status_phase),
    .status_snap_pending (status_snap_pending),
    .cycles              (fabric_cycles),
    .contrib             (fabric_contrib),
    .saturated           (fabric_saturated)
  );

  // Crossings
  dwh_cdc u_cdc (
    .hclk                (hclk),
    .hresetn             (ahb_hresetn),
    .scan_en             (scan_en),
    .cmd_write           (cmd_write),
    .cmd_commit          (cmd_commit),
    .cmd_code            (cmd_code),
    .fill_base           (reg_fill_base),
    .fill_count          (reg_fill_count),
    .link_count          (reg_link_count),
    .tile_mask           (reg_tile_mask),
    .slices              (reg_slices),
    .drain_base          (reg_drain_base),
    .drain_count         (reg_drain_count),
    .snap_write          (snap_write),
    .status_pending      (status_pending),
    .status_core_reset   (status_core_reset),
    .status_aborted      (status_aborted),
    .status_phase        (status_phase),
    .status_snap_pending (status_snap_pending),
    .fabric_cycles       (fabric_cycles),
    .fabric_contrib      (fabric_contrib),
    .fabric_saturated    (fabric_saturated),
    .clk                 (clk),
    .rst_n               (ctl_rst_n),
    .core_reset_early_n  (core_rst_n),
    .core_cmd_valid      (core_cmd_valid),
    .core_cmd_code       (core_cmd_code),
    .core_fill_base      (core_fill_base),
    .core_fill_count     (core_fill_count),
    .core_link_count     (core_link_count),
    .core_tile_mask      (core_tile_mask),
    .core_slices         (core_slices),
    .core_drain_base     (core_drain_base),
    .core_drain_count    (core_drain_count),
    .core_cmd_accept     (core_cmd_accept),
    .core_startup        (core_startup),
    .core_phase          (core_phase),
    .core_cycles         (core_cycles),
    .core_contrib        (core_contrib),
    .core_saturated      (drain_saturated)
  );

  // Sequencer
  dwh_seq u_seq (
    .clk             (clk),
    .rst_n           (ctl_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (core_cmd_valid),
    .cmd_code        (core_cmd_code),
    .cmd_fill_base   (core_fill_base),
    .cmd_fill_count  (core_fill_count),
    .cmd_link_count  (core_link_count),
    .cmd_tile_mask   (core_tile_mask),
    .cmd_slices      (core_slices),
    .cmd_drain_base  (core_drain_base),
    .cmd_drain_count (core_drain_count),
    .cmd_accept      (core_cmd_accept),
    .startup         (core_startup),
    .phase           (core_phase),
    .clear_start     (clear_start),
    .bank_clearing   (bank_clearing),
    .bank_idle       (bank_idle),
    .bank_write_done (bank_write_done),
    .fill_start      (fill_start),
    .fill_base       (fill_base),
    .fill_count      (fill_count),
    .fill_busy       (fill_busy),
    .drain_start     (drain_start),
    .drain_base      (drain_base),
    .drain_count     (drain_count),
    .drain_busy      (drain_busy),
    .link_start      (link_start),
    .compute_active  (compute_active),
    .link_count      (link_count),
    .slices          (slices),
    .link_accepted   (link_accepted),
    .link_head_valid (link_head_valid),
    .link_dispatch   (link_dispatch),
    .link_last       (link_dispatch_last),
    .link_tile       (link_dispatch_tile),
    .tile_retired    (retired_q),
    .tile_loaded     (tile_loaded),
    .cycles          (core_cycles),
    .contrib         (core_contrib)
  );

  // Link stream
  dwh_link_bcast u_link_bcast (
    .clk            (clk),
    .rst_n          (bcast_rst_n),
    .scan_en        (scan_en),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .compute_start  (link_start),
    .compute_active (compute_active),
    .link_count     (link_count),
    .beat_accepted  (link_accepted),
    .head_valid     (link_head_valid),
    .dispatch       (link_dispatch),
    .dispatch_last  (link_dispatch_last),
    .dispatch_tile  (link_dispatch_tile),
    .tile_valid     (bcast_valid),
    .row_last       (bcast_last),
    .row_data       (bcast_data),
    .beat_pending   (bcast_pending)
  );

  always_ff @(posedge clk) begin
    row_slices <= {2{slices}};
  end

  // Fill and drain
  dwh_fill u_fill (
    .clk         (clk),
    .rst_n       (fill_rst_n),
    .scan_en     (scan_en),
    .start       (fill_start),
    .base        (fill_base),
    .count       (fill_count),
    .busy        (fill_busy),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .write_valid (fill_write_valid),
    .write_addr  (fill_write_addr),
    .write_data  (fill_write_data)
  );

  dwh_drain u_drain (
    .clk             (clk),
    .rst_n           (drain_rst_n),
    .scan_en         (scan_en),
    .start           (drain_start),
    .base            (drain_base),
    .count           (drain_count),
    .busy            (drain_busy),
    .read_valid      (drain_read),
    .read_word       (drain_word),
    .read_data_valid (drain_data_valid),
    .read_data       (drain_read_data),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .saturated       (drain_saturated)
  );

  // Bank slot clocks
  // Each bank's slots are clocked while a phase that sends it requests runs.
  // The phase flags rise in the cycle the sequencer accepts the command, so
  // this register is set before the first request can reach the bank.
  always_ff @(posedge clk) begin
    in_port_active <= {8{core_phase[1] | core_phase[0]}};
    acc_port_active <= {4{|core_phase[3:1]}};
  end

  // Input banks and gather selection
  for (genvar b = 0; b < 8; b++) begin : g_in_bank
    dwh_in_bank #(
      .BANK (b)
    ) u_in_bank (
      .clk         (clk),
      .rst_n       (in_bank_rst_n[b]),
      .scan_en     (scan_en),
      .port_active (in_port_active[b]),
      .req_valid   (gather_req),
      .req_addr    (gather_addr),
      .fill_valid  (fill_write_valid),
      .fill_addr   (fill_write_addr),
      .fill_data   (fill_write_data),
      .beat_select (in_beat_select[b]),
      .beat_data   (in_beat_data[b])
    );
  end

  dwh_gather_xbar u_gather_xbar (
    .beat_select (in_beat_select),
    .beat_data   (in_beat_data),
    .tile_valid  (xbar_gather_valid),
    .tile_data   (xbar_gather_data)
  );

  // Accumulator banks and scatter selection
  for (genvar b = 0; b < 4; b++) begin : g_acc_bank
    dwh_acc_bank #(
      .BANK (b)
    ) u_acc_bank (
      .clk              (clk),
      .rst_n            (acc_bank_rst_n[b]),
      .scan_en          (scan_en),
      .port_active      (acc_port_active[b]),
      .req_valid        (scatter_req),
      .req_addr         (scatter_addr),
      .grant            (acc_grant[b]),
      .lane_select      (acc_lane_select[b]),
      .lane_data        (acc_lane_data[b]),
      .drain_read       (drain_read[b]),
      .drain_word       (drain_word),
      .drain_data_valid (drain_data_valid[b]),
      .drain_data       (drain_read_data[b]),
      .clear_start      (clear_start),
      .clearing         (bank_clearing[b]),
      .idle             (bank_idle[b]),
      .write_done       (bank_write_done[b])
    );
  end

  dwh_scatter_xbar u_scatter_xbar (
    .tile_data   (xbar_scatter_data),
    .lane_select (acc_lane_select),
    .lane_data   (acc_lane_data)
  );

  assign scatter_grant = acc_grant[0] | acc_grant[1] | acc_grant[2] | acc_grant[3];

  // Tile status, registered near the spine
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      retired_q <= '0;
      busy_q <= '0;
    end else begin
      retired_q <= status_retired;
      busy_q <= status_busy;
    end
  end

  // Tile root gates
  // A tile has work while it holds or awaits a link, reports busy, or has a
  // link beat in the broadcast registers. The gate stays open nine cycles
  // after that, for the scatter beats that follow the last grant and their
  // capture in the two port stages, and during the core reset and nine cycles
  // after it so that every tile flop sees the reset and its release. The
  // port stages have no reset. The gather stage loads the idle crossbar's
  // zero valid during the core reset and after every beat, so it never
  // holds a beat while the gate is closed.
  assign tile_work = tile_loaded | busy_q | bcast_pending;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (!tile_rst_n[t]) begin
        tile_gate_hold[t] <= 4'd9;
        tile_gate_enable[t] <= 1'b1;
      end else begin
        if (tile_work[t]) begin
          tile_gate_hold[t] <= 4'd9;
        end else if (tile_gate_hold[t] != 4'd0) begin
          tile_gate_hold[t] <= tile_gate_hold[t] - 4'd1;
        end
        tile_gate_enable[t] <= ~core_rst_n | tile_work[t] | (tile_gate_hold[t] != 4'd0);
      end
    end
  end

  // Tiles
  for (genvar t = 0; t < 12; t++) begin : g_tile
    dwh_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (tile_gate_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[t])
    );

    // Port stages
    // The layout places these beside the tile, so that the crossbar routes
    // get a whole cycle and the tile pins a short wire.
    dwh_port_stage #(
      .WIDTH (129)
    ) u_gather_stage (
      .clk (tile_clk[t]),
      .d   ({xbar_gather_valid[t], xbar_gather_data[t]}),
      .q   ({gather_valid[t], gather_data[t]})
    );

    dwh_port_stage #(
      .WIDTH (120)
    ) u_scatter_stage (
      .clk (tile_clk[t]),
      .d   (scatter_data[t]),
      .q   (stage_scatter_data[t])
    );

    // A western tile's beats cross the die to the eastern accumulator banks,
    // which missed setup by up to 83 ps at SS in one cycle after routing, so
    // they pass a second register that the layout places on the way.
    dwh_port_stage #(
      .WIDTH (120)
    ) u_scatter_relay (
      .clk (tile_clk[t]),
      .d   (stage_scatter_data[t]),
      .q   (xbar_scatter_data[t])
    );

    dwh_tile u_tile (
      .clk            (tile_clk[t]),
      .rst_n          (tile_rst_n[t]),
      .cfg_index      (4'(t)),
      .cfg_slices     (row_slices[t / 6]),
      .link_valid     (bcast_valid[t]),
      .link_last      (bcast_last[t / 6]),
      .link_data      (bcast_data[t / 6]),
      .gather_req     (gather_req[t]),
      .gather_addr    (gather_addr[t]),
      .gather_valid   (gather_valid[t]),
      .gather_data    (gather_data[t]),
      .scatter_req    (scatter_req[t]),
      .scatter_addr   (scatter_addr[t]),
      .scatter_grant  (scatter_grant[t]),
      .scatter_data   (scatter_data[t]),
      .status_retired (status_retired[t]),
      .status_busy    (status_busy[t]),
      .scan_en        (scan_en),
      .scan_in        (4'd0),
      .scan_out       (tile_scan_out[t])
    );
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in, tile_scan_out};

endmodule
