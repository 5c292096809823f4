// Four-state reset check of dwh_top: after both resets and the clear, every
// control output must stay 0 or 1 with idle inputs.
`timescale 1ns/1ps
module dwh_top_reset_tb;

  localparam int IDLE_CYCLES = 600;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         link_ready;
  logic         fill_ready;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  int           errors = 0;

  // 1.35 GHz core, 400 MHz fabric
  always #0.3705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  dwh_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .link_valid    (1'b0),
    .link_ready    (link_ready),
    .link_data     ('0),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     ('0),
    .drain_valid   (drain_valid),
    .drain_ready   (1'b1),
    .drain_data    (drain_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  logic checking = 1'b0;

  task automatic check_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (errors < 10)
        $error("reset check: %s is %0b at %0t", name, value, $realtime);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("link_ready", 16'(link_ready));
      check_known("fill_ready", 16'(fill_ready));
      check_known("drain_valid", 16'(drain_valid));
      check_known("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_known("ahb_hreadyout", 16'(ahb_hreadyout));
      check_known("ahb_hresp", 16'(ahb_hresp));
    end
  end

  // STATUS read, to see that the core has left its reset and clear
  task automatic read_status(output logic [31:0] value);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= 12'h008;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    value = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] status;

    // Both resets from the start, with the clocks running
    repeat (20) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // Synchronizer, stretch and the clear of 256 cycles, with room to spare
    repeat (400) @(posedge clk);
    read_status(status);
    if ($isunknown(status) || status[1] || status[6]) begin
      $error("reset check: STATUS reads %h after the clear, CORE_RESET or CLEAR still set", status);
      errors++;
    end

    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (errors != 0)
      $fatal(1, "reset check: failed with error count %0d", errors);
    $display("reset check: dwh_top outputs known for %0d cycles after the clear (STATUS %h)", IDLE_CYCLES, status);
    $finish;
  end

endmodule
