diff -ruN a/tb/mir_engine_tb.sv b/tb/mir_engine_tb.sv
--- a/tb/mir_engine_tb.sv
+++ b/tb/mir_engine_tb.sv
@@ -9,7 +9,7 @@
   localparam int BroadcastWords = 4096;
   localparam int ReadoutItems = 8448;
   localparam int IterationLimit = 4250;
-  localparam int IterationOverhead = 4140;
+  localparam int IterationOverhead = 4141;
   localparam int ClearCycles = 520;
 
   // Register map
