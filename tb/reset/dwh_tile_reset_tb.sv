// Four-state reset check of dwh_tile: after its synchronous reset every
// control output must stay 0 or 1 with idle inputs.
`timescale 1ns/1ps
module dwh_tile_reset_tb;

  localparam int IDLE_CYCLES = 400;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       gather_req;
  logic       scatter_req;
  logic       status_retired;
  logic       status_busy;
  logic [3:0] scan_out;
  int         errors = 0;

  always #0.3705 clk = ~clk;

  dwh_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_index      (4'd0),
    .cfg_slices     (5'd16),
    .link_valid     (1'b0),
    .link_last      (1'b0),
    .link_data      ('0),
    .gather_req     (gather_req),
    .gather_addr    (),
    .gather_valid   (1'b0),
    .gather_data    ('0),
    .scatter_req    (scatter_req),
    .scatter_addr   (),
    .scatter_grant  (1'b0),
    .scatter_data   (),
    .status_retired (status_retired),
    .status_busy    (status_busy),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({gather_req, scatter_req, status_retired, status_busy, scan_out})) begin
      if (errors < 10)
        $error("reset check: gather_req %b scatter_req %b status_retired %b status_busy %b scan_out %b at %0t",
               gather_req, scatter_req, status_retired, status_busy, scan_out, $realtime);
      errors++;
    end
  end

  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (errors != 0)
      $fatal(1, "reset check: failed with error count %0d", errors);
    $display("reset check: dwh_tile outputs known for %0d cycles after reset", IDLE_CYCLES);
    $finish;
  end

endmodule
