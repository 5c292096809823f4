`timescale 1ns/1ps

// Self-checking top-level testbench of dwh_top
module dwh_tb;
  import dwh_tb_pkg::*;

  // Clocks

  real clk_period_ns = 0.7407;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint clk_count = 0;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_time = clk_period_ns / 2.0;
    low_time = clk_period_ns - high_time;
    core_half_period_ns = high_time;
    #0.2;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // hclk starts out of phase with clk; the two clocks are asynchronous.
  // hclk_hold stops it low, on its own time grid.
  bit hclk_hold = 1'b0;

  initial begin
    #0.93;
    forever begin
      #1.25;
      if (hclk || !hclk_hold)
        hclk = ~hclk;
    end
  end

  // Design under test

  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         link_valid = 1'b0;
  logic         link_ready;
  logic [191:0] link_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic [127:0] drain_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Results

  int error_count = 0;
  string test_name = "workload";

  function automatic void finish_run();
    error_count += check_errors;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  always @(posedge clk)
    clk_count <= clk_count + 1;

  // Reference state

  logic [383:0] input_word [INPUT_WORDS];
  bit           input_known [INPUT_WORDS];
  int           accumulator [OUTPUT_WORDS][REALS];
  bit           output_touched [OUTPUT_WORDS];

  // Shadow of the job registers, as the bench last wrote them
  int shadow_fill_base = 0;
  int shadow_fill_count = 0;
  int shadow_link_count = 0;
  int shadow_tile_mask = 'hFFF;
  int shadow_slices = 16;
  int shadow_drain_base = 0;
  int shadow_drain_count = 0;

  // Expected phases, oldest first

  typedef struct {
    int order;
    int base;
    int count;
    int beats_total;
    int beats_done;
    longint command_cycle;
  } fill_job_t;

  typedef struct {
    int     order;
    int     link_count;
    int     slices;
    int     links_done;
    int     contributions;
    longint first_beat_cycle;
    longint first_beat1_cycle;
    longint last_beat1_cycle;
    longint end_cycle;
    realtime first_beat_time;
  } compute_job_t;

  typedef struct {
    int order;
    int base;
    int count;
    int words_done;
    int beat;
    int saturated;
  } drain_job_t;

  // A fill written while another fill runs waits in the core and starts as
  // soon as that one has written its last word. Its fill_ready rises at the
  // fifth clk edge after the last beat of the fill ahead. The command must
  // have reached the core well before then, hence the margin.
  localparam int QUEUED_FILL_EDGES = 5;
  localparam int QUEUED_FILL_MARGIN = 24;

  longint       queued_fill_ready_cycle = 0;
  int           queued_fill_starts = 0;

  fill_job_t    fill_jobs [$];
  compute_job_t compute_jobs [$];
  drain_job_t   drain_jobs [$];
  compute_job_t last_compute;
  // The last compute phase that has ended, which a snapshot reports; after a
  // core reset, none until one ends
  compute_job_t ended_compute;
  bit           ended_after_reset = 1'b1;
  bit           last_compute_open = 1'b0;
  logic [383:0] fill_pending_words [$];
  int           command_order = 0;
  bit           link_beat0_held = 1'b0;
  logic [191:0] link_beat0;

  // Clipped reals of the last drain to start, as the core counts them once
  // its beats have left, and the fabric's copy that SATURATED reads
  int drain_saturated = 0;
  int snapshot_saturated = 0;

  // Beats of the drain in progress, each with its clk edge and the count up
  // to and including it
  typedef struct {
    longint edge_ps;
    int     total;
  } drain_sent_t;

  drain_sent_t drain_sent [$];
  int          drain_sent_order = 0;
  longint      clk_rise_ps = 0;

  // $realtime goes through a variable: inside an expression, Verilator
  // 5.046 gives it in whole ns.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk)
    clk_rise_ps = now_ps();

  function automatic void clear_accumulators();
    for (int address = 0; address < OUTPUT_WORDS; address++) begin
      for (int k = 0; k < REALS; k++)
        accumulator[address][k] = 0;
      output_touched[address] = 1'b0;
    end
  endfunction

  // Adds a link's contributions to the model and returns how many there were
  function automatic int apply_link(link_t link, int slices);
    descriptor_t descriptor;
    int result [REALS];
    int contributions;
    contributions = 0;
    descriptor = reference::link_descriptor(link);
    for (int s = 0; s < slices; s++) begin
      for (int use_index = 0; use_index < 2; use_index++) begin
        int source;
        int destination;
        bit backward;
        backward = use_index == 1;
        if (backward ? !descriptor.bwd_en : !descriptor.fwd_en)
          continue;
        source = ((backward ? int'(descriptor.bwd_src) : int'(descriptor.fwd_src)) + s) % INPUT_WORDS;
        destination = ((backward ? int'(descriptor.bwd_dst) : int'(descriptor.fwd_dst)) + s) % OUTPUT_WORDS;
        if (!input_known[source])
          fail($sformatf("bench: link reads input address %0d, which holds no known word", source));
        reference::contribution(link, input_word[source], backward, result);
        for (int k = 0; k < REALS; k++)
          accumulator[destination][k] = reference::wrap20(longint'(accumulator[destination][k]) + longint'(result[k]));
        output_touched[destination] = 1'b1;
        contributions++;
      end
    end
    return contributions;
  endfunction

  // Accepted beats

  function automatic void link_accept(logic [191:0] data);
    link_t link;
    if (compute_jobs.size() == 0) begin
      fail("link beat accepted with no compute phase expecting it");
      return;
    end
    foreach (fill_jobs[i])
      if (fill_jobs[i].order < compute_jobs[0].order)
        fail("link beat accepted before the fill phase ahead of the compute ended");
    foreach (drain_jobs[i])
      if (drain_jobs[i].order < compute_jobs[0].order)
        fail("link beat accepted before the drain phase ahead of the compute ended");
    if (!link_beat0_held) begin
      if (compute_jobs[0].links_done == 0) begin
        compute_jobs[0].first_beat_cycle = clk_count;
        compute_jobs[0].first_beat_time = $realtime;
      end
      link_beat0 = data;
      link_beat0_held = 1'b1;
      return;
    end
    link_beat0_held = 1'b0;
    link.beat0 = link_beat0;
    link.beat1 = data;
    if (compute_jobs[0].links_done == 0)
      compute_jobs[0].first_beat1_cycle = clk_count;
    compute_jobs[0].last_beat1_cycle = clk_count;
    compute_jobs[0].contributions += apply_link(link, compute_jobs[0].slices);
    compute_jobs[0].links_done++;
    if (compute_jobs[0].links_done == compute_jobs[0].link_count) begin
      last_compute = compute_jobs[0];
      last_compute_open = 1'b1;
      void'(compute_jobs.pop_front());
    end
  endfunction

  function automatic void fill_accept();
    if (fill_jobs.size() == 0) begin
      fail("fill beat accepted with no fill phase expecting it");
      return;
    end
    foreach (compute_jobs[i])
      if (compute_jobs[i].order < fill_jobs[0].order)
        fail("fill beat accepted while the compute phase ahead of it still takes links");
    fill_jobs[0].beats_done++;
    if (fill_jobs[0].beats_done == fill_jobs[0].beats_total) begin
      if (fill_jobs.size() > 1 && fill_jobs[1].order == fill_jobs[0].order + 1 &&
          clk_count - fill_jobs[1].command_cycle >= QUEUED_FILL_MARGIN)
        queued_fill_ready_cycle = clk_count + QUEUED_FILL_EDGES;
      for (int i = 0; i < fill_jobs[0].count; i++) begin
        int address;
        address = (fill_jobs[0].base + i) % INPUT_WORDS;
        input_word[address] = fill_pending_words.pop_front();
        input_known[address] = 1'b1;
      end
      void'(fill_jobs.pop_front());
    end
  endfunction

  function automatic void drain_accept(logic [127:0] data);
    int address;
    logic [127:0] expected;
    if (drain_jobs.size() == 0) begin
      fail("drain beat sent with no drain phase expecting it");
      return;
    end
    foreach (compute_jobs[i])
      if (compute_jobs[i].order < drain_jobs[0].order)
        fail("drain beat sent while the compute phase ahead of it still takes links");
    address = (drain_jobs[0].base + drain_jobs[0].words_done) % OUTPUT_WORDS;
    expected = reference::drain_beat(accumulator[address], drain_jobs[0].beat);
    if (data !== expected)
      fail($sformatf("drain word at output address %0d beat %0d: got %h, expected %h",
                     address, drain_jobs[0].beat, data, expected));
    if (drain_jobs[0].words_done == 0 && drain_jobs[0].beat == 0) begin
      drain_sent.delete();
      drain_sent_order = drain_jobs[0].order;
    end
    drain_jobs[0].saturated += reference::drain_clipped(accumulator[address], drain_jobs[0].beat);
    drain_saturated = drain_jobs[0].saturated;
    drain_sent.push_back('{clk_rise_ps, drain_saturated});
    drain_jobs[0].beat++;
    if (drain_jobs[0].beat == 3) begin
      for (int k = 0; k < REALS; k++)
        accumulator[address][k] = 0;
      output_touched[address] = 1'b0;
      drain_jobs[0].beat = 0;
      drain_jobs[0].words_done++;
      if (drain_jobs[0].words_done == drain_jobs[0].count) begin
        void'(drain_jobs.pop_front());
        // A drain of no words that waited behind this one starts next, and
        // its start clears the count
        while (drain_jobs.size() != 0 && drain_jobs[0].count == 0) begin
          void'(drain_jobs.pop_front());
          drain_saturated = 0;
        end
      end
    end
  endfunction

  // Stream drivers. Every stream input changes on the falling edge of clk, and
  // the outputs read there are the values the next rising edge will see.
  // Data carries random values while valid is low.

  logic [191:0] link_queue [$];
  logic [255:0] fill_queue [$];
  int  link_stall_percent = 0;
  int  fill_stall_percent = 0;
  int  drain_stall_percent = 0;
  bit  link_pause = 1'b0;
  bit  fill_pause = 1'b0;
  bit  drain_pause = 1'b0;
  bit  offer_in_reset = 1'b0;
  longint link_gap_cycles = 0;
  longint link_hold_until = 0;
  bit  link_fire = 1'b0;
  bit  fill_fire = 1'b0;
  bit  drain_fire = 1'b0;
  logic [127:0] drain_sample;
  bit  drain_held = 1'b0;
  logic [127:0] drain_held_data;
  int  reset_edges = 0;
  longint quiet_until = 0;
  bit  expect_ports_idle = 1'b0;
  bit  monitors_on = 1'b0;

  function automatic bit may_offer();
    return rst_n || (offer_in_reset && reset_edges >= 1);
  endfunction

  always @(negedge clk) begin
    if (link_fire) begin
      link_accept(link_data);
      void'(link_queue.pop_front());
      if (link_gap_cycles != 0 && !link_beat0_held)
        link_hold_until = clk_count + link_gap_cycles;
    end
    if (!may_offer()) begin
      link_valid = 1'b0;
    end else if (!link_valid || link_fire) begin
      if (link_queue.size() != 0 && !link_pause && clk_count >= link_hold_until &&
          int'($urandom_range(99)) >= link_stall_percent) begin
        link_valid = 1'b1;
        link_data = link_queue[0];
      end else begin
        link_valid = 1'b0;
        link_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    link_fire = link_valid && (link_ready === 1'b1);
  end

  always @(negedge clk) begin
    if (fill_fire) begin
      fill_accept();
      void'(fill_queue.pop_front());
    end
    if (!may_offer()) begin
      fill_valid = 1'b0;
    end else if (!fill_valid || fill_fire) begin
      if (fill_queue.size() != 0 && !fill_pause && int'($urandom_range(99)) >= fill_stall_percent) begin
        fill_valid = 1'b1;
        fill_data = fill_queue[0];
      end else begin
        fill_valid = 1'b0;
        fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    fill_fire = fill_valid && (fill_ready === 1'b1);
  end

  always @(negedge clk) begin
    if (drain_fire)
      drain_accept(drain_sample);
    if (monitors_on && drain_held && rst_n && reset_edges == 0) begin
      if (drain_valid !== 1'b1)
        fail("drain_valid withdrawn before its transfer");
      else if (drain_data !== drain_held_data)
        fail("drain_data changed before its transfer");
    end
    if (!may_offer())
      drain_ready = 1'b0;
    else
      drain_ready = !drain_pause && int'($urandom_range(99)) >= drain_stall_percent;
    drain_fire = (drain_valid === 1'b1) && drain_ready;
    drain_sample = drain_data;
    drain_held = (drain_valid === 1'b1) && !drain_ready;
    drain_held_data = drain_data;
  end

  // Transfers at the edge just before a core reset belong to the phase that
  // the reset cuts, so they are settled before the expectations are dropped.
  function automatic void settle_transfers();
    if (link_fire) begin
      link_accept(link_data);
      void'(link_queue.pop_front());
    end
    if (fill_fire) begin
      fill_accept();
      void'(fill_queue.pop_front());
    end
    if (drain_fire)
      drain_accept(drain_sample);
    link_fire = 1'b0;
    fill_fire = 1'b0;
    drain_fire = 1'b0;
    drain_held = 1'b0;
  endfunction

  // Reset and idle monitors

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      quiet_until <= clk_count + 256;
    end else begin
      reset_edges <= 0;
    end
  end

  // Reset windows of the clock gate checks
  // The core window opens some edges after the reset has taken effect, once
  // the reset registers in front of the tiles and the tiles' own input flops
  // have passed it on. ahb_hresetn reaches the fabric's gates directly.
  localparam int GATE_RESET_EDGES = 4;

  always @(posedge clk)
    core_reset_held <= !rst_n && reset_edges >= GATE_RESET_EDGES;

  always begin
    fabric_reset_held = !ahb_hresetn;
    @(ahb_hresetn);
  end

  // The core reset takes effect at the third rising edge after rst_n falls,
  // so a port may still be ready before it. From the falling edge after that
  // one until 256 cycles past the release, none may be.
  always @(negedge clk) begin
    if (monitors_on) begin
      bit quiet;
      bit known;
      quiet = (!rst_n && reset_edges >= 3) || (rst_n && clk_count <= quiet_until);
      known = rst_n || reset_edges >= 3;
      if (quiet) begin
        if (link_ready === 1'b1 || (known && link_ready !== 1'b0))
          fail($sformatf("link_ready is %b during core reset or its clear", link_ready));
        if (fill_ready === 1'b1 || (known && fill_ready !== 1'b0))
          fail($sformatf("fill_ready is %b during core reset or its clear", fill_ready));
        if (drain_valid === 1'b1 || (known && drain_valid !== 1'b0))
          fail($sformatf("drain_valid is %b during core reset or its clear", drain_valid));
      end
      if (expect_ports_idle) begin
        if (link_ready !== 1'b0)
          fail("link_ready high with no compute phase");
        if (fill_ready !== 1'b0)
          fail("fill_ready high with no fill phase");
        if (drain_valid !== 1'b0)
          fail("drain_valid high with no drain phase");
      end
      if (rst_n && (link_ready === 1'bx || fill_ready === 1'bx || drain_valid === 1'bx))
        fail("unknown stream control output after reset");
    end
  end

  // Start of a waiting fill
  always @(negedge clk) begin
    if (queued_fill_ready_cycle != 0) begin
      if (!rst_n) begin
        queued_fill_ready_cycle = 0;
      end else if (clk_count < queued_fill_ready_cycle) begin
        if (fill_ready !== 1'b0)
          fail($sformatf("fill_ready is %b %0d cycles after the last beat of the fill ahead of a waiting fill",
                         fill_ready, QUEUED_FILL_EDGES - (queued_fill_ready_cycle - clk_count)));
      end else begin
        if (fill_ready !== 1'b1)
          fail($sformatf("fill_ready is %b %0d cycles after the last beat of the fill ahead of a waiting fill",
                         fill_ready, QUEUED_FILL_EDGES));
        queued_fill_ready_cycle = 0;
        queued_fill_starts++;
      end
    end
  end

  // End of the clear after a core reset
  // The core drops its CORE_RESET level at the 279th clk edge after rst_n
  // rises. The fabric takes that level through two hclk flops, so every
  // STATUS read addressed up to the second hclk edge after it still shows
  // CORE_RESET. An hclk edge at the same instant counts as the first. With
  // hclk stopped through the clear the fabric never saw the reset, and
  // nothing is checked.
  localparam int CLEAR_END_EDGES = 279;

  int      release_edges = -1;
  int      hclk_edges_in_clear = 0;
  int      hclk_edges_after_clear = 0;
  realtime last_hclk_rise = -1.0;
  bit      status_must_show_reset = 1'b0;
  int      status_reads_at_limit = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      hclk_edges_in_clear = 0;
      hclk_edges_after_clear = 0;
    end else if (release_edges >= 0 && release_edges < CLEAR_END_EDGES) begin
      release_edges++;
      if (release_edges == CLEAR_END_EDGES && last_hclk_rise == $realtime)
        hclk_edges_after_clear = 1;
    end
  end

  always @(posedge hclk) begin
    bit status_read;
    if (release_edges == CLEAR_END_EDGES && hclk_edges_after_clear < 3)
      hclk_edges_after_clear++;
    else if (rst_n && release_edges >= 0)
      hclk_edges_in_clear++;
    last_hclk_rise = $realtime;
    status_read = ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite &&
                  ahb_hsize == 3'd2 && ahb_haddr == REG_STATUS;
    status_must_show_reset = status_read && ahb_hresetn && rst_n && release_edges >= 0 &&
                             hclk_edges_in_clear >= 2 && hclk_edges_after_clear <= 2;
    if (status_must_show_reset && hclk_edges_after_clear == 2)
      status_reads_at_limit++;
  end

  always @(negedge hclk) begin
    if (status_must_show_reset && ahb_hrdata[STATUS_CORE_RESET] !== 1'b1)
      fail($sformatf("STATUS %h read %0d hclk edges after the clear that follows the core reset, before CORE_RESET may clear",
                     ahb_hrdata, hclk_edges_after_clear));
    status_must_show_reset = 1'b0;
  end

  // AHB-Lite master. Bus signals change on the falling edge of hclk; the bench
  // stands in for the interconnect and drives ahb_hready itself.

  typedef struct {
    bit          select;
    bit [1:0]    trans;
    bit          write;
    bit [2:0]    size;
    bit [11:0]   address;
    bit [31:0]   wdata;
    int          foreign_wait;
    bit          error;
    logic [31:0] rdata;
    bit          done;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] wdata = 0,
                                     bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_op_t op;
    op.select = select;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.address = address;
    op.wdata = wdata;
    op.foreign_wait = 0;
    op.error = 1'b0;
    op.rdata = '0;
    op.done = 1'b0;
    return op;
  endfunction

  function automatic bit ahb_has_data_phase(ahb_op_t op);
    return op.select || op.trans[1];
  endfunction

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom);
  endtask

  // The master runs ahb_ops as one pipelined sequence and answers on the
  // falling edge before the last response completes. It is a process of its
  // own, and polls STATUS by itself, so that every register access in the
  // tests stays a short call.
  bit ahb_request = 1'b0;
  bit ahb_release_reset = 1'b0;
  bit ahb_single_request = 1'b0;
  bit ahb_single_write;
  bit [11:0] ahb_single_address;
  bit [31:0] ahb_single_wdata;
  bit ahb_register_command = 1'b0;
  bit ahb_poll_request = 1'b0;
  bit [31:0] ahb_poll_mask;
  bit [31:0] ahb_poll_value;
  int ahb_poll_limit;
  bit ahb_poll_met;
  bit [31:0] ahb_poll_status;

  task automatic ahb_run(input bit release_reset = 1'b0);
    ahb_release_reset = release_reset;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_single(bit write, bit [11:0] address, bit [31:0] wdata);
    ahb_single_write = write;
    ahb_single_address = address;
    ahb_single_wdata = wdata;
    ahb_single_request = 1'b1;
    ahb_run();
  endtask

  task automatic ahb_sequence();
    int next;
    int address_index;
    int data_index;
    int foreign_left;
    int guard;
    bit error_first;
    bit bus_ready;
    int waits;
    int checked_waits;
    next = 0;
    waits = 0;
    address_index = -1;
    data_index = -1;
    foreign_left = 0;
    guard = 0;
    error_first = 1'b0;
    while (next < ahb_ops.size() || data_index >= 0 || address_index >= 0) begin
      @(negedge hclk);
      if (ahb_release_reset) begin
        ahb_hresetn = 1'b1;
        ahb_release_reset = 1'b0;
      end
      guard++;
      if (guard > 8 * ahb_ops.size() + 16) begin
        fail("AHB watchdog: the transfer sequence did not complete");
        break;
      end

      // ready of the coming edge
      if (data_index >= 0 && ahb_ops[data_index].select) begin
        bus_ready = ahb_hreadyout === 1'b1;
      end else if (data_index >= 0) begin
        bus_ready = foreign_left == 0;
      end else begin
        bus_ready = 1'b1;
        if (ahb_hreadyout !== 1'b1)
          fail($sformatf("ahb_hreadyout is %b with no transfer in its data phase", ahb_hreadyout));
      end
      ahb_hready = bus_ready;

      // data phase
      // Writes of SLICES and CMD take exactly one OKAY wait state before a
      // response that depends on the write data. A refusal known from the
      // address phase (size, PENDING, CORE_RESET) comes without it.
      checked_waits = (data_index >= 0 && ahb_ops[data_index].write &&
                       (ahb_ops[data_index].address == 12'h020 || ahb_ops[data_index].address == 12'h004)) ? 1 : 0;
      if (data_index >= 0) begin
        ahb_hwdata = ahb_ops[data_index].write ? ahb_ops[data_index].wdata : 32'($urandom);
        if (ahb_ops[data_index].select) begin
          if (bus_ready) begin
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
              fail("ahb_hresp unknown");
            if (error_first && ahb_hresp !== 1'b1)
              fail($sformatf("ERROR response at %h lost its second cycle", ahb_ops[data_index].address));
            if (!error_first && ahb_hresp === 1'b1)
              fail($sformatf("ERROR response at %h without its first cycle with ahb_hreadyout low",
                             ahb_ops[data_index].address));
            if (ahb_hresp === 1'b1 && waits != checked_waits + 1 && waits != 1)
              fail($sformatf("ERROR response at %h took %0d cycles", ahb_ops[data_index].address, waits + 1));
            if (ahb_hresp === 1'b0 && waits != checked_waits)
              fail($sformatf("%0d wait states on an OKAY response to %s %h", waits,
                             ahb_ops[data_index].write ? "a write of" : "a read of", ahb_ops[data_index].address));
            ahb_ops[data_index].error = ahb_hresp === 1'b1;
            ahb_ops[data_index].rdata = ahb_hrdata;
            ahb_ops[data_index].done = 1'b1;
            error_first = 1'b0;
            waits = 0;
          end else begin
            if (error_first)
              fail("ahb_hreadyout low after the first cycle of an ERROR response");
            error_first = ahb_hresp === 1'b1;
            waits++;
          end
        end else if (!bus_ready) begin
          foreign_left--;
        end
      end

      // address phase of the coming edge
      if (address_index < 0 && next < ahb_ops.size()) begin
        address_index = next;
        next++;
      end
      if (address_index >= 0) begin
        ahb_hsel = ahb_ops[address_index].select;
        ahb_htrans = ahb_ops[address_index].trans;
        ahb_hwrite = ahb_ops[address_index].write;
        ahb_hsize = ahb_ops[address_index].size;
        ahb_haddr = ahb_ops[address_index].address;
        ahb_hburst = 3'($urandom);
        ahb_hprot = 4'($urandom);
      end else begin
        ahb_drive_idle();
      end

      if (bus_ready) begin
        if (data_index >= 0 && ahb_ops[data_index].select && !ahb_ops[data_index].done)
          fail("bench: AHB data phase left without a response");
        data_index = -1;
        if (address_index >= 0 && ahb_has_data_phase(ahb_ops[address_index])) begin
          data_index = address_index;
          foreign_left = ahb_ops[address_index].foreign_wait;
        end
        address_index = -1;
      end
    end
    ahb_drive_idle();

    // job registers and commands as the design took them
    foreach (ahb_ops[i])
      if (ahb_ops[i].done && ahb_ops[i].write && !ahb_ops[i].error) begin
        shadow_write(ahb_ops[i].address, ahb_ops[i].wdata);
        if (ahb_register_command && ahb_ops[i].address == REG_CMD)
          register_command(int'(ahb_ops[i].wdata[1:0]));
      end
  endtask

  initial forever begin
    wait (ahb_request);
    if (ahb_poll_request) begin
      ahb_poll_met = 1'b0;
      for (int reads = 0; reads < ahb_poll_limit && !ahb_poll_met; reads++) begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
        ahb_sequence();
        ahb_poll_status = ahb_ops[0].rdata;
        if (ahb_ops[0].error || $isunknown(ahb_ops[0].rdata))
          fail($sformatf("STATUS read gave %s, %h", ahb_ops[0].error ? "ERROR" : "OKAY", ahb_poll_status));
        ahb_poll_met = (ahb_poll_status & ahb_poll_mask) == ahb_poll_value;
      end
      ahb_poll_request = 1'b0;
    end else begin
      if (ahb_single_request) begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(ahb_single_write, ahb_single_address, ahb_single_wdata));
        ahb_single_request = 1'b0;
      end
      ahb_sequence();
    end
    ahb_register_command = 1'b0;
    ahb_request = 1'b0;
  end

  // Reads STATUS until its masked bits equal value
  task automatic poll_status(bit [31:0] mask, bit [31:0] value, int max_reads, string what);
    ahb_poll_mask = mask;
    ahb_poll_value = value;
    ahb_poll_limit = max_reads;
    ahb_poll_request = 1'b1;
    ahb_run();
    if (!ahb_poll_met) begin
      fail($sformatf("watchdog: %s (STATUS %h)", what, ahb_poll_status));
      finish_run();
    end
  endtask

  function automatic void shadow_write(bit [11:0] address, bit [31:0] data);
    case (address)
      REG_FILL_BASE:   shadow_fill_base = int'(data[10:0]);
      REG_FILL_COUNT:  shadow_fill_count = int'(data[11:0]);
      REG_LINK_COUNT:  shadow_link_count = int'(data[15:0]);
      REG_TILE_MASK:   shadow_tile_mask = int'(data[11:0]);
      REG_SLICES:      shadow_slices = int'(data[4:0]);
      REG_DRAIN_BASE:  shadow_drain_base = int'(data[9:0]);
      REG_DRAIN_COUNT: shadow_drain_count = int'(data[10:0]);
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_fill_base = 0;
    shadow_fill_count = 0;
    shadow_link_count = 0;
    shadow_tile_mask = 'hFFF;
    shadow_slices = 16;
    shadow_drain_base = 0;
    shadow_drain_count = 0;
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    ahb_single(1'b1, address, data);
    if (ahb_ops[0].error != expect_error)
      fail($sformatf("write of %h to %h: %s response, expected %s", data, address,
                     ahb_ops[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(bit [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_single(1'b0, address, 0);
    if (ahb_ops[0].error != expect_error)
      fail($sformatf("read of %h: %s response, expected %s", address,
                     ahb_ops[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    data = ahb_ops[0].rdata;
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic read_status(output bit [31:0] status);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if ($isunknown(data))
      fail($sformatf("STATUS has unknown bits: %b", data));
    status = data;
  endtask

  task automatic wait_status(int bit_index, bit value, int max_reads, string what);
    poll_status(32'd1 << bit_index, 32'(value) << bit_index, max_reads, what);
  endtask

  // Commands

  function automatic void register_command(int command);
    command_order++;
    case (command)
      CMD_CLEAR: clear_accumulators();
      CMD_FILL:
        if (shadow_fill_count != 0) begin
          fill_job_t job;
          job.order = command_order;
          job.base = shadow_fill_base;
          job.count = shadow_fill_count;
          job.beats_total = (3 * shadow_fill_count + 1) / 2;
          job.beats_done = 0;
          job.command_cycle = clk_count;
          fill_jobs.push_back(job);
        end
      CMD_COMPUTE: begin
        compute_job_t job;
        job.order = command_order;
        job.link_count = shadow_link_count;
        job.slices = shadow_slices;
        job.links_done = 0;
        job.contributions = 0;
        job.first_beat_cycle = 0;
        job.first_beat1_cycle = 0;
        job.last_beat1_cycle = 0;
        job.end_cycle = 0;
        job.first_beat_time = 0;
        if (shadow_link_count != 0)
          compute_jobs.push_back(job);
        else begin
          last_compute = job;
          last_compute_open = 1'b1;
        end
      end
      default: begin
        drain_job_t job;
        job.order = command_order;
        job.base = shadow_drain_base;
        job.count = shadow_drain_count;
        job.words_done = 0;
        job.beat = 0;
        job.saturated = 0;
        if (shadow_drain_count != 0 || drain_jobs.size() != 0)
          drain_jobs.push_back(job);
        else
          drain_saturated = 0;
      end
    endcase
  endfunction

  task automatic wait_not_pending();
    wait_status(STATUS_PENDING, 1'b0, 4000, "command still pending");
  endtask

  // The expectation is registered on the falling edge before the write's
  // response completes, which is before the request can reach the core.
  task automatic command(int command, bit wait_free = 1'b1);
    if (wait_free)
      wait_not_pending();
    ahb_register_command = 1'b1;
    reg_write(REG_CMD, command);
  endtask

  // Data generation

  int value_mode = 0;

  function automatic logic [383:0] random_word();
    return reference::random_word(value_mode);
  endfunction

  function automatic link_t random_link(descriptor_t descriptor);
    return reference::random_link(descriptor, value_mode);
  endfunction

  function automatic descriptor_t make_descriptor(int mu, bit fwd_en, int fwd_src, int fwd_dst,
                                                  bit bwd_en, int bwd_src, int bwd_dst);
    return reference::make_descriptor(mu, fwd_en, fwd_src, fwd_dst, bwd_en, bwd_src, bwd_dst);
  endfunction

  function automatic void queue_fill(logic [383:0] words [$]);
    for (int i = 0; i < words.size(); i += 2) begin
      fill_pending_words.push_back(words[i]);
      if (i + 1 < words.size()) begin
        fill_pending_words.push_back(words[i+1]);
        for (int position = 0; position < 3; position++)
          fill_queue.push_back(reference::fill_beat(words[i], words[i+1], position, '0));
      end else begin
        fill_queue.push_back(reference::fill_beat(words[i], '0, 0, '0));
        fill_queue.push_back(reference::fill_beat(words[i], '0, 3, 128'({$urandom, $urandom, $urandom, $urandom})));
      end
    end
  endfunction

  function automatic void queue_link(link_t link);
    link_queue.push_back(link.beat0);
    link_queue.push_back(link.beat1);
  endfunction

  // Phase helpers with their watchdogs

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_fill(int base, logic [383:0] words [$]);
    reg_write(REG_FILL_BASE, base);
    reg_write(REG_FILL_COUNT, words.size());
    queue_fill(words);
    command(CMD_FILL);
  endtask

  task automatic wait_fill_done();
    int limit;
    limit = 4000;
    foreach (fill_jobs[i])
      limit += 8 * fill_jobs[i].beats_total;
    for (int cycle = 0; fill_jobs.size() != 0; cycle++) begin
      if (cycle > limit) begin
        fail($sformatf("watchdog: fill phase did not take its beats (%0d of %0d)",
                       fill_jobs[0].beats_done, fill_jobs[0].beats_total));
        finish_run();
      end
      @(negedge clk);
    end
    wait_status(STATUS_PENDING, 1'b0, 2000, "command still pending after the fill");
    wait_status(STATUS_FILL, 1'b0, 200, "FILL status still set after the last beat");
  endtask

  // already_queued counts links that wait on the stream from an earlier phase
  task automatic start_compute(link_t links [$], int mask, int slices, int already_queued = 0);
    reg_write(REG_LINK_COUNT, links.size() + already_queued);
    reg_write(REG_TILE_MASK, mask);
    reg_write(REG_SLICES, slices);
    foreach (links[i])
      queue_link(links[i]);
    command(CMD_COMPUTE);
  endtask

  task automatic wait_links_accepted(int count);
    for (int cycle = 0; compute_jobs.size() != 0 && compute_jobs[0].links_done < count; cycle++) begin
      if (cycle > 20000 + 400 * count) begin
        fail($sformatf("watchdog: only %0d links accepted, waiting for %0d", compute_jobs[0].links_done, count));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // Waits until the running fill has taken fill_beats beats and the running
  // drain has sent drain_words words
  task automatic wait_progress(int fill_beats, int drain_words);
    for (int cycle = 0; ; cycle++) begin
      if ((fill_jobs.size() == 0 || fill_jobs[0].beats_done >= fill_beats) &&
          (drain_jobs.size() == 0 || drain_jobs[0].words_done >= drain_words))
        break;
      if (cycle > 4000 + 8 * fill_beats + 12 * drain_words) begin
        fail("watchdog: fill or drain made no progress");
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_compute_done();
    int limit;
    limit = 20000;
    foreach (compute_jobs[i])
      limit += 4 * (compute_jobs[i].link_count - compute_jobs[i].links_done) * compute_jobs[i].slices * 18 + 400;
    for (int cycle = 0; compute_jobs.size() != 0; cycle++) begin
      if (cycle > limit) begin
        fail($sformatf("watchdog: compute phase stopped taking links (%0d of %0d)",
                       compute_jobs[0].links_done, compute_jobs[0].link_count));
        finish_run();
      end
      @(negedge clk);
    end
    poll_status((32'd1 << STATUS_PENDING) | (32'd1 << STATUS_COMPUTE), 0, 3000,
                "compute phase did not end after its last link");
    last_compute.end_cycle = clk_count;
    ended_compute = last_compute;
    ended_after_reset = 1'b0;
    last_compute_open = 1'b0;
  endtask

  task automatic start_drain(int base, int count);
    reg_write(REG_DRAIN_BASE, base);
    reg_write(REG_DRAIN_COUNT, count);
    command(CMD_DRAIN);
  endtask

  task automatic wait_drain_done();
    int limit;
    limit = 6000;
    foreach (drain_jobs[i])
      limit += 12 * drain_jobs[i].count;
    for (int cycle = 0; drain_jobs.size() != 0; cycle++) begin
      if (cycle > limit) begin
        fail($sformatf("watchdog: drain phase stopped sending (%0d of %0d words)",
                       drain_jobs[0].words_done, drain_jobs[0].count));
        finish_run();
      end
      @(negedge clk);
    end
    wait_status(STATUS_PENDING, 1'b0, 2000, "command still pending after the drain");
    wait_status(STATUS_DRAIN, 1'b0, 200, "DRAIN status still set after the last word");
    check_saturated("after the drain");
  endtask

  task automatic drain_range(int base, int count);
    start_drain(base, count);
    wait_drain_done();
  endtask

  // Drains every output word that holds a contribution, in runs
  task automatic drain_touched();
    int address;
    address = 0;
    while (address < OUTPUT_WORDS) begin
      if (output_touched[address]) begin
        int length;
        length = 0;
        while (address + length < OUTPUT_WORDS && output_touched[address+length])
          length++;
        drain_range(address, length);
        address += length;
      end else begin
        address++;
      end
    end
  endtask

  // Snapshot of the counters, checked against the last compute phase that
  // has ended and against what the ports showed. The phase cannot be shorter
  // than the span of its accepted links, nor longer than until its status was
  // seen low. A compute that runs, or waits, reports nothing yet.
  task automatic check_counters(output int cycles);
    bit [31:0] status;
    logic [31:0] data;
    read_status(status);
    if (last_compute_open && compute_jobs.size() == 0 && !status[STATUS_COMPUTE] && !status[STATUS_PENDING]) begin
      last_compute.end_cycle = clk_count;
      ended_compute = last_compute;
      ended_after_reset = 1'b0;
      last_compute_open = 1'b0;
    end
    reg_write(REG_SNAP, $urandom);
    read_status(status);
    if (!status[STATUS_SNAP_PENDING])
      fail("SNAP_PENDING not set on the read after a SNAP write");
    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot did not return");
    reg_read(REG_CONTRIB, data);
    if (data !== ended_compute.contributions)
      fail($sformatf("CONTRIB reads %0d, expected %0d of the last compute phase that ended", data,
                     ended_compute.contributions));
    reg_read(REG_CYCLES, data);
    cycles = int'(data);
    if (ended_after_reset) begin
      if (data !== 32'd0)
        fail($sformatf("CYCLES reads %0d with no compute phase ended since the core reset", data));
    end else if (ended_compute.contributions != 0) begin
      longint lower;
      longint upper;
      lower = ended_compute.last_beat1_cycle - ended_compute.first_beat1_cycle;
      upper = ended_compute.end_cycle - ended_compute.first_beat_cycle;
      if (longint'(data) < lower || longint'(data) > upper)
        fail($sformatf("CYCLES reads %0d, outside the %0d to %0d cycles seen at the ports", data, lower, upper));
    end
    if (drain_jobs.size() == 0) begin
      snapshot_saturated = drain_saturated;
      read_saturated("at a snapshot after the compute");
    end
  endtask

  // Saturation count

  task automatic read_saturated(string when);
    logic [31:0] data;
    reg_read(REG_SATURATED, data);
    if (data !== 32'(snapshot_saturated))
      fail($sformatf("SATURATED reads %h %s, expected %0d", data, when, snapshot_saturated));
  endtask

  // Snapshot with no drain running: the clipped reals of the last drain
  task automatic check_saturated(string when);
    reg_write(REG_SNAP, $urandom);
    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot did not return");
    snapshot_saturated = drain_saturated;
    read_saturated(when);
  endtask

  // Snapshot in mid-drain. The request rises at the hclk edge after the one
  // that ends the SNAP write and passes two clk flops, and the core copies
  // the count at the clk edge after those. The count takes in a beat two
  // cycles after the beat is produced, which is up to two beats ahead of the
  // port. The copy therefore holds at least the beats sent up to the last clk
  // edge before the first one after the request rose, and at most two beats
  // more. A clk edge at the very instant of the request may be taken as that
  // first edge or not, and both are allowed.
  bit     rise_log_on = 1'b0;
  longint rise_log [$];

  always @(posedge clk)
    if (rise_log_on)
      rise_log.push_back(now_ps());

  function automatic int sent_up_to(longint edge_ps);
    int total;
    total = 0;
    foreach (drain_sent[i])
      if (drain_sent[i].edge_ps <= edge_ps)
        total = drain_sent[i].total;
    return total;
  endfunction

  // The count after the two beats that follow the last one sent by an edge.
  // A beat not sent yet when the check runs may hold up to eight.
  function automatic int sent_ahead(longint edge_ps);
    int last;
    int total;
    last = -1;
    total = 0;
    foreach (drain_sent[i])
      if (drain_sent[i].edge_ps <= edge_ps) begin
        last = i;
        total = drain_sent[i].total;
      end
    if (last + 2 < drain_sent.size())
      return drain_sent[last + 2].total;
    if (drain_sent.size() > 0)
      total = drain_sent[drain_sent.size() - 1].total;
    return total + 8 * (last + 3 - drain_sent.size());
  endfunction

  task automatic check_snapshot_in_drain(string where);
    logic [31:0] data;
    longint request_ps;
    longint edge_after;
    longint edge_at;
    int order;
    int expected;
    int also_right;
    rise_log.delete();
    rise_log_on = 1'b1;
    reg_write(REG_SNAP, $urandom);
    @(posedge hclk);
    @(posedge hclk);
    request_ps = now_ps();
    if (drain_jobs.size() == 0 || drain_sent.size() == 0 || drain_sent_order != drain_jobs[0].order) begin
      fail({"bench: the snapshot ", where, " does not fall inside a drain that has sent beats"});
      rise_log_on = 1'b0;
      return;
    end
    order = drain_jobs[0].order;
    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot did not return");
    rise_log_on = 1'b0;
    reg_read(REG_SATURATED, data);
    if (drain_sent_order != order) begin
      fail({"bench: the drain of the snapshot ", where, " ended before its check"});
      return;
    end
    edge_after = -1;
    edge_at = -1;
    foreach (rise_log[i]) begin
      if (edge_at < 0 && rise_log[i] >= request_ps)
        edge_at = (i > 0) ? rise_log[i - 1] : 0;
      if (edge_after < 0 && rise_log[i] > request_ps)
        edge_after = (i > 0) ? rise_log[i - 1] : 0;
    end
    expected = sent_up_to(edge_at);
    also_right = sent_ahead(edge_after);
    if ($isunknown(data) || int'(data) < expected || int'(data) > also_right)
      fail($sformatf("SATURATED reads %h at a snapshot %s, expected %0d to %0d: %0d reals clipped before the request, %0d in the drain so far",
                     data, where, expected, also_right, sent_up_to(request_ps - 1), drain_saturated));
    snapshot_saturated = int'(data);
  endtask

  // drain_ready low for stretches of 2 to 14 cycles while drains run, so
  // that the output and skid registers hold beats, until the running drain
  // has sent the given number of words
  task automatic drain_stretches(int words = OUTPUT_WORDS);
    while (drain_jobs.size() != 0 && drain_jobs[0].words_done < words) begin
      wait_cycles($urandom_range(8, 1));
      drain_pause = 1'b1;
      wait_cycles($urandom_range(14, 2));
      drain_pause = 1'b0;
    end
  endtask

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    monitors_on = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (2) @(negedge hclk);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    wait_cycles(300);
    wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set after the first clear");
    read_saturated("after reset");
    check_saturated("at a snapshot before any drain");
  endtask

  function automatic void abort_expectations();
    fill_jobs.delete();
    fill_pending_words.delete();
    fill_queue.delete();
    compute_jobs.delete();
    link_queue.delete();
    drain_jobs.delete();
    drain_sent.delete();
    drain_saturated = 0;
    link_beat0_held = 1'b0;
    ended_compute = '{default: 0};
    ended_after_reset = 1'b1;
    last_compute_open = 1'b0;
    clear_accumulators();
    // Input banks are not counted on after a core reset; every later job refills
    for (int address = 0; address < INPUT_WORDS; address++)
      input_known[address] = 1'b0;
  endfunction

  // The reset falls a quarter period after a rising edge, so no stream
  // changes between it and the next falling edge
  bit core_reset_request = 1'b0;

  initial forever begin
    wait (core_reset_request);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    settle_transfers();
    rst_n = 1'b0;
    abort_expectations();
    core_reset_request = 1'b0;
  end

  task automatic core_reset_assert();
    core_reset_request = 1'b1;
    wait (!core_reset_request);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    shadow_reset();
    snapshot_saturated = 0;
  endtask

  // Releases the fabric reset together with a write and a read of FILL_BASE
  // and a read of ID, the write in the first cycle after the reset
  task automatic fabric_reset_release_with_access(int value);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE, value));
    ahb_ops.push_back(ahb_op(1'b0, REG_FILL_BASE));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_run(1'b1);
    if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].error)
      fail("ERROR response on an access in the first cycles after the fabric reset");
    if (ahb_ops[1].rdata !== 32'(value & 'h7FF))
      fail($sformatf("FILL_BASE written in the first cycle after the fabric reset reads %h, expected %h",
                     ahb_ops[1].rdata, value & 'h7FF));
    if (ahb_ops[2].rdata !== ID_VALUE)
      fail($sformatf("ID reads %h after the fabric reset", ahb_ops[2].rdata));
  endtask

  task automatic check_fabric_reset_values();
    bit [31:0] status;
    reg_check(REG_FILL_COUNT, 0);
    reg_check(REG_LINK_COUNT, 0);
    reg_check(REG_TILE_MASK, 'hFFF);
    reg_check(REG_SLICES, 16);
    reg_check(REG_DRAIN_BASE, 0);
    reg_check(REG_DRAIN_COUNT, 0);
    reg_check(REG_CYCLES, 0);
    reg_check(REG_CONTRIB, 0);
    read_status(status);
    if (status[STATUS_PENDING] || status[STATUS_ABORTED] || status[STATUS_SNAP_PENDING])
      fail($sformatf("STATUS %h after the fabric reset: PENDING, ABORTED and SNAP_PENDING must be clear", status));
  endtask

  // Lattice jobs

  function automatic int lattice_neighbour(int site, int mu);
    int coordinate [4];
    int extent [4];
    extent = '{4, 4, 2, 2};
    coordinate[0] = site % 4;
    coordinate[1] = (site / 4) % 4;
    coordinate[2] = (site / 16) % 2;
    coordinate[3] = site / 32;
    coordinate[mu] = (coordinate[mu] + 1) % extent[mu];
    return coordinate[0] + 4 * coordinate[1] + 16 * coordinate[2] + 32 * coordinate[3];
  endfunction

  // Full hopping term of the periodic 4x4x2x2 lattice at Ls = 16, with site
  // n slice s at input and output address 16n + s
  task automatic lattice_job(int mask, bit workload);
    logic [383:0] words [$];
    link_t links [$];
    int cycles;
    int peak;
    realtime compute_start;
    realtime compute_end;

    value_mode = 0;
    for (int i = 0; i < 1024; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();

    for (int site = 0; site < 64; site++)
      for (int mu = 0; mu < 4; mu++) begin
        int neighbour;
        neighbour = lattice_neighbour(site, mu);
        links.push_back(random_link(make_descriptor(mu, 1'b1, 16 * neighbour, 16 * site,
                                                    1'b1, 16 * site, 16 * neighbour)));
      end
    start_compute(links, mask, 16);
    wait_compute_done();
    compute_start = last_compute.first_beat_time;
    compute_end = $realtime;
    check_counters(cycles);

    peak = 8192 * 9 / $countones(mask);
    if (cycles < peak)
      fail($sformatf("CYCLES %0d is below the %0d cycles that %0d tiles need at peak", cycles, peak, $countones(mask)));
    note($sformatf("compute: CYCLES %0d, ports %0d to %0d, peak %0d", cycles,
                   last_compute.last_beat1_cycle - last_compute.first_beat1_cycle,
                   last_compute.end_cycle - last_compute.first_beat_cycle, peak));
    if (workload) begin
      if (cycles > 6826)
        fail($sformatf("CYCLES %0d misses the sustained-rate target of 90%% (6826 cycles)", cycles));
      $display("FIGURE sustained_pct %0.2f", 100.0 * peak / cycles);
      $display("FIGURE cycles %0d", cycles);
    end
    $display("FIGURE compute_start_ns %0.1f", compute_start);
    $display("FIGURE compute_end_ns %0.1f", compute_end);

    drain_range(0, 1024);
  endtask

  // Tests

  task automatic test_workload();
    power_on();
    lattice_job('hFFF, 1'b1);
  endtask

  task automatic test_half();
    power_on();
    lattice_job('h03F, 1'b0);
  endtask

  task automatic test_idle();
    bit [31:0] status;
    power_on();
    read_status(status);
    if (status !== 0)
      fail($sformatf("STATUS %h when idle after the clear", status));
    expect_ports_idle = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #3000;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_ports_idle = 1'b0;
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 0);
  endtask

  // Random jobs near the ends of both address ranges, with back-pressure
  task automatic test_random();
    int jobs;
    power_on();
    jobs = 6;
    for (int job = 0; job < jobs; job++) begin
      int slices;
      int mask;
      int fill_base;
      int fill_count;
      int out_base;
      int out_size;
      int link_count;
      int split;
      int cycles;
      logic [383:0] words [$];
      logic [383:0] second [$];
      link_t links [$];

      slices = $urandom_range(16, 8);
      case ($urandom_range(3))
        0: mask = 1 << $urandom_range(11);
        1: mask = 'hFFF;
        default: mask = $urandom_range('hFFF, 1);
      endcase
      fill_base = ($urandom_range(2) == 0) ? INPUT_WORDS - int'($urandom_range(40, 1)) : $urandom_range(2047);
      fill_count = $urandom_range(120, slices);
      out_base = ($urandom_range(2) == 0) ? OUTPUT_WORDS - int'($urandom_range(30, 1)) : $urandom_range(1023);
      out_size = $urandom_range(80, slices);
      link_count = ($countones(mask) == 1) ? $urandom_range(5, 1) : $urandom_range(24, 1);
      value_mode = $urandom_range(3) == 2 ? 3 : $urandom_range(1);
      link_stall_percent = $urandom_range(60);
      fill_stall_percent = $urandom_range(60);
      drain_stall_percent = $urandom_range(60);
      note($sformatf("job %0d: Ls %0d mask %h fill %0d+%0d out %0d+%0d links %0d", job, slices, mask,
                     fill_base, fill_count, out_base, out_size, link_count));

      // fill, sometimes as two phases, and while the last drain may still run
      for (int i = 0; i < fill_count; i++)
        words.push_back(random_word());
      split = ($urandom_range(1) == 0) ? $urandom_range(fill_count - 1, 1) : fill_count;
      if (fill_count > 1 && split < fill_count) begin
        for (int i = split; i < fill_count; i++)
          second.push_back(words[i]);
        words = words[0:split-1];
        start_fill(fill_base, words);
        start_fill((fill_base + split) % INPUT_WORDS, second);
      end else begin
        start_fill(fill_base, words);
      end
      wait_fill_done();

      for (int i = 0; i < link_count; i++) begin
        bit fwd_en;
        bit bwd_en;
        fwd_en = $urandom_range(6) != 0;
        bwd_en = $urandom_range(6) != 0;
        links.push_back(random_link(make_descriptor(
          $urandom_range(3),
          fwd_en, (fill_base + $urandom_range(fill_count - slices)) % INPUT_WORDS,
          (out_base + $urandom_range(out_size - slices)) % OUTPUT_WORDS,
          bwd_en, (fill_base + $urandom_range(fill_count - slices)) % INPUT_WORDS,
          (out_base + $urandom_range(out_size - slices)) % OUTPUT_WORDS)));
      end
      start_compute(links, mask, slices);
      wait_compute_done();
      check_counters(cycles);

      // drain in one or two phases, or leave the words for the next job
      if ($urandom_range(3) != 0 || job == jobs - 1) begin
        split = $urandom_range(out_size, 1);
        start_drain(out_base, split);
        if (split < out_size)
          start_drain((out_base + split) % OUTPUT_WORDS, out_size - split);
        if (job == jobs - 1)
          wait_drain_done();
      end
    end
    wait_drain_done();
    link_stall_percent = 0;
    fill_stall_percent = 0;
    drain_stall_percent = 0;
    drain_touched();
  endtask

  // Number-format corners, each with its own output words
  task automatic test_formats();
    logic [383:0] words [$];
    link_t links [$];
    logic [31:0] elements [9];
    logic [383:0] corner;
    int cycles;
    power_on();

    // corner spinors at inputs 0 to 63, moderate ones at 64 to 127
    value_mode = 2;
    for (int i = 0; i < 64; i++)
      words.push_back(random_word());
    value_mode = 1;
    for (int i = 0; i < 64; i++)
      words.push_back(random_word());

    // Word 128 gives a half-spinor of (-65535, +65535) on spin 0 for mu = t,
    // with spin 0 at (-2.0, +2.0 - 1 LSB) and spin 2 at (+2.0 - 1 LSB, -2.0).
    corner = random_word();
    for (int colour = 0; colour < 3; colour++) begin
      corner[32*colour +: 32] = {16'h7FFF, 16'h8000};
      corner[32*(6+colour) +: 32] = {16'h8000, 16'h7FFF};
    end
    words.push_back(corner);
    for (int i = 0; i < 7; i++)
      words.push_back(random_word());
    value_mode = 3;
    for (int i = 0; i < 64; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();

    // rounding ties in both uses, on outputs 400 to 447
    for (int i = 0; i < 16; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 136 + $urandom_range(56), 400 + $urandom_range(40),
                                                  1'b1, 136 + $urandom_range(56), 400 + $urandom_range(40))));

    // saturating links and spinors, eight uses on each of outputs 0 to 31
    value_mode = 2;
    for (int i = 0; i < 16; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(56), $urandom_range(24),
                                                  1'b1, $urandom_range(56), $urandom_range(24))));

    // -2.0 link reals in backward uses, exact results on outputs 100 to 131
    value_mode = 1;
    for (int i = 0; i < 8; i++) begin
      for (int e = 0; e < 9; e++)
        elements[e] = {(i % 2 == 0) ? 16'h8000 : reference::random_real(1), (i % 4 < 2) ? 16'h8000 : reference::random_real(1)};
      links.push_back(reference::make_link(elements, make_descriptor(i % 4, 1'b0, 0, 0, 1'b1, 64 + 8 * i, 100 + 3 * i)));
    end

    // Upper real saturates to +524287 while the lower one's exact value
    // saturates to -524288. A second link brings both back into range, so
    // spin 0 colour 0 real ends at 24295 and spin 2 colour 0 real at -24296.
    elements = '{default: 32'h0};
    for (int colour = 0; colour < 3; colour++)
      elements[colour] = {16'h8000, 16'h8000};
    links.push_back(reference::make_link(elements, make_descriptor(3, 1'b1, 128, 200, 1'b0, 0, 0)));
    elements[0] = {16'd20833, 16'd20833};
    elements[1] = {16'd20833, 16'd20833};
    elements[2] = {16'd20835, 16'd20833};
    links.push_back(reference::make_link(elements, make_descriptor(3, 1'b1, 128, 200, 1'b0, 0, 0)));

    // accumulator wrap from three saturating contributions on output 300
    elements = '{default: 32'h0};
    for (int colour = 0; colour < 3; colour++)
      elements[colour] = {16'h8000, 16'h8000};
    for (int i = 0; i < 3; i++)
      links.push_back(reference::make_link(elements, make_descriptor(3, 1'b1, 128 - i, 300 - i, 1'b0, 0, 0)));

    start_compute(links, 'hFFF, 8);
    wait_compute_done();
    check_counters(cycles);

    if (accumulator[200][0] != 24295 || accumulator[200][12] != -24296)
      fail($sformatf("bench: the saturation corner gives %0d and %0d, not 24295 and -24296",
                     accumulator[200][0], accumulator[200][12]));
    drain_touched();
  endtask

  // Core reset alone, when idle, in each phase and at each step of the handshake
  int core_reset_cycles = 0;

  task automatic core_reset_cycle(bit expect_aborted, string where);
    bit [31:0] status;
    wait_status(STATUS_CORE_RESET, 1'b1, 40, {"CORE_RESET not seen during a core reset ", where});
    reg_write(REG_CMD, CMD_FILL, 1'b1);
    read_status(status);
    if (status[STATUS_PENDING])
      fail({"PENDING set during a core reset ", where});

    // The steps before this point end on the same hclk phase, so the hold
    // is varied to move the end of the clear across the hclk cycle
    wait_cycles(12 + core_reset_cycles % 4);
    core_reset_cycles++;
    core_reset_release();

    // STATUS and SATURATED in the first hclk cycles after the release, with
    // the core still clearing. The fabric's copy of the count is untouched.
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_ops.push_back(ahb_op(1'b0, REG_SATURATED));
    ahb_run();
    if (ahb_ops[0].error || ahb_ops[1].error)
      fail({"ERROR response on a read in the first cycles after the core reset ", where});
    if (ahb_ops[0].rdata[STATUS_CORE_RESET] !== 1'b1)
      fail({"CORE_RESET clear in the first cycle after the core reset ", where});
    if (ahb_ops[1].rdata !== 32'(snapshot_saturated))
      fail($sformatf("SATURATED reads %h in the first cycles after the core reset %s, expected the last snapshot, %0d",
                     ahb_ops[1].rdata, where, snapshot_saturated));
    reg_write(REG_CMD, CMD_DRAIN, 1'b1);
    reg_write(REG_DRAIN_COUNT, 5);
    reg_check(REG_DRAIN_COUNT, 5);

    // STATUS on every hclk edge across the end of the clear
    while (release_edges >= 0 && release_edges < CLEAR_END_EDGES - 12)
      @(negedge clk);
    ahb_ops.delete();
    repeat (10)
      ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_run();

    wait_status(STATUS_CORE_RESET, 1'b0, 400, {"CORE_RESET still set long after the core reset ", where});
    read_status(status);
    if (status[STATUS_ABORTED] != expect_aborted)
      fail($sformatf("ABORTED is %0d after the core reset %s, expected %0d", status[STATUS_ABORTED], where, expect_aborted));
    if (status[STATUS_PENDING] || status[STATUS_FILL] || status[STATUS_COMPUTE] || status[STATUS_DRAIN])
      fail($sformatf("STATUS %h after the core reset %s", status, where));
    check_saturated({"after the core reset ", where});
  endtask

  task automatic test_core_reset();
    logic [383:0] words [$];
    link_t links [$];
    bit [31:0] status;
    int cycles;
    int late_commands;
    int kept;
    int cleared;
    power_on();

    // idle
    late_commands = 0;
    core_reset_assert();
    core_reset_cycle(1'b0, "with no command");

    // mid-fill
    value_mode = 0;
    fill_stall_percent = 40;
    for (int i = 0; i < 96; i++)
      words.push_back(random_word());
    start_fill(500, words);
    wait_progress(70, 0);
    core_reset_assert();
    core_reset_cycle(1'b1, "in a fill");

    // mid-compute
    words.delete();
    for (int i = 0; i < 128; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();
    link_stall_percent = 30;
    for (int i = 0; i < 48; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(112), $urandom_range(1023),
                                                  1'b1, $urandom_range(112), $urandom_range(1023))));
    start_compute(links, 'hFFF, 16);
    wait_links_accepted(20);
    core_reset_assert();
    core_reset_cycle(1'b1, "in a compute");

    // mid-drain
    start_fill(0, words);
    wait_fill_done();
    links = links[0:23];
    start_compute(links, 'hFFF, 16);
    wait_compute_done();
    drain_stall_percent = 50;
    start_drain(0, 600);
    wait_progress(0, 40);
    check_snapshot_in_drain("before a core reset");
    if (snapshot_saturated == 0)
      fail("bench: the drain cut by the core reset had clipped no real");
    core_reset_assert();
    core_reset_cycle(1'b1, "in a drain");
    fill_stall_percent = 0;
    link_stall_percent = 0;
    drain_stall_percent = 0;

    // Each step of the handshake. The command's phase is left open (no data
    // offered), and the reset falls a growing number of cycles after the
    // write. At negative offsets it falls while the write is on the bus,
    // before CORE_RESET can be seen, so either response is right, but a
    // command that got OKAY must be aborted.
    for (int offset = -4; offset < 24; offset++) begin
      int command;
      bit taken;
      command = (offset + 4) % 3 == 0 ? CMD_FILL : (offset + 4) % 3 == 1 ? CMD_COMPUTE : CMD_DRAIN;
      reg_write(REG_FILL_COUNT, 4);
      reg_write(REG_LINK_COUNT, 2);
      reg_write(REG_DRAIN_COUNT, 2);
      drain_pause = 1'b1;
      if (offset < 0) begin
        fork
          ahb_single(1'b1, REG_CMD, command);
          begin
            wait_cycles(offset + 4);
            core_reset_assert();
          end
        join
        taken = !ahb_ops[0].error;
        late_commands += taken;
      end else begin
        reg_write(REG_CMD, command);
        wait_cycles(offset);
        core_reset_assert();
        taken = 1'b1;
      end
      drain_pause = 1'b0;
      core_reset_cycle(taken, $sformatf("%0d cycles after command %0d", offset, command));
      expect_ports_idle = 1'b1;
      wait_cycles(60);
      expect_ports_idle = 1'b0;
    end
    note($sformatf("%0d of 4 commands written as the reset fell got OKAY", late_commands));
    note($sformatf("%0d STATUS reads at the second hclk edge after the end of a clear", status_reads_at_limit));

    // A request left high from before a core reset. With hclk stopped the
    // fabric never sees CORE_RESET and cannot drop its request, so the core
    // must refuse it on its own after the clear. A drain waits behind a held
    // drain, and a phase started from it would show at the stream ports.
    drain_pause = 1'b1;
    start_drain(0, 6);
    wait_not_pending();
    reg_write(REG_DRAIN_BASE, 40);
    reg_write(REG_DRAIN_COUNT, 6);
    reg_write(REG_CMD, CMD_DRAIN);
    read_status(status);
    if (!status[STATUS_PENDING])
      fail("drain written during a held drain is not pending");
    repeat (4) @(negedge hclk);
    hclk_hold = 1'b1;
    wait_cycles(4);
    core_reset_assert();
    drain_pause = 1'b0;
    wait_cycles(12);
    core_reset_release();
    wait_cycles(300);
    expect_ports_idle = 1'b1;
    wait_cycles(300);
    hclk_hold = 1'b0;
    wait_cycles(100);
    read_status(status);
    note($sformatf("STATUS %h once hclk runs again after a core reset it did not see", status));
    if (status[STATUS_FILL] || status[STATUS_COMPUTE] || status[STATUS_DRAIN] || status[STATUS_CLEAR])
      fail($sformatf("STATUS %h: a phase runs from a request left over from before the core reset", status));
    wait_cycles(200);
    expect_ports_idle = 1'b0;

    // a fabric reset drops the stale request
    fabric_reset_assert();
    repeat (3) @(negedge hclk);
    fabric_reset_release_with_access(0);
    wait_status(STATUS_CORE_RESET, 1'b0, 20, "CORE_RESET still set after the fabric reset");
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %h after the fabric reset that follows the stale request", status));
    drain_range(0, 4);

    // Every port offers a transfer through the reset and its clear; the
    // commands follow the clear at once
    core_reset_assert();
    offer_in_reset = 1'b1;
    value_mode = 1;
    words.delete();
    links.delete();
    for (int i = 0; i < 256; i++)
      words.push_back(random_word());
    for (int i = 0; i < 96; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(240), $urandom_range(1023),
                                                  1'b1, $urandom_range(240), $urandom_range(1023))));
    queue_fill(words);
    foreach (links[i])
      queue_link(links[i]);
    wait_cycles(30);
    core_reset_release();
    reg_write(REG_FILL_BASE, 0);
    reg_write(REG_FILL_COUNT, 256);
    reg_write(REG_LINK_COUNT, 96);
    reg_write(REG_TILE_MASK, 'hFFF);
    reg_write(REG_SLICES, 16);
    reg_write(REG_DRAIN_BASE, 0);
    reg_write(REG_DRAIN_COUNT, 1024);
    wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set long after the core reset");
    command(CMD_FILL, 1'b0);
    command(CMD_COMPUTE);
    wait_fill_done();
    wait_compute_done();
    check_counters(cycles);
    command(CMD_DRAIN);
    wait_drain_done();
    offer_in_reset = 1'b0;

    // A core reset across a snapshot, falling a growing number of cycles
    // after the SNAP write. The core takes no snapshot while its reset is
    // low, and one that it took before the reset is held until the fabric has
    // copied it. So the snapshot returns with SATURATED, CYCLES and CONTRIB
    // all as they were before the reset, or after the reset with all three 0,
    // never a mixture, and SNAP_PENDING falls in either case.
    kept = 0;
    cleared = 0;
    for (int offset = 3; offset <= 13; offset += 2) begin
      logic [31:0] saturated;
      logic [31:0] contrib;
      logic [31:0] cycles_read;
      bit taken;
      int kept_saturated;
      int kept_contrib;
      words.delete();
      for (int i = 0; i < 8; i++)
        words.push_back(clipping_word());
      start_fill(0, words);
      wait_fill_done();
      links.delete();
      links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 0, 1'b0, 0, 0)));
      start_compute(links, 'hFFF, 8);
      wait_compute_done();
      drain_range(0, 8);
      check_counters(cycles);
      kept_saturated = snapshot_saturated;
      kept_contrib = ended_compute.contributions;

      reg_write(REG_SNAP, $urandom);
      wait_cycles(offset);
      core_reset_assert();
      taken = 1'b0;
      for (int reads = 0; reads < 6 && !taken; reads++) begin
        read_status(status);
        taken = !status[STATUS_SNAP_PENDING];
      end
      if (!taken) begin
        core_reset_release();
        wait_status(STATUS_SNAP_PENDING, 1'b0, 400, "a snapshot cut by a core reset did not return after it");
      end
      reg_read(REG_SATURATED, saturated);
      reg_read(REG_CONTRIB, contrib);
      reg_read(REG_CYCLES, cycles_read);
      if (saturated === 32'(kept_saturated) && contrib === 32'(kept_contrib) && cycles_read === 32'(cycles)) begin
        kept++;
      end else if (!taken && saturated === 32'd0 && contrib === 32'd0 && cycles_read === 32'd0) begin
        cleared++;
      end else begin
        fail($sformatf("SATURATED %h, CONTRIB %h and CYCLES %h after a core reset %0d cycles after SNAP (%s), expected %0d, %0d and %0d%s",
                       saturated, contrib, cycles_read, offset, taken ? "returned during the reset" : "returned after it",
                       kept_saturated, kept_contrib, cycles, taken ? "" : " or all 0"));
      end
      snapshot_saturated = int'(saturated);
      if (taken)
        core_reset_release();
      wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set long after the core reset");
      check_saturated("after a core reset across a snapshot");
    end
    note($sformatf("core resets across a snapshot: %0d returned the values of before, %0d those of after", kept, cleared));
    if (kept == 0 || cleared == 0)
      fail("bench: the core resets did not fall on both sides of the core's snapshot");
  endtask

  // Fabric reset alone in mid-compute and with a command pending, and an access in
  // the first cycle after each release
  task automatic test_fabric_reset();
    logic [383:0] words [$];
    link_t links [$];
    bit [31:0] status;
    int cycles;
    int computes_taken;
    power_on();

    // mid-compute, where the phase completes and keeps its counters
    computes_taken = 0;
    value_mode = 1;
    for (int i = 0; i < 160; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();
    for (int i = 0; i < 40; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(144), $urandom_range(300),
                                                  1'b1, $urandom_range(144), $urandom_range(300))));
    link_stall_percent = 40;
    start_compute(links, 'hFFF, 16);
    wait_links_accepted(12);
    link_pause = 1'b1;
    fabric_reset_assert();
    repeat (3) @(negedge hclk);
    fabric_reset_release_with_access('h2A5);
    check_fabric_reset_values();
    read_status(status);
    if (!status[STATUS_COMPUTE])
      fail("compute phase stopped by a fabric reset");
    link_pause = 1'b0;
    wait_compute_done();
    check_counters(cycles);
    drain_touched();

    // A compute waits behind a held drain of 24 beats, and its job registers
    // are written again. The drain is let go on one of the eight clk edges
    // that follow an hclk edge, whose phases against hclk are about 0.3 ns
    // apart, and the fabric reset falls on a later hclk edge. The end of the
    // drain so walks across the reset in fine steps, and the core takes the
    // compute before, during or after the reset, or never. A compute taken
    // must run with the values written with its command (6 links, Ls 9),
    // and one dropped leaves the counters of the last compute in place.
    link_stall_percent = 0;
    drain_stall_percent = 0;
    for (int edge_count = 6; edge_count <= 10; edge_count++) begin
      for (int phase = 0; phase < 8; phase++) begin
        int reserved_order;
        bit taken;
        drain_pause = 1'b1;
        start_drain(8 * phase, 8);
        wait_not_pending();
        reg_write(REG_LINK_COUNT, 6);
        reg_write(REG_TILE_MASK, 'h0F0);
        reg_write(REG_SLICES, 9);
        reg_write(REG_CMD, CMD_COMPUTE);
        read_status(status);
        if (!status[STATUS_PENDING])
          fail("compute written during a drain is not pending");
        reg_write(REG_LINK_COUNT, 3);
        reg_write(REG_SLICES, 15);
        reg_write(REG_TILE_MASK, 'h001);
        command_order++;
        reserved_order = command_order;

        @(negedge hclk);
        fork
          begin
            repeat (phase + 1) @(negedge clk);
            drain_pause = 1'b0;
          end
          begin
            repeat (edge_count - 1) @(negedge hclk);
            fabric_reset_assert();
          end
        join
        repeat (2) @(negedge hclk);
        fabric_reset_release_with_access(edge_count);

        // a new command at once; its request waits for the old handshake
        start_drain(64 + 4 * phase, 4);

        taken = 1'b0;
        for (int reads = 0; reads < 60 && !taken; reads++) begin
          read_status(status);
          taken = status[STATUS_COMPUTE];
        end
        if (taken) begin
          compute_job_t job;
          computes_taken++;
          job.order = reserved_order;
          job.link_count = 6;
          job.slices = 9;
          job.links_done = 0;
          job.contributions = 0;
          job.end_cycle = 0;
          compute_jobs.push_front(job);
          for (int i = 0; i < 6; i++)
            queue_link(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(150), 500 + $urandom_range(80),
                                                   1'b1, $urandom_range(150), 500 + $urandom_range(80))));
          wait_compute_done();
        end
        wait_drain_done();
        check_counters(cycles);
      end
    end
    note($sformatf("%0d of 40 computes taken across a fabric reset", computes_taken));

    // a drain of everything, so the command path still works
    drain_touched();

    // Fabric reset alone in mid-drain. SATURATED reads 0 from the first
    // cycle after the reset, while the drain goes on with its count.
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(varied_word(1'b0));
    for (int i = 0; i < 8; i++)
      words.push_back(varied_word(1'b1));
    start_fill(1000, words);
    wait_fill_done();
    links.delete();
    links.push_back(unit_link(make_descriptor(3, 1'b1, 1000, 600, 1'b1, 1008, 608)));
    start_compute(links, 'hFFF, 8);
    wait_compute_done();
    check_counters(cycles);
    drain_stall_percent = 30;
    drain_pause = 1'b1;
    start_drain(600, 16);
    wait_not_pending();
    drain_pause = 1'b0;
    wait_progress(0, 5);
    drain_pause = 1'b1;
    check_snapshot_in_drain("before a fabric reset");
    if (snapshot_saturated == 0)
      fail("bench: the drain held over the fabric reset had clipped no real");
    fabric_reset_assert();
    repeat (3) @(negedge hclk);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_SATURATED));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_run(1'b1);
    if (ahb_ops[0].error || ahb_ops[1].error)
      fail("ERROR response on a read in the first cycles after the fabric reset");
    if (ahb_ops[0].rdata !== 32'd0)
      fail($sformatf("SATURATED reads %h in the first cycle after the fabric reset", ahb_ops[0].rdata));
    if ($isunknown(ahb_ops[1].rdata) || ahb_ops[1].rdata[STATUS_PENDING] || ahb_ops[1].rdata[STATUS_ABORTED] ||
        ahb_ops[1].rdata[STATUS_SNAP_PENDING] || !ahb_ops[1].rdata[STATUS_CORE_RESET])
      fail($sformatf("STATUS %h in the first cycles after the fabric reset: CORE_RESET must be set, PENDING, ABORTED and SNAP_PENDING clear",
                     ahb_ops[1].rdata));
    check_snapshot_in_drain("in the drain held over a fabric reset");
    drain_pause = 1'b0;
    wait_drain_done();
    drain_stall_percent = 0;
  endtask

  // Register access rules, errors, conflicts, overlap and the snapshot
  task automatic test_ahb();
    logic [383:0] words [$];
    link_t links [$];
    bit [31:0] status;
    bit [31:0] data;
    int cycles;
    int previous_contrib;
    bit [11:0] unmapped [7];

    // reset values while the core is still in reset
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    monitors_on = 1'b1;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
    ahb_run(1'b1);
    if (ahb_ops[0].error || ahb_ops[0].rdata !== 32'h2)
      fail($sformatf("STATUS reads %h at reset, expected 00000002", ahb_ops[0].rdata));
    reg_write(REG_CMD, CMD_CLEAR, 1'b1);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CMD, 0);
    reg_check(REG_STATUS, 32'h2);
    reg_check(REG_FILL_BASE, 0);
    reg_check(REG_FILL_COUNT, 0);
    reg_check(REG_LINK_COUNT, 0);
    reg_check(REG_TILE_MASK, 'hFFF);
    reg_check(REG_SLICES, 16);
    reg_check(REG_DRAIN_BASE, 0);
    reg_check(REG_DRAIN_COUNT, 0);
    reg_check(REG_SNAP, 0);
    reg_check(REG_CYCLES, 0);
    reg_check(REG_CONTRIB, 0);
    reg_check(REG_SATURATED, 0);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set after the first clear");
    reg_check(REG_STATUS, 0);
    check_saturated("at a snapshot before any drain");

    // field widths
    reg_write(REG_FILL_BASE, 32'hFFFF_FFFF);
    reg_check(REG_FILL_BASE, 'h7FF);
    reg_write(REG_FILL_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_FILL_COUNT, 'hFFF);
    reg_write(REG_LINK_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_LINK_COUNT, 'hFFFF);
    reg_write(REG_TILE_MASK, 32'hFFFF_F000);
    reg_check(REG_TILE_MASK, 0);
    reg_write(REG_TILE_MASK, 32'hFFFF_FFFF);
    reg_check(REG_TILE_MASK, 'hFFF);
    reg_write(REG_DRAIN_BASE, 32'hFFFF_FFFF);
    reg_check(REG_DRAIN_BASE, 'h3FF);
    reg_write(REG_DRAIN_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_DRAIN_COUNT, 'h7FF);

    // SLICES range
    reg_write(REG_SLICES, 8);
    reg_check(REG_SLICES, 8);
    reg_write(REG_SLICES, 7, 1'b1);
    reg_write(REG_SLICES, 17, 1'b1);
    reg_write(REG_SLICES, 0, 1'b1);
    reg_write(REG_SLICES, 31, 1'b1);
    reg_check(REG_SLICES, 8);
    reg_write(REG_SLICES, 12);
    reg_check(REG_SLICES, 12);
    reg_write(REG_SLICES, 16);
    reg_check(REG_SLICES, 16);

    // read-only, write-only and unmapped
    reg_write(REG_ID, 0, 1'b1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(REG_CYCLES, 5, 1'b1);
    reg_write(REG_CONTRIB, 5, 1'b1);
    reg_write(REG_SATURATED, 5, 1'b1);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 0);
    reg_check(REG_CYCLES, 0);
    reg_check(REG_CONTRIB, 0);
    reg_check(REG_SATURATED, 0);
    reg_check(REG_CMD, 0);
    reg_check(REG_SNAP, 0);
    unmapped = '{12'h00C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1'b1);
      reg_write(unmapped[i], 32'h1, 1'b1);
    end

    // sizes and alignment; the register keeps its value
    reg_write(REG_FILL_BASE, 'h123);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE, 'h456, 3'd0));
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE, 'h456, 3'd1));
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE, 'h456, 3'd3));
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE + 2, 'h456, 3'd2));
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE + 1, 'h456, 3'd0));
    ahb_ops.push_back(ahb_op(1'b0, REG_FILL_BASE, 0, 3'd1));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID + 1, 0, 3'd2));
    ahb_run();
    foreach (ahb_ops[i])
      if (!ahb_ops[i].error)
        fail($sformatf("access %0d of size %0d at %h was not refused", i, ahb_ops[i].size, ahb_ops[i].address));
    reg_check(REG_FILL_BASE, 'h123);

    // pipelined burst with a BUSY beat, an ERROR in the middle, a transfer
    // to another slave with wait states, and an unselected write
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_BASE, 'h011, 3'd2, 2'b10));
    ahb_ops.push_back(ahb_op(1'b1, REG_FILL_COUNT, 'h022, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b0, REG_LINK_COUNT, 0, 3'd2, 2'b01));
    ahb_ops.push_back(ahb_op(1'b1, REG_LINK_COUNT, 'h033, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b1, REG_TILE_MASK, 'h044, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b1, REG_SLICES, 3, 3'd2, 2'b10));
    ahb_ops.push_back(ahb_op(1'b1, REG_DRAIN_BASE, 'h055, 3'd2, 2'b10));
    ahb_ops.push_back(ahb_op(1'b1, REG_DRAIN_COUNT, 'h066, 3'd2, 2'b10, 1'b0));
    ahb_ops[7].foreign_wait = 3;
    ahb_ops.push_back(ahb_op(1'b0, REG_FILL_BASE));
    ahb_ops.push_back(ahb_op(1'b0, REG_FILL_COUNT, 0, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b0, REG_LINK_COUNT, 0, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b0, REG_TILE_MASK, 0, 3'd2, 2'b11));
    ahb_ops.push_back(ahb_op(1'b0, REG_SLICES));
    ahb_ops.push_back(ahb_op(1'b0, REG_DRAIN_BASE));
    ahb_ops.push_back(ahb_op(1'b0, REG_DRAIN_COUNT));
    ahb_run();
    for (int i = 0; i < ahb_ops.size(); i++)
      if (ahb_ops[i].select && ahb_ops[i].error != (i == 5))
        fail($sformatf("pipelined access %0d at %h: wrong response", i, ahb_ops[i].address));
    if (ahb_ops[8].rdata !== 'h011 || ahb_ops[9].rdata !== 'h022 || ahb_ops[10].rdata !== 'h033 ||
        ahb_ops[11].rdata !== 'h044 || ahb_ops[12].rdata !== 16 || ahb_ops[13].rdata !== 'h055 ||
        ahb_ops[14].rdata !== 'h7FF)
      fail($sformatf("pipelined read back: %h %h %h %h %h %h %h", ahb_ops[8].rdata, ahb_ops[9].rdata,
                     ahb_ops[10].rdata, ahb_ops[11].rdata, ahb_ops[12].rdata, ahb_ops[13].rdata, ahb_ops[14].rdata));

    // compute with links and no tile refused; with no links it is not
    reg_write(REG_TILE_MASK, 0);
    reg_write(REG_LINK_COUNT, 5);
    reg_write(REG_CMD, CMD_COMPUTE, 1'b1);
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %h after a refused compute", status));
    expect_ports_idle = 1'b1;
    wait_cycles(40);
    expect_ports_idle = 1'b0;
    reg_write(REG_LINK_COUNT, 0);
    command(CMD_COMPUTE);
    wait_compute_done();
    reg_write(REG_TILE_MASK, 'hFFF);

    // drain written during a compute waits for it; CMD while PENDING refused
    value_mode = 1;
    for (int i = 0; i < 64; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();
    for (int i = 0; i < 24; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(48), $urandom_range(40),
                                                  1'b1, $urandom_range(48), $urandom_range(40))));
    link_pause = 1'b1;
    start_compute(links, 'hFFF, 16);
    queue_link(links[0]);
    wait_cycles(20);
    wait_not_pending();
    start_drain(0, 56);
    read_status(status);
    if (!status[STATUS_PENDING] || !status[STATUS_COMPUTE])
      fail($sformatf("STATUS %h: drain written during a compute is not pending", status));
    reg_write(REG_CMD, CMD_FILL, 1'b1);
    wait_cycles(60);
    read_status(status);
    if (!status[STATUS_PENDING])
      fail("drain no longer pending while the compute waits for links");
    link_pause = 1'b0;
    wait_compute_done();
    wait_drain_done();

    // the extra link beyond LINK_COUNT stays on the stream
    if (link_queue.size() != 2)
      fail("a link beyond LINK_COUNT was accepted");

    // counters move only on SNAP
    check_counters(cycles);
    previous_contrib = last_compute.contributions;
    links = links[1:4];
    start_compute(links, 'h081, 9, 1);
    wait_compute_done();
    reg_check(REG_CONTRIB, previous_contrib);
    reg_check(REG_CYCLES, cycles);
    check_counters(cycles);

    // clear command zeroes the accumulators
    command(CMD_CLEAR);
    wait_status(STATUS_PENDING, 1'b0, 400, "clear still pending");
    read_status(status);
    if (!status[STATUS_CLEAR])
      fail($sformatf("STATUS %h: CLEAR not seen after the clear command was taken", status));
    wait_status(STATUS_CLEAR, 1'b0, 400, "clear did not end");
    drain_range(0, 64);

    // compute written just after a fill waits for the fill
    words.delete();
    for (int i = 0; i < 48; i++)
      words.push_back(random_word());
    fill_pause = 1'b1;
    start_fill(0, words);
    wait_not_pending();
    links.delete();
    for (int i = 0; i < 10; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(32), $urandom_range(40),
                                                  1'b1, $urandom_range(32), $urandom_range(40))));
    start_compute(links, 'hFFF, 16);
    wait_cycles(60);
    read_status(status);
    if (!status[STATUS_PENDING] || !status[STATUS_FILL])
      fail($sformatf("STATUS %h: compute written during a fill is not pending", status));
    fill_pause = 1'b0;
    wait_fill_done();
    wait_compute_done();

    // fill and drain overlap
    drain_pause = 1'b1;
    start_drain(0, 60);
    wait_not_pending();
    words.delete();
    for (int i = 0; i < 30; i++)
      words.push_back(random_word());
    fill_pause = 1'b1;
    start_fill(1000, words);
    wait_not_pending();
    read_status(status);
    if (!status[STATUS_FILL] || !status[STATUS_DRAIN])
      fail($sformatf("STATUS %h: fill and drain do not run together", status));
    fill_pause = 1'b0;
    wait_fill_done();
    if (drain_jobs.size() == 0 || drain_jobs[0].words_done != 0)
      fail("bench: drain moved while held");
    drain_pause = 1'b0;
    wait_drain_done();
    drain_touched();

    // Job registers written again while each command waits. A fill waits
    // behind a held compute, then a drain behind a held compute, then a
    // compute behind a held drain. Each must run with the values written
    // with its CMD.
    links.delete();
    for (int i = 0; i < 6; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(32), 200 + $urandom_range(20),
                                                  1'b1, 1000 + $urandom_range(14), 200 + $urandom_range(20))));
    link_pause = 1'b1;
    start_compute(links, 'hFFF, 16);
    words.delete();
    for (int i = 0; i < 33; i++)
      words.push_back(random_word());
    start_fill(1500, words);
    read_status(status);
    if (!status[STATUS_PENDING] || !status[STATUS_COMPUTE])
      fail($sformatf("STATUS %h: fill written during a compute is not pending", status));
    rewrite_job_registers();
    link_pause = 1'b0;
    wait_compute_done();
    wait_fill_done();

    links.delete();
    for (int i = 0; i < 8; i++)
      links.push_back(random_link(make_descriptor(i % 4, i % 3 != 2, 1500 + $urandom_range(17), 600 + 2 * i,
                                                  i % 3 != 1, 1500 + $urandom_range(17), 620 + 2 * i)));
    link_pause = 1'b1;
    start_compute(links, 'h5A5, 14);
    start_drain(600, 40);
    rewrite_job_registers();
    link_pause = 1'b0;
    wait_compute_done();
    wait_drain_done();

    links.delete();
    for (int i = 0; i < 3; i++)
      links.push_back(random_link(make_descriptor(3 - i, 1'b1, 1500 + $urandom_range(20), 700 + 3 * i,
                                                  1'b1, 1500 + $urandom_range(20), 740 + 3 * i)));
    drain_pause = 1'b1;
    start_drain(0, 30);
    wait_not_pending();
    start_compute(links, 'h810, 11);
    rewrite_job_registers();
    drain_pause = 1'b0;
    wait_drain_done();
    wait_compute_done();
    check_counters(cycles);
    drain_touched();
  endtask

  // Writes every job register with values that no waiting command uses
  task automatic rewrite_job_registers();
    reg_write(REG_FILL_BASE, $urandom);
    reg_write(REG_FILL_COUNT, $urandom_range(4095, 1));
    reg_write(REG_LINK_COUNT, $urandom_range(65535, 1));
    reg_write(REG_TILE_MASK, $urandom_range(4095, 1));
    reg_write(REG_SLICES, $urandom_range(16, 8));
    reg_write(REG_DRAIN_BASE, $urandom);
    reg_write(REG_DRAIN_COUNT, $urandom_range(2047, 1));
  endtask

  // Sequencing hazards
  task automatic test_hazards();
    logic [383:0] words [$];
    logic [383:0] second [$];
    link_t links [$];
    link_t spare;
    bit [31:0] status;
    int cycles;
    int queued_starts;
    power_on();
    value_mode = 1;

    // zero counts, with the next job's first beat and link already offered
    for (int i = 0; i < 9; i++)
      words.push_back(random_word());
    queue_fill(words);
    reg_write(REG_FILL_COUNT, 0);
    command(CMD_FILL);
    wait_cycles(40);
    wait_status(STATUS_FILL, 1'b0, 20, "fill of zero words did not end");
    if (fill_queue.size() != 14)
      fail("fill beat accepted by a fill of zero words");
    reg_write(REG_FILL_BASE, 2043);
    reg_write(REG_FILL_COUNT, 9);
    command(CMD_FILL);
    wait_fill_done();

    spare = random_link(make_descriptor(1, 1'b1, 2044, 1020, 1'b1, 2043, 5));
    queue_link(spare);
    reg_write(REG_LINK_COUNT, 0);
    command(CMD_COMPUTE);
    wait_compute_done();
    wait_cycles(40);
    if (link_queue.size() != 2)
      fail("link accepted by a compute of zero links");
    check_counters(cycles);
    reg_write(REG_DRAIN_COUNT, 0);
    drain_stall_percent = 0;
    command(CMD_DRAIN);
    wait_cycles(40);
    wait_status(STATUS_DRAIN, 1'b0, 20, "drain of zero words did not end");
    reg_write(REG_LINK_COUNT, 1);
    reg_write(REG_SLICES, 8);
    command(CMD_COMPUTE);
    wait_compute_done();
    check_counters(cycles);

    // Two odd fills back to back. The second starts on a new beat, and its
    // command waits in the core while the first is held.
    words.delete();
    for (int i = 0; i < 3; i++)
      words.push_back(random_word());
    for (int i = 0; i < 5; i++)
      second.push_back(random_word());
    fill_pause = 1'b1;
    start_fill(300, words);
    start_fill(2046, second);
    wait_cycles(30);
    queued_starts = queued_fill_starts;
    fill_pause = 1'b0;
    wait_fill_done();
    if (queued_fill_starts != queued_starts + 1)
      fail("bench: the second odd fill did not wait behind the first");
    words.delete();
    for (int i = 0; i < 60; i++)
      words.push_back(random_word());
    start_fill(303, words);
    words.delete();
    for (int i = 0; i < 40; i++)
      words.push_back(random_word());
    start_fill(3, words);
    wait_fill_done();

    // one tile as every bank's only requester, with a link in the middle
    // that has both uses disabled
    links.delete();
    for (int i = 0; i < 5; i++)
      links.push_back(random_link(make_descriptor(i % 4, 1'b1, 300 + 2 * i, 10 + i, 1'b1, 2045 + i, 40 + 3 * i)));
    links[2] = random_link(make_descriptor(2, 1'b0, 300, 10, 1'b0, 300, 10));
    start_compute(links, 1 << 7, 16);
    wait_compute_done();
    check_counters(cycles);

    // one link on all tiles, then one link on a single tile
    links.delete();
    links.push_back(random_link(make_descriptor(3, 1'b1, 310, 700, 1'b1, 320, 701)));
    start_compute(links, 'hFFF, 16);
    wait_compute_done();
    check_counters(cycles);
    links[0] = random_link(make_descriptor(0, 1'b1, 311, 702, 1'b0, 0, 0));
    start_compute(links, 1 << 11, 13);
    wait_compute_done();
    check_counters(cycles);

    // two links on one tile, the second waiting for the shadow
    links.delete();
    links.push_back(random_link(make_descriptor(1, 1'b1, 330, 800, 1'b1, 331, 810)));
    links.push_back(random_link(make_descriptor(2, 1'b1, 332, 800, 1'b1, 333, 820)));
    links.push_back(random_link(make_descriptor(3, 1'b1, 334, 830, 1'b0, 0, 0)));
    start_compute(links, 1 << 0, 16);
    wait_compute_done();
    check_counters(cycles);
    drain_touched();

    // links after idle gaps, so every bank has gone idle before each request
    link_gap_cycles = 400;
    links.delete();
    for (int i = 0; i < 4; i++)
      links.push_back(random_link(make_descriptor(i, 1'b1, 303 + 10 * i, 900 + 20 * i, 1'b1, 340 + i, 910 + 20 * i)));
    start_compute(links, 'hFFF, 16);
    wait_compute_done();
    check_counters(cycles);
    link_gap_cycles = 0;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(300);
      links.delete();
      links.push_back(random_link(make_descriptor(i, i != 1, 305 + i, 960 + 16 * i, i != 0, 345 + i, 962 + 16 * i)));
      start_compute(links, 1 << (3 * i + 1), 16);
      wait_compute_done();
      check_counters(cycles);
    end
    drain_touched();

    // Every tile alone: each direction with each use pattern, and two links
    // with no use. The direction changes from one link to the next, and odd
    // Ls puts the change of link on either slice parity.
    words.delete();
    for (int i = 0; i < 1024; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();
    for (int tile = 0; tile < 12; tile++) begin
      links.delete();
      for (int k = 0; k < 12; k++) begin
        int pattern;
        pattern = (k / 4 + tile) % 3;
        links.push_back(random_link(make_descriptor(k % 4, pattern != 2, $urandom_range(1008), $urandom_range(239),
                                                    pattern != 1, $urandom_range(1008), $urandom_range(239))));
        if (k == 5 || k == 10)
          links.push_back(random_link(make_descriptor((k + 2) % 4, 1'b0, $urandom_range(1008), $urandom_range(239),
                                                      1'b0, $urandom_range(1008), $urandom_range(239))));
      end
      start_compute(links, 1 << tile, 9 + 2 * (tile % 4));
      wait_compute_done();
      check_counters(cycles);
      check_single_tile_rate(tile);
    end
    drain_range(0, 256);

    // A long phase whose CYCLES and CONTRIB both have bit 15 set. The link
    // stream pauses for 76000 cycles after 200 links, which also carries
    // CYCLES past 2^16.
    links.delete();
    for (int i = 0; i < 1040; i++)
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, $urandom_range(1008), $urandom_range(1023),
                                                  1'b1, $urandom_range(1008), $urandom_range(1023))));
    start_compute(links, 'hFFF, 16);
    wait_links_accepted(200);
    link_pause = 1'b1;
    wait_cycles(76000);
    link_pause = 1'b0;
    wait_compute_done();
    check_counters(cycles);
    if (!cycles[15] || !cycles[16] || !last_compute.contributions[15])
      fail($sformatf("bench: the long phase gave CYCLES %0d and %0d contributions", cycles, last_compute.contributions));
    drain_range(0, 1024);
  endtask

  // A tile computes one contribution every 9 cycles and gathers ahead
  // across the change of link. A phase of five links on one tile may
  // therefore take only 9 cycles more per added contribution than a phase of
  // one link. We allow 4 cycles for where the scatter grants fall.
  task automatic check_single_tile_rate(int tile);
    link_t links [$];
    int short_cycles;
    int short_contributions;
    int cycles;
    int expected;
    for (int count = 1; count <= 5; count += 4) begin
      links.delete();
      for (int i = 0; i < count; i++)
        links.push_back(random_link(make_descriptor(i % 4, 1'b1, $urandom_range(1008), $urandom_range(239),
                                                    1'b1, $urandom_range(1008), $urandom_range(239))));
      start_compute(links, 1 << tile, 8);
      wait_compute_done();
      check_counters(cycles);
      if (count == 1) begin
        short_cycles = cycles;
        short_contributions = last_compute.contributions;
      end
    end
    expected = short_cycles + 9 * (last_compute.contributions - short_contributions);
    note($sformatf("tile %0d alone: %0d cycles for one link, %0d for five, %0d expected", tile, short_cycles, cycles, expected));
    if (cycles > expected + 4 || cycles < expected - 4)
      fail($sformatf("tile %0d alone: %0d cycles for one link and %0d for five, expected %0d for five",
                     tile, short_cycles, cycles, expected));
  endtask

  // Words for exact accumulator values. A link with 1.0 on its diagonal in
  // direction t passes each projected real through unchanged: a forward use
  // adds h = upper - lower to the upper spins and -h to the lower ones, and
  // a backward use adds h = upper + lower to both. h is given for the 12
  // reals of the upper spins.
  function automatic link_t unit_link(descriptor_t descriptor);
    logic [31:0] elements [9];
    elements = '{default: 32'h0};
    for (int colour = 0; colour < 3; colour++)
      elements[4 * colour] = 32'h0000_4000;
    return reference::make_link(elements, descriptor);
  endfunction

  function automatic logic [383:0] projected_word(int h [12], bit backward);
    logic [383:0] word;
    for (int k = 0; k < 12; k++) begin
      int lower;
      lower = backward ? h[k] / 2 : -((h[k] + 1) / 2);
      word[16*k +: 16] = 16'(backward ? h[k] - lower : h[k] + lower);
      word[16*(k+12) +: 16] = 16'(lower);
    end
    return word;
  endfunction

  // Values at both ends of the 16-bit range that still fit
  function automatic logic [383:0] edge_word(bit backward);
    int h [12];
    int ends [3];
    ends = backward ? '{-32768, 32767, -32768} : '{32767, -32767, 0};
    for (int k = 0; k < 12; k++)
      h[k] = $urandom_range(1) ? ends[$urandom_range(2)]
                               : backward ? int'($urandom_range(65535)) - 32768 : int'($urandom_range(65534)) - 32767;
    return projected_word(h, backward);
  endfunction

  // Values just inside and just outside the range, and any value in three
  // of ten
  function automatic logic [383:0] varied_word(bit backward);
    int h [12];
    int near [10];
    near = '{32767, -32767, 32768, -32769, 32769, -32768, 40000, -40000, 0, 1};
    for (int k = 0; k < 12; k++)
      h[k] = $urandom_range(9) >= 3 ? near[$urandom_range(9)]
                                    : backward ? int'($urandom_range(131070)) - 65536 : int'($urandom_range(131070)) - 65535;
    return projected_word(h, backward);
  endfunction

  // Every real clipped, of either sign, in a forward use
  function automatic logic [383:0] clipping_word();
    int h [12];
    for (int k = 0; k < 12; k++)
      h[k] = ($urandom_range(1) ? 1 : -1) * (32769 + int'($urandom_range(32766)));
    return projected_word(h, 1'b0);
  endfunction

  // Reals from low to high in the expected accumulators of some words
  function automatic int reals_within(int base, int count, int low, int high);
    int found;
    found = 0;
    for (int i = 0; i < count; i++)
      for (int k = 0; k < REALS; k++)
        if (accumulator[(base + i) % OUTPUT_WORDS][k] >= low && accumulator[(base + i) % OUTPUT_WORDS][k] <= high)
          found++;
    return found;
  endfunction

  // Whether the last beat of a drain takes the lower four bits of the
  // count past 15
  function automatic bit last_beat_carries(int base, int count);
    int earlier;
    int last;
    earlier = 0;
    last = 0;
    for (int i = 0; i < count; i++)
      for (int beat = 0; beat < 3; beat++) begin
        earlier += last;
        last = reference::drain_clipped(accumulator[(base + i) % OUTPUT_WORDS], beat);
      end
    return earlier % 16 + last > 15;
  endfunction

  // Waits until the drain of the given order has sent some words
  task automatic wait_drain_words(int order, int words);
    for (int cycle = 0; drain_jobs.size() == 0 || drain_jobs[0].order != order || drain_jobs[0].words_done < words; cycle++) begin
      if (cycle > 4000 + 12 * words) begin
        fail("watchdog: the waiting drain did not start");
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // Counter snapshots: a snapshot taken while a compute is held open by
  // withheld links reports the last compute that ended, a compute cut by a
  // core reset never ends, and a core reset at every step of the snapshot
  // handshake returns the values of before the reset or of after it. The
  // white-box check of make bench-checks (dwh_snapshot_check) watches the
  // snapshot registers through the same resets.
  task automatic test_snapshot();
    logic [383:0] words [$];
    link_t links [$];
    link_t held [$];
    bit [31:0] status;
    logic [31:0] data;
    int cycles_a;
    int contrib_a;
    int cycles;
    int kept;
    int cleared;
    power_on();

    for (int i = 0; i < 32; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();

    // Compute A: three identity links of 16 contributions each
    for (int i = 0; i < 3; i++)
      links.push_back(unit_link(make_descriptor(3, 1'b1, 8 * i, 16 * i, 1'b1, 8 * i, 16 * i)));
    start_compute(links, 'hFFF, 8);
    wait_compute_done();
    check_counters(cycles_a);
    contrib_a = ended_compute.contributions;
    if (contrib_a != 48)
      fail($sformatf("bench: compute A made %0d contributions, not 48", contrib_a));

    // Compute B sends its first link and then withholds the other two
    links.delete();
    for (int i = 0; i < 3; i++)
      links.push_back(unit_link(make_descriptor(3, 1'b1, 8 * i, 100 + 16 * i, 1'b1, 8 * i, 100 + 16 * i)));
    held = links[1:2];
    links = links[0:0];
    start_compute(links, 'hFFF, 8, 2);
    wait_links_accepted(1);
    wait_cycles(300);
    read_status(status);
    if (!status[STATUS_COMPUTE])
      fail($sformatf("STATUS %h: compute B is not running while two of its links are withheld", status));
    reg_write(REG_SNAP, $urandom);
    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot during a compute did not return");
    reg_read(REG_CONTRIB, data);
    if (data !== 32'(contrib_a))
      fail($sformatf("CONTRIB reads %0d at a snapshot during compute B, expected %0d of compute A, the last that ended",
                     data, contrib_a));
    reg_read(REG_CYCLES, data);
    if (data !== 32'(cycles_a))
      fail($sformatf("CYCLES reads %0d at a snapshot during compute B, expected %0d of compute A, the last that ended",
                     data, cycles_a));
    foreach (held[i])
      queue_link(held[i]);
    wait_compute_done();
    check_counters(cycles);
    if (ended_compute.contributions != 48 || cycles < 300)
      fail($sformatf("compute B reported %0d contributions in %0d cycles after its withheld links", ended_compute.contributions, cycles));

    // Compute C is cut by a core reset while it waits for links: it never
    // ends, so the next snapshot reports 0 for both
    links.delete();
    links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 200, 1'b1, 0, 200)));
    start_compute(links, 'hFFF, 8, 1);
    wait_links_accepted(1);
    wait_cycles(50);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set long after the core reset");
    check_counters(cycles);

    // A core reset at each cycle of the snapshot handshake, from the SNAP
    // write until well after the fabric has taken the copy
    kept = 0;
    cleared = 0;
    for (int offset = 0; offset <= 34; offset++) begin
      logic [31:0] contrib;
      logic [31:0] cycles_read;
      int kept_contrib;
      words.delete();
      for (int i = 0; i < 8; i++)
        words.push_back(random_word());
      start_fill(0, words);
      wait_fill_done();
      links.delete();
      links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 0, 1'b1, 0, 8)));
      start_compute(links, 'hFFF, 8);
      wait_compute_done();
      check_counters(cycles);
      kept_contrib = ended_compute.contributions;

      reg_write(REG_SNAP, $urandom);
      wait_cycles(offset);
      core_reset_assert();
      wait_cycles(12 + offset % 5);
      core_reset_release();
      wait_status(STATUS_SNAP_PENDING, 1'b0, 400, "a snapshot cut by a core reset did not return after it");
      reg_read(REG_CONTRIB, contrib);
      reg_read(REG_CYCLES, cycles_read);
      if (contrib === 32'(kept_contrib) && cycles_read === 32'(cycles))
        kept++;
      else if (contrib === 32'd0 && cycles_read === 32'd0)
        cleared++;
      else
        fail($sformatf("CONTRIB %h and CYCLES %h after a core reset %0d cycles after SNAP, expected %0d and %0d or both 0",
                       contrib, cycles_read, offset, kept_contrib, cycles));
      wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set long after the core reset");
    end
    note($sformatf("core resets through the snapshot handshake: %0d returned the values of before, %0d those of after",
                   kept, cleared));
    if (kept == 0 || cleared == 0)
      fail("bench: the core resets did not fall on both sides of the core's snapshot");
  endtask


  // Saturation count of the drain port: none, one and many clipped reals,
  // with back-pressure, snapshots in mid-drain, a drain that waits and
  // drains that end on a carry of the lower count
  task automatic test_saturation();
    logic [383:0] words [$];
    logic [383:0] all_clipped;
    logic [383:0] carry_word;
    link_t links [$];
    bit [31:0] status;
    int h [12];
    int cycles;
    int waiting_order;
    power_on();

    // Inputs 0 to 47 for exact values, 48 to 87 random. The one clipped
    // real is the lower image of -32768 in the last beat of its drain, so
    // the drain after it starts with a stale count in the output stage.
    h = '{default: 0};
    for (int i = 0; i < 8; i++) begin
      h[5] = i == 7 ? -32768 : 0;
      words.push_back(projected_word(h, 1'b0));
    end
    for (int i = 0; i < 8; i++)
      words.push_back(edge_word(1'b0));
    for (int i = 0; i < 8; i++)
      words.push_back(edge_word(1'b1));
    for (int i = 0; i < 8; i++)
      words.push_back(varied_word(1'b0));
    for (int i = 0; i < 8; i++)
      words.push_back(varied_word(1'b1));
    for (int i = 0; i < 8; i++)
      words.push_back(clipping_word());
    value_mode = 0;
    for (int i = 0; i < 40; i++)
      words.push_back(random_word());
    start_fill(0, words);
    wait_fill_done();

    // Outputs 0 to 7 hold one clipped real, 16 to 31 none, 100 to 147 many
    // of both signs, and 200 to 247 and 300 to 323 the same for the drains
    // in line.
    links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 0, 1'b0, 0, 0)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 8, 16, 1'b1, 16, 24)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 24, 100, 1'b1, 32, 108)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 116, 1'b0, 0, 0)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 24, 200, 1'b1, 32, 208)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 216, 1'b0, 0, 0)));
    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 300, 1'b1, 32, 308)));
    for (int i = 0; i < 3; i++) begin
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 48 + 8 * i, 124 + 8 * i,
                                                  1'b1, 56 + 8 * i, 124 + 8 * ((i + 1) % 3))));
      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 50 + 8 * i, 224 + 8 * i,
                                                  1'b1, 58 + 8 * i, 224 + 8 * ((i + 2) % 3))));
    end
    links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 70, 316, 1'b1, 48, 316)));
    start_compute(links, 'hFFF, 8);
    wait_compute_done();
    check_counters(cycles);

    // one real just past the range, beside -32768, which fits
    if (reals_within(0, 8, 32768, 32768) != 1 || reals_within(0, 8, -32768, -32768) != 1)
      fail("bench: outputs 0 to 7 do not hold 32768 and -32768 once each");
    drain_range(0, 8);
    if (drain_saturated != 1)
      fail($sformatf("bench: the drain of one clipped real counted %0d", drain_saturated));

    // none clipped, with 32767, -32767 and -32768
    if (reals_within(16, 16, 32767, 32767) == 0 || reals_within(16, 16, -32767, -32767) == 0 ||
        reals_within(16, 16, -32768, -32768) == 0)
      fail("bench: outputs 16 to 31 miss a value at an end of the range");
    drain_range(16, 16);
    if (drain_saturated != 0)
      fail($sformatf("bench: the drain of values in range counted %0d", drain_saturated));

    // many of both signs, next to values that fit, under back-pressure
    if (reals_within(100, 48, 32767, 32767) == 0 || reals_within(100, 48, -32768, -32768) == 0 ||
        reals_within(100, 48, 32768, 32768) == 0 || reals_within(100, 48, -32769, -32769) == 0 ||
        reals_within(100, 48, 32769, 1 << 20) == 0 || reals_within(100, 48, -(1 << 20), -32770) == 0)
      fail("bench: outputs 100 to 147 miss a value at or past an end of the range");
    drain_stall_percent = 25;
    start_drain(100, 48);
    fork
      drain_stretches(24);
      begin
        wait_progress(0, 8);
        check_snapshot_in_drain("after 8 of 48 words");
        wait_progress(0, 16);
        check_snapshot_in_drain("after 16 of 48 words");
        wait_progress(0, 24);
        drain_stall_percent = 0;
        wait_progress(0, 26);
        check_snapshot_in_drain("after 26 of 48 words, at one beat a cycle");
      end
    join
    read_saturated("after the drain, before the next snapshot");
    wait_drain_done();
    note($sformatf("%0d reals clipped in 48 words", drain_saturated));

    // a drain of no words clears the count
    reg_write(REG_DRAIN_COUNT, 0);
    command(CMD_DRAIN);
    wait_not_pending();
    wait_status(STATUS_DRAIN, 1'b0, 20, "drain of zero words did not end");
    check_saturated("after a drain of no words");

    // A drain written while another runs waits. A snapshot meanwhile
    // reports the running one, and the waiting one counts from 0.
    drain_pause = 1'b1;
    start_drain(200, 48);
    wait_not_pending();
    drain_pause = 1'b0;
    wait_progress(0, 10);
    drain_pause = 1'b1;
    start_drain(300, 24);
    waiting_order = command_order;
    read_status(status);
    if (!status[STATUS_PENDING] || !status[STATUS_DRAIN])
      fail($sformatf("STATUS %h: drain written during a drain is not pending", status));
    check_snapshot_in_drain("in a held drain with another waiting");
    if (snapshot_saturated == 0)
      fail("bench: the held drain had clipped no real");
    fork
      drain_stretches();
      begin
        wait_drain_words(waiting_order, 8);
        check_snapshot_in_drain("in the drain that waited");
      end
    join
    wait_drain_done();
    drain_stall_percent = 0;

    // The count's last addition leaves its carry in a register that folds
    // into the upper part at the next control clock edge. When the port
    // takes the last beat at once, busy falls before that edge, so the
    // snapshot holds the carry apart and the next drain's start must clear
    // it. Inputs 88 to 95 go to outputs 400 to 407: every real clipped, a
    // word whose beats clip 7, 0 and 8 reals, values near the ends, those
    // first two again, and zeros.
    for (int k = 0; k < 12; k++)
      h[k] = k % 2 == 0 ? 40000 : -40000;
    all_clipped = projected_word(h, 1'b0);
    h = '{32768, 32768, 32768, 32768, 40000, 40000, 40000, -32768, -32768, -32768, -32768, -32768};
    carry_word = projected_word(h, 1'b0);
    words.delete();
    words.push_back(all_clipped);
    words.push_back(carry_word);
    words.push_back(varied_word(1'b0));
    words.push_back(all_clipped);
    words.push_back(carry_word);
    for (int i = 0; i < 3; i++)
      words.push_back('0);
    start_fill(88, words);
    wait_fill_done();
    links.delete();
    links.push_back(unit_link(make_descriptor(3, 1'b1, 88, 400, 1'b0, 0, 0)));
    start_compute(links, 'hFFF, 8);
    wait_compute_done();
    check_counters(cycles);

    // carry left at the end, then a drain after it
    drain_pause = 1'b0;
    drain_stall_percent = 0;
    if (!last_beat_carries(400, 2) || !last_beat_carries(403, 2))
      fail("bench: the last beat of outputs 400 and 401 or 403 and 404 does not carry");
    drain_range(400, 2);
    note($sformatf("%0d reals clipped in a drain that ends on a carry", drain_saturated));
    drain_range(402, 1);
    note($sformatf("%0d reals clipped in the drain after it", drain_saturated));

    // carry left again, then a drain of no words
    drain_range(403, 2);
    drain_range(405, 0);
  endtask

  // Run selection and watchdog

  realtime watchdog_ns;

  initial begin
    int unsigned seed;
    clear_accumulators();
    for (int address = 0; address < INPUT_WORDS; address++)
      input_known[address] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns));
    case (test_name)
      "workload":     test_workload();
      "half":         test_half();
      "idle":         test_idle();
      "random":       test_random();
      "formats":      test_formats();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb":          test_ahb();
      "hazards":      test_hazards();
      "saturation":   test_saturation();
      "snapshot":     test_snapshot();
      default:        fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (fill_jobs.size() != 0 || compute_jobs.size() != 0 || drain_jobs.size() != 0)
      fail("bench: phases still expected at the end of the run");
    finish_run();
  end

  initial begin
    watchdog_ns = 200000.0;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
