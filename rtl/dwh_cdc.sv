// Crossings between the fabric clock (hclk) and the core clock (clk). A
// command is carried by a four-phase request and acknowledge, with the
// command and job fields in transfer registers that the core samples when it
// acknowledges. Status returns as synchronized levels, and the counters as a
// snapshot taken by a second handshake, which a core reset does not break.
// Each side also sees the other side's reset as a level.
module dwh_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         cmd_write,
  input  logic         cmd_commit,
  input  logic [1:0]   cmd_code,
  input  logic [10:0]  fill_base,
  input  logic [11:0]  fill_count,
  input  logic [15:0]  link_count,
  input  logic [11:0]  tile_mask,
  input  logic [4:0]   slices,
  input  logic [9:0]   drain_base,
  input  logic [10:0]  drain_count,
  input  logic         snap_write,

  output logic         status_pending,
  output logic         status_core_reset,
  output logic         status_aborted,
  output logic [3:0]   status_phase,
  output logic         status_snap_pending,
  output logic [31:0]  fabric_cycles,
  output logic [31:0]  fabric_contrib,
  output logic [16:0]  fabric_saturated,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_early_n,

  output logic         core_cmd_valid,
  output logic [1:0]   core_cmd_code,
  output logic [10:0]  core_fill_base,
  output logic [11:0]  core_fill_count,
  output logic [15:0]  core_link_count,
  output logic [11:0]  core_tile_mask,
  output logic [4:0]   core_slices,
  output logic [9:0]   core_drain_base,
  output logic [10:0]  core_drain_count,
  input  logic         core_cmd_accept,

  input  logic         core_startup,
  input  logic [3:0]   core_phase,
  input  logic [31:0]  core_cycles,
  input  logic [31:0]  core_contrib,
  input  logic [16:0]  core_saturated
);

  // Fabric side
  logic         transfer_clk;
  logic         request;
  logic         pending;
  logic         acked;
  logic         aborted;
  logic         phase_running;
  logic         abort;
  logic         core_reset_sync;
  logic         ack_sync;
  logic         snap_ack_sync;
  logic [3:0]   phase_sync;
  logic         snap_request;
  logic         snap_pending;
  logic         snap_again;
  logic         snap_capture;
  logic         counter_clk;
  logic         counter_enable;

  // Core side
  logic         request_sync;
  logic         snap_request_sync;
  logic         snap_take_allowed;
  logic         fabric_running;
  logic         request_seen_low;
  logic         ack;
  logic         snap_ack;
  logic         snap_take;
  logic         snap_clk;
  logic         core_reset_level;
  logic [3:0]   phase_level;
  logic [31:0]  snap_cycles;
  logic [31:0]  snap_contrib;
  logic [16:0]  snap_saturated;

  // Transfer registers
  // Not reset: a fabric reset must not change what the core may be sampling.
  // They load only when the handshake is idle, because CMD is refused while
  // PENDING or the acknowledge is still high.
  dwh_clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (cmd_write),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (cmd_commit) begin
      core_cmd_code <= cmd_code;
      core_fill_base <= fill_base;
      core_fill_count <= fill_count;
      core_link_count <= link_count;
      core_tile_mask <= tile_mask;
      core_slices <= slices;
      core_drain_base <= drain_base;
      core_drain_count <= drain_count;
    end
  end

  // Core levels into hclk
  // The acknowledges reset to 1, so after a fabric reset no request is
  // raised before the core's acknowledge has been seen low.
  dwh_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_sync_levels (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({core_reset_level, ack, snap_ack}),
    .sync_out ({core_reset_sync, ack_sync, snap_ack_sync})
  );

  dwh_sync #(
    .WIDTH (4)
  ) u_sync_phase (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (phase_level),
    .sync_out (phase_sync)
  );

  // Command handshake, fabric side
  assign abort = core_reset_sync & (pending | phase_running);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
      acked <= 1'b0;
      aborted <= 1'b0;
      phase_running <= 1'b0;
    end else begin
      phase_running <= (|phase_sync) & ~core_reset_sync;
      if (abort) begin
        pending <= 1'b0;
        request <= 1'b0;
        acked <= 1'b0;
        aborted <= 1'b1;
      end else begin
        if (cmd_commit) begin
          pending <= 1'b1;
          aborted <= 1'b0;
        end else if (acked & ~ack_sync) begin
          pending <= 1'b0;
        end
        if (request & ack_sync) begin
          request <= 1'b0;
          acked <= 1'b1;
        end else if (pending & ~acked & ~ack_sync) begin
          request <= 1'b1;
        end
        if (acked & ~ack_sync) begin
          acked <= 1'b0;
        end
      end
    end
  end

  assign status_pending = pending;
  assign status_core_reset = core_reset_sync | (ack_sync & ~pending);
  assign status_aborted = aborted;
  assign status_phase = phase_sync;

  // Snapshot handshake, fabric side
  // A SNAP written after the request went out asks for another round, since
  // the core may already have taken the values.
  assign snap_capture = snap_request & snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_request <= 1'b0;
      snap_pending <= 1'b0;
      snap_again <= 1'b0;
    end else begin
      snap_request <= ~snap_ack_sync & (snap_request | snap_pending);
      if (snap_capture) begin
        snap_pending <= snap_write | snap_again;
        snap_again <= 1'b0;
      end else if (snap_write) begin
        snap_pending <= 1'b1;
        snap_again <= snap_again | snap_request;
      end
    end
  end

  assign status_snap_pending = snap_pending;

  assign counter_enable = snap_capture | ~hresetn;

  dwh_clock_gate u_counter_gate (
    .clk         (hclk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!hresetn) begin
      fabric_cycles <= '0;
      fabric_contrib <= '0;
      fabric_saturated <= '0;
    end else begin
      fabric_cycles <= snap_cycles;
      fabric_contrib <= snap_contrib;
      fabric_saturated <= snap_saturated;
    end
  end

  // Fabric levels into clk
  dwh_sync #(
    .WIDTH (2)
  ) u_sync_requests (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({request, hresetn}),
    .sync_out ({request_sync, fabric_running})
  );

  // The snapshot request's stages have no reset. A fabric reset clears the
  // request itself, and they follow it within two clk edges.
  dwh_sync #(
    .WIDTH (1)
  ) u_sync_snap_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (snap_request),
    .sync_out (snap_request_sync)
  );

  // Core levels
  // CORE_RESET rises from the earlier reset stage, one cycle before the
  // phase levels drop, so the fabric never sees a phase end without it.
  always_ff @(posedge clk) begin
    core_reset_level <= ~core_reset_early_n | ~rst_n | core_startup;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_level <= '0;
    end else begin
      phase_level <= core_phase;
    end
  end

  // Command handshake, core side
  // A request counts only once it has been seen low after the clear that
  // follows a core reset, so one left over from before the reset never runs.
  assign core_cmd_valid = request_sync & request_seen_low & ~ack & fabric_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (core_cmd_accept) begin
        request_seen_low <= 1'b0;
      end else if (~request_sync & ~core_startup) begin
        request_seen_low <= 1'b1;
      end
      if (core_cmd_accept) begin
        ack <= 1'b1;
      end else if (~request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Snapshot, core side
  // The acknowledge rises when the core takes a snapshot and falls only once
  // the request has been seen low, which the fabric lowers only after it has
  // copied the snapshot. It has no reset, so a core reset neither drops it
  // nor lets the core take again while the fabric may still be copying. No
  // snapshot is taken while the core reset is low, so a snapshot that a core
  // reset cuts returns the values of before the reset or of after it.
  // The snapshot registers load only as the acknowledge rises and have no
  // reset either: they hold from the acknowledge until the fabric has seen it
  // fall, and the fabric's own copies are reset.
  assign snap_take_allowed = rst_n;
  assign snap_take = snap_request_sync & ~snap_ack & snap_take_allowed;

  always_ff @(posedge clk) begin
    snap_ack <= snap_request_sync & (snap_ack | snap_take_allowed);
  end

  dwh_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_cycles <= core_cycles;
    snap_contrib <= core_contrib;
    snap_saturated <= core_saturated;
  end

endmodule
