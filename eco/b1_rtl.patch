--- a/rtl/seg_ahb_slave.sv
+++ b/rtl/seg_ahb_slave.sv
@@ -25,6 +25,8 @@
   // sample domain held in reset
   logic smp_running;
   logic smp_held;
+  logic smp_held_q;
+  logic held;
 
   seg_reset_sync u_smp_reset_fab (
     .clk       (clk_fab),
@@ -34,6 +36,15 @@
 
   assign smp_held = !smp_running;
 
+  // smp_held asserts asynchronously, so the responses see its assertion only through smp_held_q,
+  // while its synchronous release passes at once. smp_held_q needs no reset because it follows
+  // smp_held at every edge, and ahb_hresetn holds the flops that read it until then.
+  always_ff @(posedge clk_fab) begin
+    smp_held_q <= smp_held;
+  end
+
+  assign held = smp_held & smp_held_q;
+
   // acknowledge from the sample domain
   logic ack_seen;
 
@@ -58,14 +69,16 @@
   assign accept = ahb_hsel & ahb_hready & (ahb_htrans == NONSEQ | ahb_htrans == SEQ);
 
   // after a fabric reset the request waits four edges, so that the sample domain sees req low
-  // and the acknowledge of an access it was still serving has gone
+  // and the acknowledge of an access it was still serving has gone. raise keeps the unregistered
+  // smp_held, which only req samples, because a req raised one edge after a short sample reset
+  // could reach a sample domain that has already left it.
   assign raise = settle[3] & !ack_seen & !smp_held;
 
-  // smp_held asserts asynchronously, so pending and req leave only from the first ERROR cycle,
-  // a flop state, and a late sample of the reset never turns into an OKAY
+  // pending and req leave only from the first ERROR cycle, a flop state, so the second ERROR
+  // cycle never depends on held
   assign error_first = ahb_hresp & !ahb_hreadyout;
-  assign respond_okay = pending & !error_first & req & ack_seen & !ack_error & !smp_held;
-  assign respond_error = pending & !error_first & (smp_held | (req & ack_seen & ack_error));
+  assign respond_okay = pending & !error_first & req & ack_seen & !ack_error & !held;
+  assign respond_error = pending & !error_first & (held | (req & ack_seen & ack_error));
 
   // data phase and handshake
   always_ff @(posedge clk_fab) begin
--- a/rtl/seg_channel.sv
+++ b/rtl/seg_channel.sv
@@ -53,10 +53,12 @@
   logic        ack_error;
   logic [31:0] ack_rdata;
 
+  // the slave follows the sample domain's own reset, not the port, so that transfers end with ERROR
+  // until that domain has left reset, also while clk_smp is stopped
   seg_ahb_slave u_ahb_slave (
     .clk_fab       (clk_fab),
     .ahb_hresetn   (ahb_hresetn),
-    .smp_rst_n     (smp_rst_n),
+    .smp_rst_n     (rst_n),
     .ahb_hsel      (ahb_hsel),
     .ahb_haddr     (ahb_haddr),
     .ahb_htrans    (ahb_htrans),
--- a/rtl/seg_regbank.sv
+++ b/rtl/seg_regbank.sv
@@ -42,7 +42,7 @@
 );
 
   localparam int PDJ_WORDS = 2**PDJ_HISTORY / 4;
-  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd1, 4'(PDJ_HISTORY)};
+  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd2, 4'(PDJ_HISTORY)};
   localparam logic [1:0] STOPPED = 2'd0;
 
   // register word index, address bits 6:2
