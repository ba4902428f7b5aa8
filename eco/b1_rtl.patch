--- a/rtl/seg_ahb_slave.sv
+++ b/rtl/seg_ahb_slave.sv
@@ -19,12 +19,15 @@
   output logic        req_size_ok,
   input  logic        ack,
   input  logic        ack_error,
-  input  logic [31:0] ack_rdata
+  input  logic [31:0] ack_rdata,
+  input  logic        idle
 );
 
   // sample domain held in reset
   logic smp_running;
   logic smp_held;
+  logic smp_held_q;
+  logic held;
 
   seg_reset_sync u_smp_reset_fab (
     .clk       (clk_fab),
@@ -34,6 +37,15 @@
 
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
 
@@ -43,6 +55,20 @@
     .q   (ack_seen)
   );
 
+  // idle: the sample domain has seen req low since its last access or reset. Its first stage takes
+  // the falling edge, so that idle, which sets one clk_smp edge after that domain leaves reset,
+  // reaches raise no later than the release of smp_held.
+  logic idle_meta;
+  logic idle_seen;
+
+  always_ff @(negedge clk_fab) begin
+    idle_meta <= idle;
+  end
+
+  always_ff @(posedge clk_fab) begin
+    idle_seen <= idle_meta;
+  end
+
   // transfer decisions
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ = 2'b11;
@@ -57,15 +83,17 @@
 
   assign accept = ahb_hsel & ahb_hready & (ahb_htrans == NONSEQ | ahb_htrans == SEQ);
 
-  // after a fabric reset the request waits four edges, so that the sample domain sees req low
-  // and the acknowledge of an access it was still serving has gone
-  assign raise = settle[3] & !ack_seen & !smp_held;
+  // req rises only once the sample domain has seen it low, so that an access abandoned by either
+  // reset, or still held while clk_smp is stopped, can never answer it. raise keeps the
+  // unregistered smp_held, which only req samples, because a req raised one edge after a short
+  // sample reset could reach a sample domain that has already left it.
+  assign raise = settle[3] & !ack_seen & !smp_held & idle_seen;
 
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
@@ -52,11 +52,14 @@
   logic        ack;
   logic        ack_error;
   logic [31:0] ack_rdata;
+  logic        idle;
 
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
@@ -74,7 +77,8 @@
     .req_size_ok   (req_size_ok),
     .ack           (ack),
     .ack_error     (ack_error),
-    .ack_rdata     (ack_rdata)
+    .ack_rdata     (ack_rdata),
+    .idle          (idle)
   );
 
   // registers
@@ -120,6 +124,7 @@
     .ack                (ack),
     .ack_error          (ack_error),
     .ack_rdata          (ack_rdata),
+    .idle               (idle),
     .state              (state),
     .arm_request        (arm_request),
     .stop_request       (stop_request),
--- a/rtl/seg_regbank.sv
+++ b/rtl/seg_regbank.sv
@@ -12,6 +12,7 @@
   output logic                          ack,
   output logic                          ack_error,
   output logic [31:0]                   ack_rdata,
+  output logic                          idle,
   input  logic [1:0]                    state,
   output logic                          arm_request,
   output logic                          stop_request,
@@ -42,7 +43,7 @@
 );
 
   localparam int PDJ_WORDS = 2**PDJ_HISTORY / 4;
-  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd1, 4'(PDJ_HISTORY)};
+  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd2, 4'(PDJ_HISTORY)};
   localparam logic [1:0] STOPPED = 2'd0;
 
   // register word index, address bits 6:2
@@ -105,6 +106,8 @@
     end
   end
 
+  assign idle = req_seen_low;
+
   // held buses copied at the edge that first sees req
   logic        cmd_write;
   logic [15:0] cmd_addr;
