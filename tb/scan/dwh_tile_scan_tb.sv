// Scan shift of the tile netlist on its four chains
`timescale 1ns/10ps
module dwh_tile_scan_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;
  int         errors;

  always #0.5 clk = ~clk;

  // Functional inputs are held quiet, scan_en high throughout
  dwh_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_index      (4'd0),
    .cfg_slices     (5'd16),
    .link_valid     (1'b0),
    .link_last      (1'b0),
    .link_data      ('0),
    .gather_req     (),
    .gather_addr    (),
    .gather_valid   (1'b0),
    .gather_data    ('0),
    .scatter_req    (),
    .scatter_addr   (),
    .scatter_grant  (1'b0),
    .scatter_data   (),
    .status_retired (),
    .status_busy    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(4), .MAX_LENGTH(2048)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors != 0)
      $fatal(1, "scan flush: failed with error count %0d", errors);
    $display("scan flush: all 4 chains pass");
    $finish;
  end

endmodule
