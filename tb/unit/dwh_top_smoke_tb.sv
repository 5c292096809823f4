// Top-level smoke test: register access, a small fill, a compute with a few
// links, a drain written during the compute, a snapshot, a core reset that
// cuts a running fill and a fabric reset. Only handshakes, phase ends and
// the tile clocks at the port stages are checked, not the arithmetic.
module dwh_top_smoke_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         link_valid = 1'b0;
  logic         link_ready;
  logic [191:0] link_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [127:0] drain_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CMD         = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] FILL_BASE   = 12'h010;
  localparam logic [11:0] FILL_COUNT  = 12'h014;
  localparam logic [11:0] LINK_COUNT  = 12'h018;
  localparam logic [11:0] TILE_MASK   = 12'h01c;
  localparam logic [11:0] SLICES      = 12'h020;
  localparam logic [11:0] DRAIN_BASE  = 12'h024;
  localparam logic [11:0] DRAIN_COUNT = 12'h028;
  localparam logic [11:0] SNAP        = 12'h02c;
  localparam logic [11:0] CYCLES      = 12'h030;
  localparam logic [11:0] CONTRIB     = 12'h034;

  localparam int PENDING      = 0;
  localparam int CORE_RESET   = 1;
  localparam int ABORTED      = 2;
  localparam int FILL         = 3;
  localparam int COMPUTE      = 4;
  localparam int DRAIN        = 5;
  localparam int CLEAR        = 6;
  localparam int SNAP_PENDING = 8;

  dwh_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #370 clk = ~clk;
  always #1250 hclk = ~hclk;

  int passed = 0;
  int failed = 0;
  int drain_beats = 0;
  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (drain_valid && drain_ready) begin
      drain_beats <= drain_beats + 1;
    end
  end

  // Tile clocks at the port stages
  // A tile's clock must run at every edge where its gather stage loads or
  // passes on a beat, and from the edge after it captures a grant (E) up to
  // E+5, when its scatter stage captures beat 3. A gate lets an edge through
  // when its enable was high in the cycle before.
  logic [11:0][4:0] grant_seen = '0;
  int port_edges = 0;
  int port_misses = 0;

  always @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (dut.ctl_rst_n === 1'b1
          && (dut.xbar_gather_valid[t] || dut.gather_valid[t] || grant_seen[t] != '0)) begin
        port_edges++;
        if (dut.tile_gate_enable[t] !== 1'b1) begin
          port_misses++;
          $display("FAIL: tile %0d clock stopped at a port stage edge, core cycle %0d", t, core_cycle);
        end
      end
      grant_seen[t] <= {grant_seen[t][3:0], dut.scatter_grant[t]};
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (t=%0t)", what, $time);
    end
  endtask

  // Bus tasks start 100 ps after an hclk edge and end 100 ps after the edge
  // that completes the data phase.
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic error,
                     output int waits);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      waits++;
      @(posedge hclk);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    #100;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value,
                           input bit expect_error, input int expect_waits);
    logic [31:0] rdata;
    logic error;
    int waits;
    ahb(1'b1, addr, value, 3'd2, rdata, error, waits);
    check(error == expect_error, $sformatf("write 0x%03x = 0x%0x response %0d", addr, value, error));
    if (!expect_error) begin
      check(waits == expect_waits, $sformatf("write 0x%03x took %0d wait states", addr, waits));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    int waits;
    ahb(1'b0, addr, '0, 3'd2, value, error, waits);
    check(!error && waits == 0, $sformatf("read 0x%03x response %0d waits %0d", addr, error, waits));
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_reg(STATUS, status);
    while (status[bit_index] != level && tries < limit) begin
      read_reg(STATUS, status);
      tries++;
    end
    check(status[bit_index] == level, $sformatf("STATUS[%0d] reached %0d", bit_index, level));
  endtask

  task automatic send_fill(input int beats);
    @(posedge clk);
    #50;
    for (int i = 0; i < beats; i++) begin
      fill_valid = 1'b1;
      fill_data = {8{32'(i + 1)}};
      @(posedge clk);
      while (!fill_ready) @(posedge clk);
      #50;
    end
    fill_valid = 1'b0;
  endtask

  // Forward use only: slice 0 reads input address src and adds to output dst
  task automatic send_link(input logic [10:0] src, input logic [9:0] dst);
    logic [191:0] beat [2];
    beat[0] = {6{32'h0000_4000}};
    beat[1] = '0;
    beat[1][95:0] = {3{32'h0000_4000}};
    beat[1][97:96] = 2'd1;
    beat[1][98] = 1'b1;
    beat[1][109:99] = src;
    beat[1][119:110] = dst;
    @(posedge clk);
    #50;
    for (int i = 0; i < 2; i++) begin
      link_valid = 1'b1;
      link_data = beat[i];
      @(posedge clk);
      while (!link_ready) @(posedge clk);
      #50;
    end
    link_valid = 1'b0;
  endtask

  logic [31:0] value;
  longint      mark;

  initial begin
    #2ms;
    $display("FAIL: timeout");
    $fatal(1, "timeout");
  end

  initial begin
    // The internal reset reaches the port flops on the third edge
    repeat (6) @(posedge clk);
    check(!link_ready && !fill_ready && !drain_valid, "stream ports idle in reset");
    #1000;
    rst_n = 1'b1;
    mark = core_cycle;

    // An AHB transfer in the first cycle after the fabric reset is served
    repeat (3) @(posedge hclk);
    #100;
    ahb_hresetn = 1'b1;
    write_reg(FILL_BASE, 32'h15, 1'b0, 0);
    read_reg(FILL_BASE, value);
    check(value == 32'h15, "FILL_BASE read back after the fabric reset");
    read_reg(STATUS, value);
    check(value[CORE_RESET], "CORE_RESET during the start-up clear");
    write_reg(CMD, 32'd0, 1'b1, 0);

    wait_status(CORE_RESET, 1'b0, 400);
    $display("INFO: start-up reset and clear took %0d core cycles", core_cycle - mark);
    check(core_cycle - mark >= 256, "start-up clear of at least 256 cycles");
    check(!link_ready && !fill_ready && !drain_valid, "stream ports idle after the clear");

    // Register file
    read_reg(ID, value);
    check(value == 32'h4457_4801, "ID");
    read_reg(TILE_MASK, value);
    check(value == 32'hfff, "TILE_MASK reset value");
    read_reg(SLICES, value);
    check(value == 32'd16, "SLICES reset value");
    write_reg(ID, 32'd1, 1'b1, 0);
    write_reg(STATUS, 32'd1, 1'b1, 0);
    write_reg(12'h00c, 32'd1, 1'b1, 0);
    write_reg(SLICES, 32'd7, 1'b1, 0);
    write_reg(SLICES, 32'd17, 1'b1, 0);
    write_reg(SLICES, 32'd8, 1'b0, 1);
    read_reg(SLICES, value);
    check(value == 32'd8, "SLICES written");
    begin
      logic [31:0] rdata;
      logic error;
      int waits;
      ahb(1'b0, STATUS, '0, 3'd0, rdata, error, waits);
      check(error, "byte read refused");
      ahb(1'b0, 12'h040, '0, 3'd2, rdata, error, waits);
      check(error, "read outside the map refused");
    end

    // Fill of four site-slices
    write_reg(FILL_BASE, 32'd0, 1'b0, 0);
    write_reg(FILL_COUNT, 32'd4, 1'b0, 0);
    write_reg(LINK_COUNT, 32'd3, 1'b0, 0);
    write_reg(TILE_MASK, 32'd0, 1'b0, 0);
    write_reg(CMD, 32'd2, 1'b1, 0);
    write_reg(CMD, 32'd1, 1'b0, 1);
    mark = core_cycle;
    wait (dut.u_seq.fill_run);
    $display("INFO: CMD to fill start took %0d core cycles", core_cycle - mark);
    send_fill(6);
    wait_status(FILL, 1'b0, 100);
    wait_status(PENDING, 1'b0, 100);
    check(!fill_ready, "fill_ready low after the fill");

    // Compute with three links, and a drain written while it runs
    write_reg(TILE_MASK, 32'hfff, 1'b0, 0);
    write_reg(CMD, 32'd2, 1'b0, 1);
    wait_status(COMPUTE, 1'b1, 100);
    send_link(11'd0, 10'd0);
    send_link(11'd1, 10'd1);
    write_reg(DRAIN_BASE, 32'd0, 1'b0, 0);
    write_reg(DRAIN_COUNT, 32'd4, 1'b0, 0);
    write_reg(CMD, 32'd3, 1'b0, 1);
    repeat (4) begin
      read_reg(STATUS, value);
      check(value[PENDING] && value[COMPUTE] && !value[DRAIN], "drain held while compute runs");
    end
    check(!dut.u_cdc.ack, "drain not acknowledged while compute runs");
    send_link(11'd2, 10'd2);
    @(posedge clk);
    @(posedge clk);
    check(!link_ready, "link_ready low after LINK_COUNT links");
    wait_status(COMPUTE, 1'b0, 400);
    wait_status(PENDING, 1'b0, 100);
    wait_status(DRAIN, 1'b0, 100);
    check(drain_beats == 12, $sformatf("drain sent %0d beats", drain_beats));

    // Snapshot
    write_reg(SNAP, 32'd1, 1'b0, 0);
    wait_status(SNAP_PENDING, 1'b0, 20);
    read_reg(CONTRIB, value);
    check(value == 32'd24, $sformatf("CONTRIB = %0d", value));
    read_reg(CYCLES, value);
    check(value > 32'd0, $sformatf("CYCLES = %0d", value));
    $display("INFO: CYCLES %0d for three links of 8 slices", value);

    // A core reset cuts a running fill
    write_reg(FILL_COUNT, 32'd2, 1'b0, 0);
    write_reg(CMD, 32'd1, 1'b0, 1);
    wait_status(FILL, 1'b1, 100);
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #50;
    rst_n = 1'b1;
    wait_status(CORE_RESET, 1'b1, 20);
    check(!fill_ready && !link_ready && !drain_valid, "stream ports idle in the core reset");
    wait_status(CORE_RESET, 1'b0, 400);
    read_reg(STATUS, value);
    check(value[ABORTED] && !value[PENDING] && !value[FILL], $sformatf("fill aborted, STATUS 0x%0x", value));
    write_reg(CMD, 32'd0, 1'b0, 1);
    read_reg(STATUS, value);
    check(!value[ABORTED] && value[PENDING], "new command clears ABORTED");
    wait_status(CLEAR, 1'b1, 100);
    wait_status(CLEAR, 1'b0, 400);

    // A fabric reset returns the registers to their reset values
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    #100;
    ahb_hresetn = 1'b1;
    read_reg(STATUS, value);
    check(value == 32'h2, $sformatf("STATUS 0x%0x after the fabric reset", value));
    read_reg(SLICES, value);
    check(value == 32'd16, "SLICES after the fabric reset");
    wait_status(CORE_RESET, 1'b0, 20);

    check(port_edges > 0 && port_misses == 0,
          $sformatf("tile clocks ran at %0d of %0d port stage edges", port_edges - port_misses, port_edges));

    $display("INFO: finished at %0t ps, core cycle %0d", $time, core_cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

endmodule
