--- a/rtl/seg_ahb_slave.sv
+++ b/rtl/seg_ahb_slave.sv
@@ -20,7 +20,8 @@
   input  logic        ack,
   input  logic        ack_error,
   input  logic [31:0] ack_rdata,
-  input  logic        idle
+  input  logic        idle,
+  output logic        req_clear_n
 );
 
   // sample domain held in reset
@@ -58,16 +59,13 @@
   // idle: the sample domain has seen req low since its last access or reset. Its first stage takes
   // the falling edge, so that idle, which sets one clk_smp edge after that domain leaves reset,
   // reaches raise no later than the release of smp_held.
-  logic idle_meta;
   logic idle_seen;
 
-  always_ff @(negedge clk_fab) begin
-    idle_meta <= idle;
-  end
-
-  always_ff @(posedge clk_fab) begin
-    idle_seen <= idle_meta;
-  end
+  seg_sync_fall u_idle_sync (
+    .clk (clk_fab),
+    .d   (idle),
+    .q   (idle_seen)
+  );
 
   // transfer decisions
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -95,6 +93,11 @@
   assign respond_okay = pending & !error_first & req & ack_seen & !ack_error & !held;
   assign respond_error = pending & !error_first & (held | (req & ack_seen & ack_error));
 
+  // settle[0] is low from the first edge of a fabric reset to its release. It clears the sample
+  // domain's request synchronizer, so that a request dropped by the reset cannot stay there while
+  // clk_smp is stopped. req is low then and for four edges more, so the release meets a low input.
+  assign req_clear_n = settle[0];
+
   // data phase and handshake
   always_ff @(posedge clk_fab) begin
     if (!ahb_hresetn) begin
--- a/rtl/seg_channel.sv
+++ b/rtl/seg_channel.sv
@@ -53,6 +53,7 @@
   logic        ack_error;
   logic [31:0] ack_rdata;
   logic        idle;
+  logic        req_clear_n;
 
   // the slave follows the sample domain's own reset, not the port, so that transfers end with ERROR
   // until that domain has left reset, also while clk_smp is stopped
@@ -78,7 +79,8 @@
     .ack           (ack),
     .ack_error     (ack_error),
     .ack_rdata     (ack_rdata),
-    .idle          (idle)
+    .idle          (idle),
+    .req_clear_n   (req_clear_n)
   );
 
   // registers
@@ -117,6 +119,7 @@
     .rst                (rst),
     .scan_en            (scan_en),
     .req                (req),
+    .req_clear_n        (req_clear_n),
     .req_write          (req_write),
     .req_addr           (req_addr),
     .req_wdata          (req_wdata),
--- a/rtl/seg_regbank.sv
+++ b/rtl/seg_regbank.sv
@@ -5,6 +5,7 @@
   input  logic                          rst,
   input  logic                          scan_en,
   input  logic                          req,
+  input  logic                          req_clear_n,
   input  logic                          req_write,
   input  logic [15:0]                   req_addr,
   input  logic [31:0]                   req_wdata,
@@ -43,7 +44,7 @@
 );
 
   localparam int PDJ_WORDS = 2**PDJ_HISTORY / 4;
-  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd2, 4'(PDJ_HISTORY)};
+  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd3, 4'(PDJ_HISTORY)};
   localparam logic [1:0] STOPPED = 2'd0;
 
   // register word index, address bits 6:2
@@ -64,10 +65,12 @@
   // request synchronizer
   logic req_sync;
 
-  seg_sync u_req_sync (
-    .clk (clk),
-    .d   (req),
-    .q   (req_sync)
+  // emptied while the fabric reset is asserted, and never while the chains shift
+  seg_sync_clear u_req_sync (
+    .clk     (clk),
+    .clear_n (req_clear_n | scan_en),
+    .d       (req),
+    .q       (req_sync)
   );
 
   // access sequence
@@ -108,14 +111,16 @@
 
   assign idle = req_seen_low;
 
-  // held buses copied at the edge that first sees req
+  // held buses, loaded at every edge between accesses and kept from the edge that starts one.
+  // start does not load them, so an access that the fabric reset's clear meets at its first edge
+  // still takes one whole command.
   logic        cmd_write;
   logic [15:0] cmd_addr;
   logic [31:0] cmd_wdata;
   logic        cmd_size_ok;
 
   always_ff @(posedge clk) begin
-    if (start) begin
+    if (!decode & !execute & !waiting & !ack) begin
       cmd_write <= req_write;
       cmd_addr <= req_addr;
       cmd_wdata <= req_wdata;
--- a/rtl/seg_sync_clear.sv
+++ b/rtl/seg_sync_clear.sv
@@ -0,0 +1,23 @@
+module seg_sync_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             clear_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] meta;
+
+  // clear_n must come from a flop or a static input, since a glitch on it empties the chain
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      meta <= '0;
+      q <= '0;
+    end else begin
+      meta <= d;
+      q <= meta;
+    end
+  end
+
+endmodule
--- a/rtl/seg_sync_fall.sv
+++ b/rtl/seg_sync_fall.sv
@@ -0,0 +1,20 @@
+module seg_sync_fall #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] meta;
+
+  // first stage on the falling edge, so the chain takes one and a half periods
+  always_ff @(negedge clk) begin
+    meta <= d;
+  end
+
+  always_ff @(posedge clk) begin
+    q <= meta;
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -2,6 +2,8 @@
   "top": "seg_channel",
   "files": [
     "rtl/seg_sync.sv",
+    "rtl/seg_sync_clear.sv",
+    "rtl/seg_sync_fall.sv",
     "rtl/seg_reset_sync.sv",
     "rtl/seg_clock_gate.sv",
     "rtl/seg_sram_table.sv",
