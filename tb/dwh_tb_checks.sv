`timescale 1ns/1ps

// White-box checks of the top-level testbench. Each module is bound to every
// instance of one design module, so a check follows the design's hierarchy
// without naming it, and a netlist without that module simply has no check.
// The sign-off's bench leaves this file out, since it takes no bench that
// reaches inside the design; make bench-checks runs every run with it.

// Clock gates in reset
// Every gate is forced open while its domain is in reset. The domain is told
// from the high time of the gate's source clock. Gates that clock only
// registers without a reset are left out (dwh_tb_pkg::gate_without_reset).
module dwh_gate_reset_check (
  input logic clk,
  input logic enable
);
  import dwh_tb_pkg::*;

  realtime rise_ns = 0.0;
  realtime high_ns = 0.0;
  string   gate;
  bit      exempt;
  bit      reported = 1'b0;

  initial begin
    gate = $sformatf("%m");
    exempt = gate_without_reset(gate);
  end

  always @(negedge clk)
    high_ns = $realtime - rise_ns;

  always @(posedge clk) begin
    if (!exempt && !reported && high_ns > 0.0) begin
      bit    core_domain;
      bit    in_reset;
      string domain;
      core_domain = high_ns < (core_half_period_ns + fabric_half_period_ns) / 2.0;
      in_reset = core_domain ? core_reset_held : fabric_reset_held;
      domain = core_domain ? "core" : "fabric";
      if (in_reset && enable !== 1'b1) begin
        check_fail($sformatf("%s: clock gate enable is %b during the %s reset", gate, enable, domain));
        reported = 1'b1;
      end
    end
    rise_ns = $realtime;
  end
endmodule

// Reset synchronizer
// Two flops: the output may be high only if the input was high at the two
// edges before.
module dwh_reset_sync_check (
  input logic clk,
  input logic async_rst_n,
  input logic sync_rst_n
);
  import dwh_tb_pkg::*;

  logic [1:0] input_high = 2'b00;
  bit         armed = 1'b0;

  // Judged from the first edge that the reset has acted on
  always @(posedge clk) begin
    if (armed && sync_rst_n === 1'b1 && input_high !== 2'b11)
      check_fail($sformatf("%m: reset released after %0d edges with the input high, not 2",
                           input_high[0] + input_high[1]));
    input_high = {input_high[0], async_rst_n === 1'b1};
    if (async_rst_n === 1'b0)
      armed = 1'b1;
  end

  always @(negedge async_rst_n)
    input_high = 2'b00;
endmodule

// Transfer registers
// They load from an accepted CMD write only; a refused one leaves them as
// they were.
module dwh_transfer_check (
  input logic         hclk,
  input logic         cmd_commit,
  input logic [1:0]   core_cmd_code,
  input logic [10:0]  core_fill_base,
  input logic [11:0]  core_fill_count,
  input logic [15:0]  core_link_count,
  input logic [11:0]  core_tile_mask,
  input logic [4:0]   core_slices,
  input logic [9:0]   core_drain_base,
  input logic [10:0]  core_drain_count
);
  import dwh_tb_pkg::*;

  logic [83:0] transfer;
  logic [83:0] last_transfer;
  logic        last_commit = 1'b0;
  bit          started = 1'b0;

  assign transfer = {core_cmd_code, core_fill_base, core_fill_count, core_link_count,
                     core_tile_mask, core_slices, core_drain_base, core_drain_count};

  always @(posedge hclk) begin
    if (started && !last_commit && transfer !== last_transfer)
      check_fail($sformatf("%m: transfer registers changed without an accepted CMD write (%h to %h)",
                           last_transfer, transfer));
    last_transfer = transfer;
    last_commit = cmd_commit === 1'b1;
    started = 1'b1;
  end
endmodule

// Multiplier operands
// An idle multiplier's operand registers hold: they load only in issue cycles
// and in reset.
module dwh_operand_check (
  input logic        clk,
  input logic        reset,
  input logic        issue,
  input logic [15:0] op_ur,
  input logic [15:0] op_ui,
  input logic [16:0] op_hr,
  input logic [16:0] op_hi
);
  import dwh_tb_pkg::*;

  logic [65:0] operands;
  logic [65:0] last_operands;
  bit          idle = 1'b0;
  bit          reported = 1'b0;

  assign operands = {op_ur, op_ui, op_hr, op_hi};

  always @(posedge clk) begin
    if (idle && !reported && operands !== last_operands) begin
      check_fail($sformatf("%m: multiplier operands moved after a cycle without issue (%h to %h)",
                           last_operands, operands));
      reported = 1'b1;
    end
    idle = issue === 1'b0 && reset === 1'b0;
    last_operands = operands;
  end
endmodule

// Tile busy status
// A core reset empties the tile, so it reports no link or contribution held
// once its reset input has been low for two edges.
module dwh_tile_busy_check (
  input logic clk,
  input logic rst_n,
  input logic status_busy
);
  import dwh_tb_pkg::*;

  logic [1:0] reset_low = 2'b00;
  bit         reported = 1'b0;

  always @(posedge clk) begin
    if (reset_low == 2'b11 && status_busy !== 1'b0 && !reported) begin
      check_fail($sformatf("%m: status_busy is %b while the tile is in reset", status_busy));
      reported = 1'b1;
    end
    reset_low = {reset_low[0], rst_n === 1'b0};
  end
endmodule

// Counter snapshot
// From the core's snapshot until the fabric has seen the acknowledge fall, the
// fabric may copy the snapshot registers, so none of their bits may change.
// The fabric may copy while its request is high and the acknowledge is high
// at the core or in either stage of its synchronizer. A register that
// changes at a clk edge before which that held is reported. A snapshot taken
// as the acknowledge rises follows an edge before which it was low in all
// three places.
module dwh_snapshot_check (
  input logic        clk,
  input logic        snap_request,
  input logic        snap_ack,
  input logic        snap_ack_stage1,
  input logic        snap_ack_stage2,
  input logic [80:0] snapshot
);
  import dwh_tb_pkg::*;

  logic [80:0] snapshot_q;
  bit          may_copy_q = 1'b0;
  int          reports = 0;

  always @(posedge clk) begin
    if (may_copy_q && snapshot !== snapshot_q && reports < 5) begin
      check_fail($sformatf("%m: snapshot changed from %h to %h while the fabric may copy it", snapshot_q, snapshot));
      reports++;
    end
    snapshot_q = snapshot;
    may_copy_q = snap_request === 1'b1 &&
                 (snap_ack !== 1'b0 || snap_ack_stage1 !== 1'b0 || snap_ack_stage2 !== 1'b0);
  end
endmodule

bind dwh_clock_gate dwh_gate_reset_check u_reset_check (
  .clk    (clk),
  .enable (enable)
);

bind dwh_reset_sync dwh_reset_sync_check u_release_check (
  .clk         (clk),
  .async_rst_n (async_rst_n),
  .sync_rst_n  (sync_rst_n)
);

bind dwh_cdc dwh_transfer_check u_transfer_check (
  .hclk             (hclk),
  .cmd_commit       (cmd_commit),
  .core_cmd_code    (core_cmd_code),
  .core_fill_base   (core_fill_base),
  .core_fill_count  (core_fill_count),
  .core_link_count  (core_link_count),
  .core_tile_mask   (core_tile_mask),
  .core_slices      (core_slices),
  .core_drain_base  (core_drain_base),
  .core_drain_count (core_drain_count)
);

bind dwh_tile_cmac dwh_operand_check u_operand_check (
  .clk   (clk),
  .reset (reset),
  .issue (issue),
  .op_ur (op_ur),
  .op_ui (op_ui),
  .op_hr (op_hr),
  .op_hi (op_hi)
);

bind dwh_tile dwh_tile_busy_check u_busy_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .status_busy (status_busy)
);

bind dwh_cdc dwh_snapshot_check u_snapshot_check (
  .clk             (clk),
  .snap_request    (snap_request),
  .snap_ack        (snap_ack),
  .snap_ack_stage1 (u_sync_levels.stage1[0]),
  .snap_ack_stage2 (u_sync_levels.stage2[0]),
  .snapshot        ({snap_cycles, snap_contrib, snap_saturated})
);
