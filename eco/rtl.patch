--- a/rtl/mir_axi_regs.sv
+++ b/rtl/mir_axi_regs.sv
@@ -1,10 +1,12 @@
-// AXI4-Lite register file and the aclk end of the start and status transfers
+// AXI4-Lite register file and the aclk end of the start, abort and status
+// transfers
 //
 // Writes and reads are taken one at a time, with ready raised for one cycle
 // after the request is seen, and answered in the following cycle. An accepted
 // start copies the configuration into a snapshot and flips start_toggle. The
 // start stays pending until the core's acknowledge toggle, synchronized here,
-// matches it again.
+// matches it again. An abort write flips abort_toggle, which only the core
+// reset clears.
 module mir_axi_regs #(
   parameter int TERMS = 4
 ) (
@@ -31,6 +33,7 @@
   input  logic        s_axi_rready,
 
   output logic        start_toggle,
+  output logic        abort_toggle,
   output logic [7:0]  snap_shift_x,
   output logic [7:0]  snap_shift_y,
   output logic [4:0]  snap_step,
@@ -53,7 +56,7 @@
   localparam logic [5:0] INDEX_STEP = 6'd4;
   localparam logic [5:0] INDEX_ITER = 6'd5;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h01, 8'(TERMS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h02, 8'(TERMS)};
 
   logic        transfer_rst_n;
 
@@ -72,6 +75,7 @@
   logic [7:0]  iter_limit_q;
 
   logic        start_toggle_q;
+  logic        abort_toggle_q;
   logic [7:0]  snap_shift_x_q;
   logic [7:0]  snap_shift_y_q;
   logic [4:0]  snap_step_q;
@@ -93,6 +97,8 @@
   logic [5:0]  read_index;
   logic        start_request;
   logic        start_accept;
+  logic        abort_request;
+  logic        abort_accept;
   logic [31:0] read_value;
   logic        read_error;
 
@@ -146,6 +152,8 @@
   // Write decode
   assign start_request = (write_index == INDEX_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];
   assign start_accept = write_fire & start_request & ready;
+  assign abort_request = (write_index == INDEX_CTRL) & s_axi_wstrb[0] & s_axi_wdata[1] & ~s_axi_wdata[0];
+  assign abort_accept = write_fire & abort_request;
 
   always_ff @(posedge aclk or negedge axi_rst_n) begin
     if (!axi_rst_n) begin
@@ -216,6 +224,19 @@
   end
 
   assign start_toggle = start_toggle_q;
+
+  // Abort toggle
+  // The AXI reset leaves it alone: clearing a toggle that stands at 1 would
+  // send a false abort into a running registration.
+  always_ff @(posedge aclk or negedge core_rst_n_aclk) begin
+    if (!core_rst_n_aclk) begin
+      abort_toggle_q <= 1'b0;
+    end else if (abort_accept) begin
+      abort_toggle_q <= ~abort_toggle_q;
+    end
+  end
+
+  assign abort_toggle = abort_toggle_q;
   assign snap_shift_x = snap_shift_x_q;
   assign snap_shift_y = snap_shift_y_q;
   assign snap_step = snap_step_q;
--- a/rtl/mir_engine.sv
+++ b/rtl/mir_engine.sv
@@ -59,6 +59,7 @@
 
   // Start and status between the clocks
   logic       start_toggle;
+  logic       abort_toggle;
   logic [7:0] snap_shift_x;
   logic [7:0] snap_shift_y;
   logic [4:0] snap_step;
@@ -80,6 +81,7 @@
   logic       search_decide;
   logic       search_done;
   logic       search_final;
+  logic       search_abort;
   logic       load_start;
   logic       load_done;
   logic       accum_start;
@@ -210,6 +212,7 @@
     .s_axi_rvalid    (s_axi_rvalid),
     .s_axi_rready    (s_axi_rready),
     .start_toggle    (start_toggle),
+    .abort_toggle    (abort_toggle),
     .snap_shift_x    (snap_shift_x),
     .snap_shift_y    (snap_shift_y),
     .snap_step       (snap_step),
@@ -227,6 +230,7 @@
     .rst_n           (core_rst_n),
     .axi_rst_n_clk   (axi_rst_n_clk),
     .start_toggle    (start_toggle),
+    .abort_toggle    (abort_toggle),
     .snap_shift_x    (snap_shift_x),
     .snap_shift_y    (snap_shift_y),
     .snap_step       (snap_step),
@@ -246,6 +250,7 @@
     .search_decide   (search_decide),
     .search_done     (search_done),
     .search_final    (search_final),
+    .search_abort    (search_abort),
     .load_start      (load_start),
     .load_done       (load_done),
     .accum_start     (accum_start),
@@ -313,6 +318,7 @@
     .cfg_min_step   (cfg_min_step),
     .cfg_iter_limit (cfg_iter_limit),
     .decide         (search_decide),
+    .abort          (search_abort),
     .scores         (score),
     .done           (search_done),
     .adjusted       (search_adjusted),
--- a/rtl/mir_search.sv
+++ b/rtl/mir_search.sv
@@ -5,7 +5,8 @@
 // tournament finds the best trial (lowest index on a tie), the search rules
 // move the shift or halve the step, and the result word is registered. Every
 // pass then recomputes the neighborhood center and the trial offsets and ends
-// with a done pulse, six cycles after decide and four after init.
+// with a done pulse, six cycles after decide and four after init. A decision
+// taken while abort is high is the last, with reason bit 6 set.
 module mir_search (
   input  logic         clk,
   input  logic         rst_n,
@@ -16,6 +17,7 @@
   input  logic [4:0]   cfg_min_step,
   input  logic [7:0]   cfg_iter_limit,
   input  logic         decide,
+  input  logic         abort,
   input  logic [223:0] scores,
   output logic         done,
   output logic         adjusted,
@@ -202,6 +204,7 @@
   logic              halved;
   logic              ended_limit;
   logic              ended;
+  logic              last;
   logic [4:0]        half_step;
   logic [4:0]        next_step;
   logic signed [6:0] best_x;
@@ -230,10 +233,11 @@
   assign halved = ~moved & ~ended_min;
   assign ended_limit = ~ended_min & (iteration_q == limit_q);
   assign ended = ended_min | ended_limit;
+  assign last = ended | abort;
   assign next_step = halved ? half_step : step_q;
   assign next_shift_x = moved ? best_x : shift_x_q;
   assign next_shift_y = moved ? best_y : shift_y_q;
-  assign reason = {2'b00, clamped_q, adjusted_q, ended_limit, ended_min, halved, moved};
+  assign reason = {1'b0, abort, clamped_q, adjusted_q, ended_limit, ended_min, halved, moved};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -336,9 +340,9 @@
           if (moved) begin
             score_q <= best_score_q;
           end
-          final_q <= ended;
+          final_q <= last;
           iteration_q <= iteration_q + 8'd1;
-          result_q <= {reason, ended, iteration_q, next_step, next_shift_y, next_shift_x, best_score_q};
+          result_q <= {reason, last, iteration_q, next_step, next_shift_y, next_shift_x, best_score_q};
           state_q <= POSITIONS;
         end
 
--- a/rtl/mir_sequencer.sv
+++ b/rtl/mir_sequencer.sv
@@ -5,13 +5,16 @@
 // registers, and the start is committed three cycles later unless the AXI
 // reset was seen in that window. A committed start loads the tile and window
 // and then runs accumulate, readout, decide and result once per iteration
-// until the search flags the final word.
+// until the search flags the final word. An abort toggle seen while busy
+// raises search_abort until the next commit, and the search makes its next
+// decision the last.
 module mir_sequencer (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       axi_rst_n_clk,
 
   input  logic       start_toggle,
+  input  logic       abort_toggle,
   input  logic [7:0] snap_shift_x,
   input  logic [7:0] snap_shift_y,
   input  logic [4:0] snap_step,
@@ -22,6 +25,7 @@
   output logic       core_busy,
   output logic       core_adjusted,
 
+  output logic       search_abort,
   output logic       search_init,
   output logic [7:0] cfg_shift_x,
   output logic [7:0] cfg_shift_y,
@@ -85,6 +89,9 @@
   logic       seen_q;
   logic       armed_q;
   logic       ack_q;
+  logic       abort_sync;
+  logic       abort_seen_q;
+  logic       abort_q;
 
   state_t     state_q;
   logic [9:0] timer_q;
@@ -161,6 +168,28 @@
     end
   end
 
+  // Abort transfer end, cleared by the core reset only
+  mir_sync2 u_abort_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (abort_toggle),
+    .q    (abort_sync)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_seen_q <= 1'b0;
+      abort_q <= 1'b0;
+    end else begin
+      abort_seen_q <= abort_sync;
+      if (commit_now) begin
+        abort_q <= 1'b0;
+      end else if ((abort_sync ^ abort_seen_q) & busy_q) begin
+        abort_q <= 1'b1;
+      end
+    end
+  end
+
   // Pending and live configuration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -397,6 +426,7 @@
   assign core_busy = busy_q;
   assign core_adjusted = adjusted_q;
 
+  assign search_abort = abort_q;
   assign search_init = search_init_q;
   assign cfg_shift_x = live_shift_x_q;
   assign cfg_shift_y = live_shift_y_q;
