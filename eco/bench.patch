diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=ahb",
-      "+test=hazards"
+      "+test=hazards",
+      "+test=saturation"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/dwh_tb.sv b/tb/dwh_tb.sv
--- a/tb/dwh_tb.sv
+++ b/tb/dwh_tb.sv
@@ -172,6 +172,7 @@
     int count;
     int words_done;
     int beat;
+    int saturated;
   } drain_job_t;
 
   // A fill written while another fill runs waits in the core and starts as
@@ -193,6 +194,33 @@
   bit           link_beat0_held = 1'b0;
   logic [191:0] link_beat0;
 
+  // Clipped reals of the last drain to start, as the core counts them once
+  // its beats have left, and the fabric's copy that SATURATED reads
+  int drain_saturated = 0;
+  int snapshot_saturated = 0;
+
+  // Beats of the drain in progress, each with its clk edge and the count up
+  // to and including it
+  typedef struct {
+    longint edge_ps;
+    int     total;
+  } drain_sent_t;
+
+  drain_sent_t drain_sent [$];
+  int          drain_sent_order = 0;
+  longint      clk_rise_ps = 0;
+
+  // $realtime goes through a variable: inside an expression, Verilator
+  // 5.046 gives it in whole ns.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk)
+    clk_rise_ps = now_ps();
+
   function automatic void clear_accumulators();
     for (int address = 0; address < OUTPUT_WORDS; address++) begin
       for (int k = 0; k < REALS; k++)
@@ -305,6 +333,13 @@
     if (data !== expected)
       fail($sformatf("drain word at output address %0d beat %0d: got %h, expected %h",
                      address, drain_jobs[0].beat, data, expected));
+    if (drain_jobs[0].words_done == 0 && drain_jobs[0].beat == 0) begin
+      drain_sent.delete();
+      drain_sent_order = drain_jobs[0].order;
+    end
+    drain_jobs[0].saturated += reference::drain_clipped(accumulator[address], drain_jobs[0].beat);
+    drain_saturated = drain_jobs[0].saturated;
+    drain_sent.push_back('{clk_rise_ps, drain_saturated});
     drain_jobs[0].beat++;
     if (drain_jobs[0].beat == 3) begin
       for (int k = 0; k < REALS; k++)
@@ -312,8 +347,15 @@
       output_touched[address] = 1'b0;
       drain_jobs[0].beat = 0;
       drain_jobs[0].words_done++;
-      if (drain_jobs[0].words_done == drain_jobs[0].count)
+      if (drain_jobs[0].words_done == drain_jobs[0].count) begin
         void'(drain_jobs.pop_front());
+        // A drain of no words that waited behind this one starts next, and
+        // its start clears the count
+        while (drain_jobs.size() != 0 && drain_jobs[0].count == 0) begin
+          void'(drain_jobs.pop_front());
+          drain_saturated = 0;
+        end
+      end
     end
   endfunction
 
@@ -554,16 +596,16 @@
   // stands in for the interconnect and drives ahb_hready itself.
 
   typedef struct {
-    bit        select;
-    bit [1:0]  trans;
-    bit        write;
-    bit [2:0]  size;
-    bit [11:0] address;
-    bit [31:0] wdata;
-    int        foreign_wait;
-    bit        error;
-    bit [31:0] rdata;
-    bit        done;
+    bit          select;
+    bit [1:0]    trans;
+    bit          write;
+    bit [2:0]    size;
+    bit [11:0]   address;
+    bit [31:0]   wdata;
+    int          foreign_wait;
+    bit          error;
+    logic [31:0] rdata;
+    bit          done;
   } ahb_op_t;
 
   ahb_op_t ahb_ops [$];
@@ -754,7 +796,7 @@
         ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
         ahb_sequence();
         ahb_poll_status = ahb_ops[0].rdata;
-        if (ahb_ops[0].error || $isunknown(ahb_poll_status))
+        if (ahb_ops[0].error || $isunknown(ahb_ops[0].rdata))
           fail($sformatf("STATUS read gave %s, %h", ahb_ops[0].error ? "ERROR" : "OKAY", ahb_poll_status));
         ahb_poll_met = (ahb_poll_status & ahb_poll_mask) == ahb_poll_value;
       end
@@ -814,7 +856,7 @@
                      ahb_ops[0].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
   endtask
 
-  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
+  task automatic reg_read(bit [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
     ahb_single(1'b0, address, 0);
     if (ahb_ops[0].error != expect_error)
       fail($sformatf("read of %h: %s response, expected %s", address,
@@ -823,16 +865,18 @@
   endtask
 
   task automatic reg_check(bit [11:0] address, bit [31:0] expected);
-    bit [31:0] data;
+    logic [31:0] data;
     reg_read(address, data);
     if (data !== expected)
       fail($sformatf("register %h reads %h, expected %h", address, data, expected));
   endtask
 
   task automatic read_status(output bit [31:0] status);
-    reg_read(REG_STATUS, status);
-    if ($isunknown(status))
-      fail($sformatf("STATUS has unknown bits: %b", status));
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if ($isunknown(data))
+      fail($sformatf("STATUS has unknown bits: %b", data));
+    status = data;
   endtask
 
   task automatic wait_status(int bit_index, bit value, int max_reads, string what);
@@ -873,16 +917,19 @@
         else
           last_compute = job;
       end
-      default:
-        if (shadow_drain_count != 0) begin
-          drain_job_t job;
-          job.order = command_order;
-          job.base = shadow_drain_base;
-          job.count = shadow_drain_count;
-          job.words_done = 0;
-          job.beat = 0;
+      default: begin
+        drain_job_t job;
+        job.order = command_order;
+        job.base = shadow_drain_base;
+        job.count = shadow_drain_count;
+        job.words_done = 0;
+        job.beat = 0;
+        job.saturated = 0;
+        if (shadow_drain_count != 0 || drain_jobs.size() != 0)
           drain_jobs.push_back(job);
-        end
+        else
+          drain_saturated = 0;
+      end
     endcase
   endfunction
 
@@ -1039,6 +1086,7 @@
     end
     wait_status(STATUS_PENDING, 1'b0, 2000, "command still pending after the drain");
     wait_status(STATUS_DRAIN, 1'b0, 200, "DRAIN status still set after the last word");
+    check_saturated("after the drain");
   endtask
 
   task automatic drain_range(int base, int count);
@@ -1069,7 +1117,7 @@
   // of its accepted links, nor longer than until its status was seen low.
   task automatic check_counters(output int cycles);
     bit [31:0] status;
-    bit [31:0] data;
+    logic [31:0] data;
     reg_write(REG_SNAP, $urandom);
     read_status(status);
     if (!status[STATUS_SNAP_PENDING])
@@ -1088,6 +1136,125 @@
       if (longint'(data) < lower || longint'(data) > upper)
         fail($sformatf("CYCLES reads %0d, outside the %0d to %0d cycles seen at the ports", data, lower, upper));
     end
+    if (drain_jobs.size() == 0) begin
+      snapshot_saturated = drain_saturated;
+      read_saturated("at a snapshot after the compute");
+    end
+  endtask
+
+  // Saturation count
+
+  task automatic read_saturated(string when);
+    logic [31:0] data;
+    reg_read(REG_SATURATED, data);
+    if (data !== 32'(snapshot_saturated))
+      fail($sformatf("SATURATED reads %h %s, expected %0d", data, when, snapshot_saturated));
+  endtask
+
+  // Snapshot with no drain running: the clipped reals of the last drain
+  task automatic check_saturated(string when);
+    reg_write(REG_SNAP, $urandom);
+    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot did not return");
+    snapshot_saturated = drain_saturated;
+    read_saturated(when);
+  endtask
+
+  // Snapshot in mid-drain. The request rises at the hclk edge after the one
+  // that ends the SNAP write and passes two clk flops, and the core copies
+  // the count at the clk edge after those. The count takes in a beat two
+  // cycles after the beat is produced, which is up to two beats ahead of the
+  // port. The copy therefore holds at least the beats sent up to the last clk
+  // edge before the first one after the request rose, and at most two beats
+  // more. A clk edge at the very instant of the request may be taken as that
+  // first edge or not, and both are allowed.
+  bit     rise_log_on = 1'b0;
+  longint rise_log [$];
+
+  always @(posedge clk)
+    if (rise_log_on)
+      rise_log.push_back(now_ps());
+
+  function automatic int sent_up_to(longint edge_ps);
+    int total;
+    total = 0;
+    foreach (drain_sent[i])
+      if (drain_sent[i].edge_ps <= edge_ps)
+        total = drain_sent[i].total;
+    return total;
+  endfunction
+
+  // The count after the two beats that follow the last one sent by an edge.
+  // A beat not sent yet when the check runs may hold up to eight.
+  function automatic int sent_ahead(longint edge_ps);
+    int last;
+    int total;
+    last = -1;
+    total = 0;
+    foreach (drain_sent[i])
+      if (drain_sent[i].edge_ps <= edge_ps) begin
+        last = i;
+        total = drain_sent[i].total;
+      end
+    if (last + 2 < drain_sent.size())
+      return drain_sent[last + 2].total;
+    if (drain_sent.size() > 0)
+      total = drain_sent[drain_sent.size() - 1].total;
+    return total + 8 * (last + 3 - drain_sent.size());
+  endfunction
+
+  task automatic check_snapshot_in_drain(string where);
+    logic [31:0] data;
+    longint request_ps;
+    longint edge_after;
+    longint edge_at;
+    int order;
+    int expected;
+    int also_right;
+    rise_log.delete();
+    rise_log_on = 1'b1;
+    reg_write(REG_SNAP, $urandom);
+    @(posedge hclk);
+    @(posedge hclk);
+    request_ps = now_ps();
+    if (drain_jobs.size() == 0 || drain_sent.size() == 0 || drain_sent_order != drain_jobs[0].order) begin
+      fail({"bench: the snapshot ", where, " does not fall inside a drain that has sent beats"});
+      rise_log_on = 1'b0;
+      return;
+    end
+    order = drain_jobs[0].order;
+    wait_status(STATUS_SNAP_PENDING, 1'b0, 200, "snapshot did not return");
+    rise_log_on = 1'b0;
+    reg_read(REG_SATURATED, data);
+    if (drain_sent_order != order) begin
+      fail({"bench: the drain of the snapshot ", where, " ended before its check"});
+      return;
+    end
+    edge_after = -1;
+    edge_at = -1;
+    foreach (rise_log[i]) begin
+      if (edge_at < 0 && rise_log[i] >= request_ps)
+        edge_at = (i > 0) ? rise_log[i - 1] : 0;
+      if (edge_after < 0 && rise_log[i] > request_ps)
+        edge_after = (i > 0) ? rise_log[i - 1] : 0;
+    end
+    expected = sent_up_to(edge_at);
+    also_right = sent_ahead(edge_after);
+    if ($isunknown(data) || int'(data) < expected || int'(data) > also_right)
+      fail($sformatf("SATURATED reads %h at a snapshot %s, expected %0d to %0d: %0d reals clipped before the request, %0d in the drain so far",
+                     data, where, expected, also_right, sent_up_to(request_ps - 1), drain_saturated));
+    snapshot_saturated = int'(data);
+  endtask
+
+  // drain_ready low for stretches of 2 to 14 cycles while drains run, so
+  // that the output and skid registers hold beats, until the running drain
+  // has sent the given number of words
+  task automatic drain_stretches(int words = OUTPUT_WORDS);
+    while (drain_jobs.size() != 0 && drain_jobs[0].words_done < words) begin
+      wait_cycles($urandom_range(8, 1));
+      drain_pause = 1'b1;
+      wait_cycles($urandom_range(14, 2));
+      drain_pause = 1'b0;
+    end
   endtask
 
   // Resets
@@ -1104,6 +1271,8 @@
     rst_n = 1'b1;
     wait_cycles(300);
     wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set after the first clear");
+    read_saturated("after reset");
+    check_saturated("at a snapshot before any drain");
   endtask
 
   function automatic void abort_expectations();
@@ -1113,6 +1282,8 @@
     compute_jobs.delete();
     link_queue.delete();
     drain_jobs.delete();
+    drain_sent.delete();
+    drain_saturated = 0;
     link_beat0_held = 1'b0;
     clear_accumulators();
     // Input banks are not counted on after a core reset; every later job refills
@@ -1149,6 +1320,7 @@
     @(negedge hclk);
     ahb_hresetn = 1'b0;
     shadow_reset();
+    snapshot_saturated = 0;
   endtask
 
   // Releases the fabric reset together with a write and a read of FILL_BASE
@@ -1454,10 +1626,19 @@
     core_reset_cycles++;
     core_reset_release();
 
-    // first hclk cycle after the release, with the core still clearing
-    reg_read(REG_STATUS, status);
-    if (!status[STATUS_CORE_RESET])
+    // STATUS and SATURATED in the first hclk cycles after the release, with
+    // the core still clearing. The fabric's copy of the count is untouched.
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
+    ahb_ops.push_back(ahb_op(1'b0, REG_SATURATED));
+    ahb_run();
+    if (ahb_ops[0].error || ahb_ops[1].error)
+      fail({"ERROR response on a read in the first cycles after the core reset ", where});
+    if (ahb_ops[0].rdata[STATUS_CORE_RESET] !== 1'b1)
       fail({"CORE_RESET clear in the first cycle after the core reset ", where});
+    if (ahb_ops[1].rdata !== 32'(snapshot_saturated))
+      fail($sformatf("SATURATED reads %h in the first cycles after the core reset %s, expected the last snapshot, %0d",
+                     ahb_ops[1].rdata, where, snapshot_saturated));
     reg_write(REG_CMD, CMD_DRAIN, 1'b1);
     reg_write(REG_DRAIN_COUNT, 5);
     reg_check(REG_DRAIN_COUNT, 5);
@@ -1476,6 +1657,7 @@
       fail($sformatf("ABORTED is %0d after the core reset %s, expected %0d", status[STATUS_ABORTED], where, expect_aborted));
     if (status[STATUS_PENDING] || status[STATUS_FILL] || status[STATUS_COMPUTE] || status[STATUS_DRAIN])
       fail($sformatf("STATUS %h after the core reset %s", status, where));
+    check_saturated({"after the core reset ", where});
   endtask
 
   task automatic test_core_reset();
@@ -1484,6 +1666,7 @@
     bit [31:0] status;
     int cycles;
     int late_commands;
+    int races;
     power_on();
 
     // idle
@@ -1525,6 +1708,9 @@
     drain_stall_percent = 50;
     start_drain(0, 600);
     wait_progress(0, 40);
+    check_snapshot_in_drain("before a core reset");
+    if (snapshot_saturated == 0)
+      fail("bench: the drain cut by the core reset had clipped no real");
     core_reset_assert();
     core_reset_cycle(1'b1, "in a drain");
     fill_stall_percent = 0;
@@ -1644,6 +1830,59 @@
     command(CMD_DRAIN);
     wait_drain_done();
     offer_in_reset = 1'b0;
+
+    // A core reset across a snapshot. Where it falls after the core has
+    // copied the counters and before the fabric has taken the copy, the
+    // fabric takes the cleared copy, and SNAP_PENDING falls while the core
+    // is still in reset. SATURATED, CYCLES and CONTRIB come from one copy,
+    // so they are all kept or all 0. The reset falls a growing number of
+    // cycles after the SNAP write, across that window.
+    races = 0;
+    for (int offset = 3; offset <= 13; offset += 2) begin
+      logic [31:0] saturated;
+      logic [31:0] contrib;
+      logic [31:0] cycles_read;
+      bit taken;
+      int kept_saturated;
+      words.delete();
+      for (int i = 0; i < 8; i++)
+        words.push_back(clipping_word());
+      start_fill(0, words);
+      wait_fill_done();
+      links.delete();
+      links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 0, 1'b0, 0, 0)));
+      start_compute(links, 'hFFF, 8);
+      wait_compute_done();
+      drain_range(0, 8);
+      check_counters(cycles);
+      kept_saturated = snapshot_saturated;
+
+      reg_write(REG_SNAP, $urandom);
+      wait_cycles(offset);
+      core_reset_assert();
+      taken = 1'b0;
+      for (int reads = 0; reads < 6 && !taken; reads++) begin
+        read_status(status);
+        taken = !status[STATUS_SNAP_PENDING];
+      end
+      reg_read(REG_SATURATED, saturated);
+      reg_read(REG_CONTRIB, contrib);
+      reg_read(REG_CYCLES, cycles_read);
+      if (saturated === 32'd0 && contrib === 32'd0 && cycles_read === 32'd0) begin
+        races += taken;
+      end else if (saturated !== 32'(kept_saturated) || contrib !== 32'(last_compute.contributions) ||
+                   cycles_read !== 32'(cycles)) begin
+        fail($sformatf("SATURATED %h, CONTRIB %h and CYCLES %h after a core reset %0d cycles after SNAP, expected %0d, %0d and %0d or all 0",
+                       saturated, contrib, cycles_read, offset, kept_saturated, last_compute.contributions, cycles));
+      end
+      snapshot_saturated = int'(saturated);
+      core_reset_release();
+      wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set long after the core reset");
+      check_saturated("after a core reset across a snapshot");
+    end
+    note($sformatf("%0d of 6 core resets fell between the core's copy of the counters and the fabric's", races));
+    if (races == 0)
+      fail("bench: no core reset fell between the core's copy of the counters and the fabric's");
   endtask
 
   // Fabric reset alone in mid-compute and with a command pending, and an access in
@@ -1757,6 +1996,49 @@
 
     // a drain of everything, so the command path still works
     drain_touched();
+
+    // Fabric reset alone in mid-drain. SATURATED reads 0 from the first
+    // cycle after the reset, while the drain goes on with its count.
+    words.delete();
+    for (int i = 0; i < 8; i++)
+      words.push_back(varied_word(1'b0));
+    for (int i = 0; i < 8; i++)
+      words.push_back(varied_word(1'b1));
+    start_fill(1000, words);
+    wait_fill_done();
+    links.delete();
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 1000, 600, 1'b1, 1008, 608)));
+    start_compute(links, 'hFFF, 8);
+    wait_compute_done();
+    check_counters(cycles);
+    drain_stall_percent = 30;
+    drain_pause = 1'b1;
+    start_drain(600, 16);
+    wait_not_pending();
+    drain_pause = 1'b0;
+    wait_progress(0, 5);
+    drain_pause = 1'b1;
+    check_snapshot_in_drain("before a fabric reset");
+    if (snapshot_saturated == 0)
+      fail("bench: the drain held over the fabric reset had clipped no real");
+    fabric_reset_assert();
+    repeat (3) @(negedge hclk);
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(1'b0, REG_SATURATED));
+    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS));
+    ahb_run(1'b1);
+    if (ahb_ops[0].error || ahb_ops[1].error)
+      fail("ERROR response on a read in the first cycles after the fabric reset");
+    if (ahb_ops[0].rdata !== 32'd0)
+      fail($sformatf("SATURATED reads %h in the first cycle after the fabric reset", ahb_ops[0].rdata));
+    if ($isunknown(ahb_ops[1].rdata) || ahb_ops[1].rdata[STATUS_PENDING] || ahb_ops[1].rdata[STATUS_ABORTED] ||
+        ahb_ops[1].rdata[STATUS_SNAP_PENDING] || !ahb_ops[1].rdata[STATUS_CORE_RESET])
+      fail($sformatf("STATUS %h in the first cycles after the fabric reset: CORE_RESET must be set, PENDING, ABORTED and SNAP_PENDING clear",
+                     ahb_ops[1].rdata));
+    check_snapshot_in_drain("in the drain held over a fabric reset");
+    drain_pause = 1'b0;
+    wait_drain_done();
+    drain_stall_percent = 0;
   endtask
 
   // Register access rules, errors, conflicts, overlap and the snapshot
@@ -1793,11 +2075,13 @@
     reg_check(REG_SNAP, 0);
     reg_check(REG_CYCLES, 0);
     reg_check(REG_CONTRIB, 0);
+    reg_check(REG_SATURATED, 0);
     @(posedge clk);
     #(clk_period_ns / 4.0);
     rst_n = 1'b1;
     wait_status(STATUS_CORE_RESET, 1'b0, 400, "CORE_RESET still set after the first clear");
     reg_check(REG_STATUS, 0);
+    check_saturated("at a snapshot before any drain");
 
     // field widths
     reg_write(REG_FILL_BASE, 32'hFFFF_FFFF);
@@ -1833,13 +2117,15 @@
     reg_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
     reg_write(REG_CYCLES, 5, 1'b1);
     reg_write(REG_CONTRIB, 5, 1'b1);
+    reg_write(REG_SATURATED, 5, 1'b1);
     reg_check(REG_ID, ID_VALUE);
     reg_check(REG_STATUS, 0);
     reg_check(REG_CYCLES, 0);
     reg_check(REG_CONTRIB, 0);
+    reg_check(REG_SATURATED, 0);
     reg_check(REG_CMD, 0);
     reg_check(REG_SNAP, 0);
-    unmapped = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h00C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       reg_read(unmapped[i], data, 1'b1);
       reg_write(unmapped[i], 32'h1, 1'b1);
@@ -2255,6 +2541,212 @@
                      tile, short_cycles, cycles, expected));
   endtask
 
+  // Words for exact accumulator values. A link with 1.0 on its diagonal in
+  // direction t passes each projected real through unchanged: a forward use
+  // adds h = upper - lower to the upper spins and -h to the lower ones, and
+  // a backward use adds h = upper + lower to both. h is given for the 12
+  // reals of the upper spins.
+  function automatic link_t unit_link(descriptor_t descriptor);
+    logic [31:0] elements [9];
+    elements = '{default: 32'h0};
+    for (int colour = 0; colour < 3; colour++)
+      elements[4 * colour] = 32'h0000_4000;
+    return reference::make_link(elements, descriptor);
+  endfunction
+
+  function automatic logic [383:0] projected_word(int h [12], bit backward);
+    logic [383:0] word;
+    for (int k = 0; k < 12; k++) begin
+      int lower;
+      lower = backward ? h[k] / 2 : -((h[k] + 1) / 2);
+      word[16*k +: 16] = 16'(backward ? h[k] - lower : h[k] + lower);
+      word[16*(k+12) +: 16] = 16'(lower);
+    end
+    return word;
+  endfunction
+
+  // Values at both ends of the 16-bit range that still fit
+  function automatic logic [383:0] edge_word(bit backward);
+    int h [12];
+    int ends [3];
+    ends = backward ? '{-32768, 32767, -32768} : '{32767, -32767, 0};
+    for (int k = 0; k < 12; k++)
+      h[k] = $urandom_range(1) ? ends[$urandom_range(2)]
+                               : backward ? int'($urandom_range(65535)) - 32768 : int'($urandom_range(65534)) - 32767;
+    return projected_word(h, backward);
+  endfunction
+
+  // Values just inside and just outside the range, and any value in three
+  // of ten
+  function automatic logic [383:0] varied_word(bit backward);
+    int h [12];
+    int near [10];
+    near = '{32767, -32767, 32768, -32769, 32769, -32768, 40000, -40000, 0, 1};
+    for (int k = 0; k < 12; k++)
+      h[k] = $urandom_range(9) >= 3 ? near[$urandom_range(9)]
+                                    : backward ? int'($urandom_range(131070)) - 65536 : int'($urandom_range(131070)) - 65535;
+    return projected_word(h, backward);
+  endfunction
+
+  // Every real clipped, of either sign, in a forward use
+  function automatic logic [383:0] clipping_word();
+    int h [12];
+    for (int k = 0; k < 12; k++)
+      h[k] = ($urandom_range(1) ? 1 : -1) * (32769 + int'($urandom_range(32766)));
+    return projected_word(h, 1'b0);
+  endfunction
+
+  // Reals from low to high in the expected accumulators of some words
+  function automatic int reals_within(int base, int count, int low, int high);
+    int found;
+    found = 0;
+    for (int i = 0; i < count; i++)
+      for (int k = 0; k < REALS; k++)
+        if (accumulator[(base + i) % OUTPUT_WORDS][k] >= low && accumulator[(base + i) % OUTPUT_WORDS][k] <= high)
+          found++;
+    return found;
+  endfunction
+
+  // Waits until the drain of the given order has sent some words
+  task automatic wait_drain_words(int order, int words);
+    for (int cycle = 0; drain_jobs.size() == 0 || drain_jobs[0].order != order || drain_jobs[0].words_done < words; cycle++) begin
+      if (cycle > 4000 + 12 * words) begin
+        fail("watchdog: the waiting drain did not start");
+        finish_run();
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Saturation count of the drain port: none, one and many clipped reals,
+  // with back-pressure, snapshots in mid-drain and a drain that waits
+  task automatic test_saturation();
+    logic [383:0] words [$];
+    link_t links [$];
+    bit [31:0] status;
+    int h [12];
+    int cycles;
+    int waiting_order;
+    power_on();
+
+    // Inputs 0 to 47 for exact values, 48 to 87 random. The one clipped
+    // real is the lower image of -32768 in the last beat of its drain, so
+    // the drain after it starts with a stale count in the output stage.
+    h = '{default: 0};
+    for (int i = 0; i < 8; i++) begin
+      h[5] = i == 7 ? -32768 : 0;
+      words.push_back(projected_word(h, 1'b0));
+    end
+    for (int i = 0; i < 8; i++)
+      words.push_back(edge_word(1'b0));
+    for (int i = 0; i < 8; i++)
+      words.push_back(edge_word(1'b1));
+    for (int i = 0; i < 8; i++)
+      words.push_back(varied_word(1'b0));
+    for (int i = 0; i < 8; i++)
+      words.push_back(varied_word(1'b1));
+    for (int i = 0; i < 8; i++)
+      words.push_back(clipping_word());
+    value_mode = 0;
+    for (int i = 0; i < 40; i++)
+      words.push_back(random_word());
+    start_fill(0, words);
+    wait_fill_done();
+
+    // Outputs 0 to 7 hold one clipped real, 16 to 31 none, 100 to 147 many
+    // of both signs, and 200 to 247 and 300 to 323 the same for the drains
+    // in line.
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 0, 0, 1'b0, 0, 0)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 8, 16, 1'b1, 16, 24)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 24, 100, 1'b1, 32, 108)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 116, 1'b0, 0, 0)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 24, 200, 1'b1, 32, 208)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 216, 1'b0, 0, 0)));
+    links.push_back(unit_link(make_descriptor(3, 1'b1, 40, 300, 1'b1, 32, 308)));
+    for (int i = 0; i < 3; i++) begin
+      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 48 + 8 * i, 124 + 8 * i,
+                                                  1'b1, 56 + 8 * i, 124 + 8 * ((i + 1) % 3))));
+      links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 50 + 8 * i, 224 + 8 * i,
+                                                  1'b1, 58 + 8 * i, 224 + 8 * ((i + 2) % 3))));
+    end
+    links.push_back(random_link(make_descriptor($urandom_range(3), 1'b1, 70, 316, 1'b1, 48, 316)));
+    start_compute(links, 'hFFF, 8);
+    wait_compute_done();
+    check_counters(cycles);
+
+    // one real just past the range, beside -32768, which fits
+    if (reals_within(0, 8, 32768, 32768) != 1 || reals_within(0, 8, -32768, -32768) != 1)
+      fail("bench: outputs 0 to 7 do not hold 32768 and -32768 once each");
+    drain_range(0, 8);
+    if (drain_saturated != 1)
+      fail($sformatf("bench: the drain of one clipped real counted %0d", drain_saturated));
+
+    // none clipped, with 32767, -32767 and -32768
+    if (reals_within(16, 16, 32767, 32767) == 0 || reals_within(16, 16, -32767, -32767) == 0 ||
+        reals_within(16, 16, -32768, -32768) == 0)
+      fail("bench: outputs 16 to 31 miss a value at an end of the range");
+    drain_range(16, 16);
+    if (drain_saturated != 0)
+      fail($sformatf("bench: the drain of values in range counted %0d", drain_saturated));
+
+    // many of both signs, next to values that fit, under back-pressure
+    if (reals_within(100, 48, 32767, 32767) == 0 || reals_within(100, 48, -32768, -32768) == 0 ||
+        reals_within(100, 48, 32768, 32768) == 0 || reals_within(100, 48, -32769, -32769) == 0 ||
+        reals_within(100, 48, 32769, 1 << 20) == 0 || reals_within(100, 48, -(1 << 20), -32770) == 0)
+      fail("bench: outputs 100 to 147 miss a value at or past an end of the range");
+    drain_stall_percent = 25;
+    start_drain(100, 48);
+    fork
+      drain_stretches(24);
+      begin
+        wait_progress(0, 8);
+        check_snapshot_in_drain("after 8 of 48 words");
+        wait_progress(0, 16);
+        check_snapshot_in_drain("after 16 of 48 words");
+        wait_progress(0, 24);
+        drain_stall_percent = 0;
+        wait_progress(0, 26);
+        check_snapshot_in_drain("after 26 of 48 words, at one beat a cycle");
+      end
+    join
+    read_saturated("after the drain, before the next snapshot");
+    wait_drain_done();
+    note($sformatf("%0d reals clipped in 48 words", drain_saturated));
+
+    // a drain of no words clears the count
+    reg_write(REG_DRAIN_COUNT, 0);
+    command(CMD_DRAIN);
+    wait_not_pending();
+    wait_status(STATUS_DRAIN, 1'b0, 20, "drain of zero words did not end");
+    check_saturated("after a drain of no words");
+
+    // A drain written while another runs waits. A snapshot meanwhile
+    // reports the running one, and the waiting one counts from 0.
+    drain_pause = 1'b1;
+    start_drain(200, 48);
+    wait_not_pending();
+    drain_pause = 1'b0;
+    wait_progress(0, 10);
+    drain_pause = 1'b1;
+    start_drain(300, 24);
+    waiting_order = command_order;
+    read_status(status);
+    if (!status[STATUS_PENDING] || !status[STATUS_DRAIN])
+      fail($sformatf("STATUS %h: drain written during a drain is not pending", status));
+    check_snapshot_in_drain("in a held drain with another waiting");
+    if (snapshot_saturated == 0)
+      fail("bench: the held drain had clipped no real");
+    fork
+      drain_stretches();
+      begin
+        wait_drain_words(waiting_order, 8);
+        check_snapshot_in_drain("in the drain that waited");
+      end
+    join
+    wait_drain_done();
+    drain_stall_percent = 0;
+  endtask
+
   // Run selection and watchdog
 
   realtime watchdog_ns;
@@ -2279,6 +2771,7 @@
       "fabric_reset": test_fabric_reset();
       "ahb":          test_ahb();
       "hazards":      test_hazards();
+      "saturation":   test_saturation();
       default:        fail({"unknown test ", test_name});
     endcase
     wait_cycles(20);
diff -ruN a/tb/dwh_tb_pkg.sv b/tb/dwh_tb_pkg.sv
--- a/tb/dwh_tb_pkg.sv
+++ b/tb/dwh_tb_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_SNAP        = 12'h02C;
   localparam logic [11:0] REG_CYCLES      = 12'h030;
   localparam logic [11:0] REG_CONTRIB     = 12'h034;
+  localparam logic [11:0] REG_SATURATED   = 12'h038;
 
   localparam logic [31:0] ID_VALUE = 32'h4457_4801;
 
@@ -263,6 +264,16 @@
       return data;
     endfunction
 
+    // Reals of drain beat j that lie outside 16 bits and are clipped
+    static function int drain_clipped(int accumulator [REALS], int beat);
+      int clipped;
+      clipped = 0;
+      for (int k = 8 * beat; k < 8 * beat + 8; k++)
+        if (accumulator[k] != saturate(accumulator[k], 16))
+          clipped++;
+      return clipped;
+    endfunction
+
     // Beat 0, 1 or 2 of a pair of fill words packed end to end, LSB first,
     // or with position 3 the second beat of a lone last word
     static function logic [255:0] fill_beat(logic [383:0] first, logic [383:0] second, int position, logic [127:0] filler);
