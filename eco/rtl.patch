diff -ru a/rtl/dwh_ahb_regs.sv b/rtl/dwh_ahb_regs.sv
--- a/rtl/dwh_ahb_regs.sv
+++ b/rtl/dwh_ahb_regs.sv
@@ -37,7 +37,8 @@
   input  logic [3:0]   status_phase,
   input  logic         status_snap_pending,
   input  logic [31:0]  cycles,
-  input  logic [31:0]  contrib
+  input  logic [31:0]  contrib,
+  input  logic [16:0]  saturated
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4457_4801;
@@ -55,8 +56,9 @@
   localparam int REG_SNAP        = 11;
   localparam int REG_CYCLES      = 12;
   localparam int REG_CONTRIB     = 13;
+  localparam int REG_SATURATED   = 14;
 
-  localparam logic [15:0] MAPPED   = 16'b0011_1111_1111_0111;
+  localparam logic [15:0] MAPPED   = 16'b0111_1111_1111_0111;
   localparam logic [15:0] WRITABLE = 16'b0000_1111_1111_0010;
 
   logic         access;
@@ -94,6 +96,7 @@
   logic [31:0]  status_word;
   logic [31:0]  read_word;
   logic         unused_bits;
+  logic [15:0]  saturated_sum;
 
   // Address phase decode
   assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
@@ -209,6 +212,9 @@
                         status_core_reset,
                         status_pending | cmd_commit};
 
+  // The core's saturation count arrives as {upper, carry, lower}.
+  assign saturated_sum = {saturated[16:5] + {11'd0, saturated[4]}, saturated[3:0]};
+
   always_comb begin
     read_word = '0;
     if (select[REG_ID]) read_word = BLOCK_ID;
@@ -222,6 +228,7 @@
     if (select[REG_DRAIN_COUNT]) read_word[10:0] = drain_count_next;
     if (select[REG_CYCLES]) read_word = cycles;
     if (select[REG_CONTRIB]) read_word = contrib;
+    if (select[REG_SATURATED]) read_word[15:0] = saturated_sum;
   end
 
   assign read_enable = read_access | ~hresetn;
diff -ru a/rtl/dwh_cdc.sv b/rtl/dwh_cdc.sv
--- a/rtl/dwh_cdc.sv
+++ b/rtl/dwh_cdc.sv
@@ -28,6 +28,7 @@
   output logic         status_snap_pending,
   output logic [31:0]  fabric_cycles,
   output logic [31:0]  fabric_contrib,
+  output logic [16:0]  fabric_saturated,
 
   input  logic         clk,
   input  logic         rst_n,
@@ -47,7 +48,8 @@
   input  logic         core_startup,
   input  logic [3:0]   core_phase,
   input  logic [31:0]  core_cycles,
-  input  logic [31:0]  core_contrib
+  input  logic [31:0]  core_contrib,
+  input  logic [16:0]  core_saturated
 );
 
   // Fabric side
@@ -83,6 +85,7 @@
   logic [3:0]   phase_level;
   logic [31:0]  snap_cycles;
   logic [31:0]  snap_contrib;
+  logic [16:0]  snap_saturated;
 
   // Transfer registers
   // Not reset: a fabric reset must not change what the core may be sampling.
@@ -209,9 +212,11 @@
     if (!hresetn) begin
       fabric_cycles <= '0;
       fabric_contrib <= '0;
+      fabric_saturated <= '0;
     end else begin
       fabric_cycles <= snap_cycles;
       fabric_contrib <= snap_contrib;
+      fabric_saturated <= snap_saturated;
     end
   end
 
@@ -293,4 +298,11 @@
     end
   end
 
+  // The saturation count reads 0 while the drain's copy of the same core
+  // reset is low, so this copy clears with the others through its open gate
+  // and needs no reset gate of its own on the late reset branch here.
+  always_ff @(posedge snap_clk) begin
+    snap_saturated <= core_saturated;
+  end
+
 endmodule
diff -ru a/rtl/dwh_drain.sv b/rtl/dwh_drain.sv
--- a/rtl/dwh_drain.sv
+++ b/rtl/dwh_drain.sv
@@ -5,6 +5,8 @@
 // in the same bank, has been turned into beats. Beats leave through a skid
 // register, so the beat sequencing never sees drain_ready. Only the output
 // stage (drain_valid, skid_valid and the output clock gate) depends on it.
+// Release 1.1: the reals clipped in each beat are counted as the beat is
+// produced, since the start of the phase, for the SATURATED register.
 module dwh_drain (
   input  logic              clk,
   input  logic              rst_n,
@@ -19,7 +21,8 @@
   input  logic [3:0][479:0] read_data,
   output logic              drain_valid,
   input  logic              drain_ready,
-  output logic [127:0]      drain_data
+  output logic [127:0]      drain_data,
+  output logic [16:0]       saturated
 );
 
   logic         control_clk;
@@ -51,6 +54,15 @@
   logic         take;
   logic         offer;
 
+  logic [7:0]   next_clipped;
+  logic [7:0]   made_clipped;
+  logic [3:0]   made_count;
+  logic [3:0]   clipped_count;
+  logic [4:0]   low_next;
+  logic [3:0]   saturated_low;
+  logic [11:0]  saturated_high;
+  logic         saturated_carry;
+
   // Control clock, on from the start pulse until the last beat has left
   assign control_enable = busy | start | ~rst_n;
 
@@ -137,11 +149,13 @@
     logic [19:0] value;
 
     assign value = head_beat[20*m +: 20];
+    assign next_clipped[m] = ~(value[19:15] == 5'b00000 || value[19:15] == 5'b11111);
     assign next_beat[16*m +: 16] = (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
                                  ? value[15:0]
                                  : {value[19], {15{~value[19]}}};
   end
 
+
   always_ff @(posedge control_clk) begin
     if (!rst_n) begin
       head_bank <= 4'b0001;
@@ -200,6 +214,50 @@
     end
   end
 
+  // Saturation count
+  // A beat's clipped flags are taken as it is produced, so the count leads
+  // the port by the beats in the skid and output registers, at most two, and
+  // drain_ready reaches none of it. The flags are counted in the next cycle
+  // and added in the one after, the upper twelve bits through a registered
+  // carry. The count leaves as {upper, carry, lower} and is summed on the
+  // fabric side, where a read has a whole hclk cycle. It reads 0 while the
+  // core reset is low, which clears the crossing's copy. The last beat is
+  // produced at least two cycles before busy falls, so its count lands while
+  // the control clock still runs.
+  always_comb begin
+    clipped_count = '0;
+    for (int m = 0; m < 8; m++) begin
+      clipped_count = clipped_count + 4'(made_clipped[m]);
+    end
+  end
+
+  assign low_next = {1'b0, saturated_low} + {1'b0, made_count};
+  assign saturated = rst_n ? {saturated_high, saturated_carry, saturated_low} : 17'd0;
+
+  always_ff @(posedge control_clk) begin
+    if (!rst_n) begin
+      made_clipped <= '0;
+      made_count <= '0;
+      saturated_low <= '0;
+      saturated_high <= '0;
+      saturated_carry <= 1'b0;
+    end else if (start) begin
+      made_clipped <= '0;
+      made_count <= '0;
+      saturated_low <= '0;
+      saturated_high <= '0;
+      saturated_carry <= 1'b0;
+    end else begin
+      made_clipped <= produce ? next_clipped : 8'd0;
+      made_count <= clipped_count;
+      saturated_low <= low_next[3:0];
+      saturated_carry <= low_next[4];
+      if (saturated_carry) begin
+        saturated_high <= saturated_high + 12'd1;
+      end
+    end
+  end
+
   always_ff @(posedge control_clk) begin
     if (!rst_n) begin
       drain_valid <= 1'b0;
diff -ru a/rtl/dwh_top.sv b/rtl/dwh_top.sv
--- a/rtl/dwh_top.sv
+++ b/rtl/dwh_top.sv
@@ -72,6 +72,8 @@
   logic [3:0]         status_phase;
   logic               status_snap_pending;
   logic [31:0]        fabric_cycles;
+  logic [16:0]        fabric_saturated;
+  logic [16:0]        drain_saturated;
   logic [31:0]        fabric_contrib;
 
   logic               core_cmd_valid;
@@ -225,7 +227,8 @@
     .status_phase        (status_phase),
     .status_snap_pending (status_snap_pending),
     .cycles              (fabric_cycles),
-    .contrib             (fabric_contrib)
+    .contrib             (fabric_contrib),
+    .saturated           (fabric_saturated)
   );
 
   // Crossings
@@ -251,6 +254,7 @@
     .status_snap_pending (status_snap_pending),
     .fabric_cycles       (fabric_cycles),
     .fabric_contrib      (fabric_contrib),
+    .fabric_saturated    (fabric_saturated),
     .clk                 (clk),
     .rst_n               (ctl_rst_n),
     .core_reset_early_n  (core_rst_n),
@@ -267,7 +271,8 @@
     .core_startup        (core_startup),
     .core_phase          (core_phase),
     .core_cycles         (core_cycles),
-    .core_contrib        (core_contrib)
+    .core_contrib        (core_contrib),
+    .core_saturated      (drain_saturated)
   );
 
   // Sequencer
@@ -371,7 +376,8 @@
     .read_data       (drain_read_data),
     .drain_valid     (drain_valid),
     .drain_ready     (drain_ready),
-    .drain_data      (drain_data)
+    .drain_data      (drain_data),
+    .saturated       (drain_saturated)
   );
 
   // Bank slot clocks
Only in b: rtl.patch
