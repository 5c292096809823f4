// Scan shift of the top netlist, tiles included, on its sixteen chains
`timescale 1ns/10ps
module dwh_top_scan_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        done;
  int          errors;

  always #0.5 clk = ~clk;

  // Both clocks shift together. Resets are held inactive and every functional
  // input quiet, scan_en high throughout.
  dwh_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .ahb_hresetn   (1'b1),
    .link_valid    (1'b0),
    .link_ready    (),
    .link_data     ('0),
    .fill_valid    (1'b0),
    .fill_ready    (),
    .fill_data     ('0),
    .drain_valid   (),
    .drain_ready   (1'b0),
    .drain_data    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush #(.CHAINS(16), .MAX_LENGTH(8192)) u_flush (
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
    $display("scan flush: all 16 chains pass");
    $finish;
  end

endmodule
