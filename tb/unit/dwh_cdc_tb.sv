// Unit test of the command and snapshot crossings: a normal handshake, a
// fabric reset while a request is pending and just after it is acknowledged,
// a core reset that cuts a pending request, and a counter snapshot.
module dwh_cdc_tb;

  logic         hclk = 1'b0;
  logic         clk = 1'b0;
  logic         hresetn = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_reset_early_n = 1'b0;
  logic         cmd_write = 1'b0;
  logic         cmd_commit = 1'b0;
  logic [1:0]   cmd_code = '0;
  logic [10:0]  fill_base = '0;
  logic [11:0]  fill_count = '0;
  logic [15:0]  link_count = '0;
  logic [11:0]  tile_mask = '0;
  logic [4:0]   slices = '0;
  logic [9:0]   drain_base = '0;
  logic [10:0]  drain_count = '0;
  logic         snap_write = 1'b0;
  logic         status_pending;
  logic         status_core_reset;
  logic         status_aborted;
  logic [3:0]   status_phase;
  logic         status_snap_pending;
  logic [31:0]  fabric_cycles;
  logic [31:0]  fabric_contrib;
  logic         core_cmd_valid;
  logic [1:0]   core_cmd_code;
  logic [10:0]  core_fill_base;
  logic [11:0]  core_fill_count;
  logic [15:0]  core_link_count;
  logic [11:0]  core_tile_mask;
  logic [4:0]   core_slices;
  logic [9:0]   core_drain_base;
  logic [10:0]  core_drain_count;
  logic         core_cmd_accept;
  logic         core_startup = 1'b1;
  logic [3:0]   core_phase = '0;
  logic [31:0]  core_cycles = '0;
  logic [31:0]  core_contrib = '0;
  logic         allow = 1'b0;

  dwh_cdc dut (.*, .scan_en(1'b0));

  assign core_cmd_accept = core_cmd_valid & allow;

  always #370 clk = ~clk;
  always #1250 hclk = ~hclk;

  int passed = 0;
  int failed = 0;
  int accepts = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  logic [15:0] accepted_link_count;
  logic [15:0] watch_link_count;
  bit watching = 1'b0;
  bit watch_broken = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cmd_accept && rst_n) begin
      accepts <= accepts + 1;
      accepted_link_count <= core_link_count;
    end
    if (watching && core_link_count !== watch_link_count) begin
      watch_broken <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (t=%0t)", what, $time);
    end
  endtask

  // One CMD data phase that commits, with LINK_COUNT as the tag of the job
  task automatic command(input logic [15:0] tag);
    @(posedge hclk);
    #100;
    cmd_write = 1'b1;
    cmd_commit = 1'b1;
    cmd_code = 2'd2;
    link_count = tag;
    fill_base = tag[10:0];
    @(posedge hclk);
    #100;
    cmd_write = 1'b0;
    cmd_commit = 1'b0;
    link_count = 16'hdead;
    fill_base = '0;
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #50;
  endtask

  longint mark_core;
  longint mark_fabric;
  int      accepts_before;

  initial begin
    #1ms;
    $fatal(1, "timeout");
  end

  initial begin
    // Start-up
    wait_clk(4);
    core_reset_early_n = 1'b1;
    wait_clk(1);
    rst_n = 1'b1;
    wait_clk(20);
    core_startup = 1'b0;
    fabric_reset();
    wait_clk(20);
    check(!status_core_reset && !status_pending, "idle after start-up");

    // Normal handshake
    allow = 1'b1;
    command(16'h0101);
    mark_core = core_cycle;
    mark_fabric = fabric_cycle;
    wait (core_cmd_accept);
    $display("INFO: commit to core acknowledge in %0d core cycles", core_cycle - mark_core);
    wait (!status_pending);
    $display("INFO: commit to PENDING clear in %0d fabric cycles", fabric_cycle - mark_fabric);
    wait_clk(2);
    check(accepted_link_count == 16'h0101, "job fields sampled by the core");
    check(accepts == 1, "one acknowledge for one command");

    // Fabric reset while the request is pending: the transfer registers hold
    allow = 1'b0;
    command(16'h0202);
    wait (core_cmd_valid);
    watch_link_count = 16'h0202;
    watching = 1'b1;
    fabric_reset();
    check(!status_pending && status_core_reset, "PENDING clear, CORE_RESET shown while the acknowledge is unknown");
    wait_clk(40);
    check(!core_cmd_valid, "request dropped by the fabric reset");
    check(!status_core_reset, "CORE_RESET clears once the acknowledge is seen low");
    accepts_before = accepts;
    allow = 1'b1;
    wait_clk(40);
    check(accepts == accepts_before, "no command accepted after the request was dropped");
    watching = 1'b0;
    check(!watch_broken, "transfer registers unchanged by the fabric reset");

    // Fabric reset just after the core acknowledged
    command(16'h0303);
    wait (core_cmd_accept);
    watch_link_count = 16'h0303;
    watching = 1'b1;
    #10;
    fabric_reset();
    check(status_core_reset, "fabric waits for the acknowledge after the fabric reset");
    wait (!status_core_reset);
    check(!dut.ack, "acknowledge low when the fabric resumes");
    watching = 1'b0;
    check(!watch_broken, "transfer registers unchanged after the acknowledge");
    command(16'h0404);
    wait (!status_pending);
    wait_clk(2);
    check(accepted_link_count == 16'h0404, "next command carries its own fields");

    // Core reset cuts a pending request
    allow = 1'b0;
    command(16'h0505);
    wait (core_cmd_valid);
    accepts_before = accepts;
    allow = 1'b1;
    #1;
    core_reset_early_n = 1'b0;
    rst_n = 1'b0;
    core_startup = 1'b1;
    wait_clk(10);
    core_reset_early_n = 1'b1;
    wait_clk(1);
    rst_n = 1'b1;
    wait_clk(300);
    core_startup = 1'b0;
    wait_clk(10);
    check(status_aborted && !status_pending, "ABORTED set and PENDING cleared by the core reset");
    wait_clk(100);
    check(accepts == accepts_before, "cut request never accepted after the clear");
    command(16'h0606);
    wait (!status_pending);
    check(!status_aborted, "a new command clears ABORTED");

    // Snapshot
    core_cycles = 32'd1234;
    core_contrib = 32'd56;
    @(posedge hclk);
    #100;
    snap_write = 1'b1;
    @(posedge hclk);
    #100;
    snap_write = 1'b0;
    mark_fabric = fabric_cycle;
    wait (!status_snap_pending);
    $display("INFO: snapshot in %0d fabric cycles", fabric_cycle - mark_fabric);
    check(fabric_cycles == 32'd1234 && fabric_contrib == 32'd56, "snapshot values");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crossing test failed");
    end
    $finish;
  end

endmodule
