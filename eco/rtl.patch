diff -ruN a/rtl/engine.f b/rtl/engine.f
--- a/rtl/engine.f
+++ b/rtl/engine.f
@@ -7,6 +7,7 @@
 rtl/mir_sequencer.sv
 rtl/mir_search.sv
 rtl/mir_result.sv
+rtl/mir_stream_port.sv
 rtl/mir_loader.sv
 rtl/mir_neighborhood.sv
 rtl/mir_readout.sv
diff -ruN a/rtl/mir_engine.sv b/rtl/mir_engine.sv
--- a/rtl/mir_engine.sv
+++ b/rtl/mir_engine.sv
@@ -108,6 +108,17 @@
   logic [95:0]  cfg_trial;
   logic [223:0] score;
 
+  // Stream port registers and loader
+  logic [63:0] sem_beat_data;
+  logic        sem_beat_valid;
+  logic [63:0] ref_beat_data;
+  logic        ref_beat_valid;
+  logic        loader_sem_ready;
+  logic        loader_ref_ready;
+  logic        loading;
+  logic [9:0]  tile_count;
+  logic [9:0]  window_count;
+
   // Loader and neighborhood memory ports
   logic        loader_tile_we;
   logic [8:0]  loader_tile_addr;
@@ -323,24 +334,62 @@
     .taken     (result_taken)
   );
 
+  // Stream port registers
+  // They run on the core clock, with their ready low outside the load phase.
+  // Behind the loader's clock gate they would arrive late at the fast corner
+  // and early at the slow one against the mean of the core clock, which left
+  // no hold window at the reference port.
+  mir_stream_port #(
+    .BEATS (10'd512)
+  ) u_sem_port (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .start       (load_start),
+    .loading     (loading),
+    .taken_count (tile_count),
+    .port_data   (sem_data),
+    .port_valid  (sem_valid),
+    .port_ready  (sem_ready),
+    .beat_data   (sem_beat_data),
+    .beat_valid  (sem_beat_valid)
+  );
+
+  mir_stream_port #(
+    .BEATS (10'd648)
+  ) u_ref_port (
+    .clk         (clk),
+    .rst_n       (core_rst_n),
+    .start       (load_start),
+    .loading     (loading),
+    .taken_count (window_count),
+    .port_data   (ref_data),
+    .port_valid  (ref_valid),
+    .port_ready  (ref_ready),
+    .beat_data   (ref_beat_data),
+    .beat_valid  (ref_beat_valid)
+  );
+
   // Loader
   mir_loader u_loader (
-    .clk        (load_clk),
-    .rst_n      (core_rst_n),
-    .start      (load_start),
-    .sem_data   (sem_data),
-    .sem_valid  (sem_valid),
-    .sem_ready  (sem_ready),
-    .ref_data   (ref_data),
-    .ref_valid  (ref_valid),
-    .ref_ready  (ref_ready),
-    .done       (load_done),
-    .tile_we    (loader_tile_we),
-    .tile_addr  (loader_tile_addr),
-    .tile_wdata (loader_tile_wdata),
-    .win_we     (loader_win_we),
-    .win_addr   (loader_win_addr),
-    .win_wdata  (loader_win_wdata)
+    .clk          (load_clk),
+    .rst_n        (core_rst_n),
+    .start        (load_start),
+    .sem_data     (sem_beat_data),
+    .sem_valid    (sem_beat_valid),
+    .sem_ready    (loader_sem_ready),
+    .ref_data     (ref_beat_data),
+    .ref_valid    (ref_beat_valid),
+    .ref_ready    (loader_ref_ready),
+    .done         (load_done),
+    .loading      (loading),
+    .tile_count   (tile_count),
+    .window_count (window_count),
+    .tile_we      (loader_tile_we),
+    .tile_addr    (loader_tile_addr),
+    .tile_wdata   (loader_tile_wdata),
+    .win_we       (loader_win_we),
+    .win_addr     (loader_win_addr),
+    .win_wdata    (loader_win_wdata)
   );
 
   // Memories
diff -ruN a/rtl/mir_loader.sv b/rtl/mir_loader.sv
--- a/rtl/mir_loader.sv
+++ b/rtl/mir_loader.sv
@@ -2,9 +2,11 @@
 //
 // A start opens the load phase, in which the SEM stream fills the tile memory
 // (512 beats) and the reference stream the three window memories (648 beats)
-// side by side. Each ready is a flop that stays high while its memory still
-// needs beats. An accepted beat is registered at the port and written in the
-// next cycle, and done pulses with the last write of the later stream.
+// side by side. Each stream reaches it through a port register
+// (mir_stream_port), and each ready here is a flop that stays high while its
+// memory still needs beats. A beat taken from the port register is registered
+// again and written in the next cycle, and done pulses with the last write of
+// the later stream.
 module mir_loader (
   input  logic        clk,
   input  logic        rst_n,
@@ -18,6 +20,9 @@
   output logic        ref_ready,
 
   output logic        done,
+  output logic        loading,
+  output logic [9:0]  tile_count,
+  output logic [9:0]  window_count,
 
   output logic        tile_we,
   output logic [8:0]  tile_addr,
@@ -141,6 +146,9 @@
   assign sem_ready = sem_ready_q;
   assign ref_ready = ref_ready_q;
   assign done = done_q;
+  assign loading = loading_q;
+  assign tile_count = tile_count_q;
+  assign window_count = window_count_q;
   assign tile_we = tile_we_q;
   assign tile_addr = tile_addr_q;
   assign tile_wdata = tile_wdata_q;
diff -ruN a/rtl/mir_result.sv b/rtl/mir_result.sv
--- a/rtl/mir_result.sv
+++ b/rtl/mir_result.sv
@@ -1,4 +1,8 @@
 // Result stream output register
+//
+// The word and its valid are flops at the port. The handshake is registered
+// too, so taken pulses in the cycle after the word moves and res_ready reaches
+// nothing but the valid flop and that register.
 module mir_result (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,6 +16,7 @@
 
   logic [63:0] data_q;
   logic        valid_q;
+  logic        taken_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -25,8 +30,16 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken_q <= 1'b0;
+    end else begin
+      taken_q <= valid_q & res_ready;
+    end
+  end
+
   assign res_data = data_q;
   assign res_valid = valid_q;
-  assign taken = valid_q & res_ready;
+  assign taken = taken_q;
 
 endmodule
diff -ruN a/rtl/mir_stream_port.sv b/rtl/mir_stream_port.sv
--- a/rtl/mir_stream_port.sv
+++ b/rtl/mir_stream_port.sv
@@ -0,0 +1,96 @@
+// Input stream port register
+//
+// A beat is registered at the port before the loader sees it, and the port's
+// ready is a flop of its own, so that no port signal reaches the loader's
+// counters or its wide write enables. The loader counts the beats that it has
+// taken, one cycle behind the port, so ready looks one beat ahead and falls
+// in the cycle after the port takes the last beat that its memory needs.
+module mir_stream_port #(
+  parameter logic [9:0] BEATS = 10'd512
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        start,
+  input  logic        loading,
+  input  logic [9:0]  taken_count,
+
+  input  logic [63:0] port_data,
+  input  logic        port_valid,
+  output logic        port_ready,
+
+  output logic [63:0] beat_data,
+  output logic        beat_valid
+);
+
+  logic        ready_q;
+  logic        valid_q;
+  logic [63:0] data_q;
+  logic        full_q;
+  logic        last_q;
+  logic        before_last_q;
+
+  logic [9:0]  accepted;
+  logic        accept;
+  logic        all_beats;
+  logic        last_beat;
+
+  // Beats taken at the port before this cycle: those the loader has counted
+  // and the one in the register. Its comparisons are registered, and the beat
+  // that has just arrived in the register advances them, so that ready's
+  // logic reads flops and the port's valid alone.
+  assign accepted = taken_count + 10'(valid_q);
+  assign accept = port_valid & ready_q;
+  assign all_beats = full_q | (last_q & valid_q);
+  assign last_beat = (last_q & ~valid_q) | (before_last_q & valid_q);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      full_q <= 1'b0;
+      last_q <= 1'b0;
+      before_last_q <= 1'b0;
+    end else if (start) begin
+      full_q <= 1'b0;
+      last_q <= 1'b0;
+      before_last_q <= 1'b0;
+    end else begin
+      full_q <= accepted == BEATS;
+      last_q <= accepted == BEATS - 10'd1;
+      before_last_q <= accepted == BEATS - 10'd2;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_q <= 1'b0;
+    end else if (start) begin
+      ready_q <= 1'b1;
+    end else begin
+      ready_q <= loading & ~all_beats & ~(last_beat & accept);
+    end
+  end
+
+  // Ready is low in the cycle of a start, so no beat is taken then.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid_q <= 1'b0;
+    end else begin
+      valid_q <= accept;
+    end
+  end
+
+  // Data register
+  // It loads in every cycle, so that the port reaches its flops through no
+  // gate. The loader reads it only with beat_valid.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      data_q <= '0;
+    end else begin
+      data_q <= port_data;
+    end
+  end
+
+  assign port_ready = ready_q;
+  assign beat_data = data_q;
+  assign beat_valid = valid_q;
+
+endmodule
