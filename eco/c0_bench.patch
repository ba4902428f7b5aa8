--- a/tb/seg_channel_tb.sv
+++ b/tb/seg_channel_tb.sv
@@ -5,7 +5,7 @@
   localparam int LATENCY = 10;
   localparam int PDJ_HISTORY = 2;
   localparam int PDJ_WORDS = (1 << PDJ_HISTORY) / 4;
-  localparam logic [31:0] ID_VALUE = 32'h5345_4722;
+  localparam logic [31:0] ID_VALUE = 32'h5345_4732;
   localparam real FAB_PERIOD = 4.0;
   localparam int STOP_MARGIN = 96;
   localparam int WORKLOAD_CYCLES = 4096;
