--- a/tb/seg_channel_reset_x_tb.sv
+++ b/tb/seg_channel_reset_x_tb.sv
@@ -109,7 +109,7 @@
     repeat (SAMPLE_CYCLES) @(negedge clk_smp);
 
     // every register at its reset value
-    read_register(16'h0000, 32'h5345_4722);
+    read_register(16'h0000, 32'h5345_4732);
     for (logic [15:0] address = 16'h0004; address <= 16'h0028; address += 16'd4)
       read_register(address, 32'd0);
     for (logic [15:0] address = 16'h0040; address < 16'h0064; address += 16'd4)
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
@@ -194,7 +194,7 @@
       "sample_reset": begin fab_phase = 0.15; watchdog_ns = 100000.0; end
       "fabric_reset": begin fab_phase = 0.40; watchdog_ns = 50000.0; end
       "smp_clock_stopped": begin fab_phase = 0.20; watchdog_ns = 10000.0; end
-      "abandoned_access": begin fab_phase = 0.20; watchdog_ns = 20000.0; end
+      "abandoned_access": begin fab_phase = 0.20; watchdog_ns = 40000.0; end
       default:        watchdog_ns = 1000.0;
     endcase
   endtask
@@ -1849,13 +1849,80 @@
     edges_after_cut = after_cut;
   endtask
 
+  // a write to JITTER dropped by a fabric reset after clk_smp has run the given edges with req high
+  // and stopped, then an arm in RUNNING accepted the given clk_fab edges after the release, with
+  // the first clk_smp edge the given time after the edge that accepts it
+  task automatic arm_after_dropped_write(int smp_edges, int accept_edges, real restart_ns);
+    localparam logic [31:0] DROPPED_DATA = 32'h0000_089A;
+    realtime accept_time;
+    realtime restart_time;
+    real edge_time;
+    logic [31:0] value;
+
+    wait_fab(4);
+    fork
+      begin
+        host_transfer(WRITE, JITTER, DROPPED_DATA, OUTCOME_DROPPED);
+        wait_fab(accept_edges);
+        bus_at_this_edge();
+        host_write(CTRL, 32'h1);
+      end
+      begin
+        @(bus_data_phase);
+        @(posedge clk_fab);
+        repeat (smp_edges) @(posedge clk_smp);
+        smp_clock_on = 1'b0;
+        @(negedge clk_fab);
+        ahb_hresetn = 1'b0;
+
+        // the next rising edge samples the reset and the one after it the release
+        accept_time = $realtime + FAB_PERIOD * (real'(accept_edges) + 1.5);
+        restart_time = accept_time + restart_ns;
+        fork
+          begin
+            @(negedge clk_fab);
+            ahb_hresetn = 1'b1;
+          end
+          begin
+            // clk_smp rises at the first half-period step after smp_clock_on
+            #(restart_time - smp_period / 4.0 - $realtime);
+            smp_clock_on = 1'b1;
+            @(posedge clk_smp);
+            edge_time = $realtime;
+            if (longint'(edge_time * 1000.0) != longint'(restart_time * 1000.0))
+              fail($sformatf("clk_smp runs again at %0.3f ns, not at %0.3f ns", edge_time, restart_time));
+          end
+        join
+      end
+    join
+
+    // only the dropped write may have taken effect
+    host_read_value(STATUS, value);
+    if (value != RUNNING)
+      fail($sformatf("STATUS reads %h after an arm in RUNNING (write dropped after %0d clk_smp edges, arm %0d clk_fab edges after the release, clk_smp again %0.1f ns after the arm)",
+                     value, smp_edges, accept_edges, restart_ns));
+    host_read(CTRL);
+    host_read_value(JITTER, value);
+    if (value != 32'h0 && value != DROPPED_DATA)
+      fail($sformatf("JITTER reads %h after its write of %h was dropped", value, DROPPED_DATA));
+    if (value != 32'h0)
+      host_write(JITTER, 32'h0);
+  endtask
+
   task automatic run_abandoned_access();
     // ack rises at the fifth clk_smp edge after req for a register access, and by the 16th for an arm
     localparam int REGISTER_EDGES = 8;
     localparam int ARM_EDGES = 18;
     // a sweep of cut reads ends once clk_smp runs this many edges after the ERROR before it stops
     localparam int CUT_EDGES = 4;
+    // First clk_smp edge after the restart, counted from the edge that accepts the arm. On B1's RTL
+    // the request held in the synchronizer reaches start before that edge, before the next one, or
+    // later. Steps of half a clk_smp period keep the restart on the clock's grid.
+    localparam real FIRST_RESTART_NS = -2.2;
+    localparam real RESTART_STEP_NS = 0.5;
+    localparam int RESTART_STEPS = 17;
     real widths [2] = '{9.0, 0.4};
+    int accept_edges [2] = '{0, 8};
     result_t abandoned;
     logic [31:0] data;
     logic [31:0] value;
@@ -1910,6 +1977,24 @@
         host_read(JITTER);
       end
     end
+
+    // An arm in RUNNING after a write dropped with its request in one or both synchronizer flops.
+    // The outputs are not checked, because the dropped write may reach them.
+    host_write(JITTER, 32'h0);
+    ignore_outputs = 1'b1;
+    arm();
+    ignored_frame_sync();
+    channel_state = RUNNING;
+    host_read(STATUS);
+    for (int smp_edges = 1; smp_edges <= 2; smp_edges++)
+      foreach (accept_edges[index]) begin
+        for (int step = 0; step < RESTART_STEPS; step++)
+          arm_after_dropped_write(smp_edges, accept_edges[index], FIRST_RESTART_NS + RESTART_STEP_NS * real'(step));
+        read_registers();
+      end
+    stop_channel();
+    ignore_outputs = 1'b0;
+    read_registers();
   endtask
 
 endmodule
