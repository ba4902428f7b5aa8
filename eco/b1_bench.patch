--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=sram",
       "+test=scan",
       "+test=sample_reset",
-      "+test=fabric_reset"
+      "+test=fabric_reset",
+      "+test=smp_clock_stopped"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/seg_channel_reset_x_tb.sv
+++ b/tb/seg_channel_reset_x_tb.sv
@@ -109,7 +109,7 @@
     repeat (SAMPLE_CYCLES) @(negedge clk_smp);
 
     // every register at its reset value
-    read_register(16'h0000, 32'h5345_4712);
+    read_register(16'h0000, 32'h5345_4722);
     for (logic [15:0] address = 16'h0004; address <= 16'h0028; address += 16'd4)
       read_register(address, 32'd0);
     for (logic [15:0] address = 16'h0040; address < 16'h0064; address += 16'd4)
--- a/tb/seg_channel_tb.sv
+++ b/tb/seg_channel_tb.sv
@@ -5,11 +5,16 @@
   localparam int LATENCY = 10;
   localparam int PDJ_HISTORY = 2;
   localparam int PDJ_WORDS = (1 << PDJ_HISTORY) / 4;
-  localparam logic [31:0] ID_VALUE = 32'h5345_4712;
+  localparam logic [31:0] ID_VALUE = 32'h5345_4722;
   localparam real FAB_PERIOD = 4.0;
   localparam int STOP_MARGIN = 96;
   localparam int WORKLOAD_CYCLES = 4096;
   localparam int TRANSFER_TIMEOUT = 200;
+  localparam real RESET_PULSE_NS = 0.35;
+  // A transfer to a sample domain held in reset ends by this clk_fab edge after it is accepted, or
+  // after smp_rst_n falls if that is later. The slave's reset synchronizer takes up to two edges
+  // and the ERROR response two cycles.
+  localparam int HELD_ERROR_EDGES = 4;
 
   // register map
   localparam logic [15:0] ID = 16'h0000;
@@ -83,6 +88,7 @@
 
   // clocks and run selection
   real smp_period = 1.0;
+  bit smp_clock_on = 1'b1;
   real fab_phase = 0.3;
   real fab_hold_back = 0.0;
   real watchdog_ns = 200000.0;
@@ -146,7 +152,8 @@
     void'($value$plusargs("period_ns=%f", smp_period));
     select_run_settings();
     fork
-      forever #(smp_period / 2.0) clk_smp = ~clk_smp;
+      // a stopped clk_smp stays low and restarts on the same grid
+      forever #(smp_period / 2.0) clk_smp = !clk_smp && smp_clock_on;
       begin
         #(fab_phase);
         forever begin
@@ -182,6 +189,7 @@
       "scan":         begin fab_phase = 0.30; watchdog_ns = 200000.0; end
       "sample_reset": begin fab_phase = 0.15; watchdog_ns = 100000.0; end
       "fabric_reset": begin fab_phase = 0.40; watchdog_ns = 50000.0; end
+      "smp_clock_stopped": begin fab_phase = 0.20; watchdog_ns = 10000.0; end
       default:        watchdog_ns = 1000.0;
     endcase
   endtask
@@ -199,6 +207,7 @@
       "scan":         run_scan();
       "sample_reset": run_sample_reset();
       "fabric_reset": run_fabric_reset();
+      "smp_clock_stopped": run_smp_clock_stopped();
       default:        fail({"unknown run '", test_name, "', give +test=NAME"});
     endcase
     $display("checked %0d frames, %0d output cycles against the model, %0d bus transfers",
@@ -805,7 +814,7 @@
     #(smp_period / 4.0);
   endtask
 
-  task automatic bring_up();
+  task automatic release_resets();
     smp_rst_n = 1'b0;
     ahb_hresetn = 1'b0;
     clear_shadow_by_sample_reset();
@@ -820,6 +829,10 @@
     output_check = 1'b1;
     smp_rst_n = 1'b1;
     wait_fab(2);
+  endtask
+
+  task automatic bring_up();
+    release_resets();
     host_read(ID);
   endtask
 
@@ -1597,4 +1610,128 @@
     host_read(LEVELS);
   endtask
 
+  task automatic stop_smp_clock();
+    @(negedge clk_smp);
+    smp_clock_on = 1'b0;
+  endtask
+
+  // the sample domain leaves reset at the second clk_smp edge after the restart
+  task automatic start_smp_clock();
+    smp_clock_on = 1'b1;
+    repeat (2) @(posedge clk_smp);
+  endtask
+
+  task automatic pulse_sample_reset();
+    assert_sample_reset();
+    #(RESET_PULSE_NS);
+    smp_rst_n = 1'b1;
+  endtask
+
+  task automatic end_by(int deadline);
+    wait (!bus_busy || fab_edge > deadline);
+    if (bus_busy)
+      fail($sformatf("transfer to %h still waits at clk_fab edge %0d with the sample domain held in reset",
+                     request_address, deadline));
+  endtask
+
+  task automatic held_transfer(bit write, logic [15:0] address, logic [31:0] data = 32'h0);
+    fork
+      host_transfer(write, address, data, OUTCOME_ERROR);
+      begin
+        @(bus_data_phase);
+        end_by(fab_edge + HELD_ERROR_EDGES);
+      end
+    join
+  endtask
+
+  // smp_rst_n is pulsed, or only released, with clk_smp stopped, and a write is accepted at the
+  // given clk_fab edge after it rises
+  task automatic release_while_stopped(bit pulse, int edges, logic [15:0] address);
+    @(negedge clk_fab);
+    fork
+      begin
+        #(0.5);
+        if (pulse)
+          pulse_sample_reset();
+        else
+          smp_rst_n = 1'b1;
+      end
+      begin
+        wait_fab(edges - 1);
+        bus_at_this_edge();
+        held_transfer(WRITE, address, 32'h0555_0666);
+      end
+    join
+  endtask
+
+  // a transfer accepted at the given clk_fab edge after the sample domain leaves reset
+  task automatic restart_with(int edges, logic [15:0] address, outcome_t outcome);
+    start_smp_clock();
+    if (clk_fab)
+      @(negedge clk_fab);
+    wait_fab(edges - 1);
+    bus_at_this_edge();
+    if (outcome == OUTCOME_ERROR)
+      held_transfer(READ, address);
+    else
+      host_transfer(READ, address, 32'h0, outcome);
+  endtask
+
+  task automatic run_smp_clock_stopped();
+    int deadline;
+
+    release_resets();
+    host_write(LEVELS, 32'h0123_0456);
+    host_read(LEVELS);
+
+    // a write waits for the stopped sample domain until a reset pulse ends it
+    stop_smp_clock();
+    fork
+      host_transfer(WRITE, VICTIM_SEED, 32'h1234_5678, OUTCOME_ERROR);
+      begin
+        @(bus_data_phase);
+        wait_fab(8);
+        if (!bus_busy)
+          fail("a write was answered with clk_smp stopped and the sample domain out of reset");
+        #(0.5);
+        deadline = fab_edge + HELD_ERROR_EDGES;
+        pulse_sample_reset();
+        end_by(deadline);
+      end
+    join
+
+    // pulses with a write at each of the first three edges after the release, then more traffic
+    for (int edges = 1; edges <= 3; edges++)
+      release_while_stopped(1'b1, edges, LEVELS);
+    wait_fab(25);
+    held_transfer(READ, ID);
+    held_transfer(READ, LEVELS);
+    held_transfer(WRITE, CTRL, 32'h1);
+    held_transfer(WRITE, table_address(1, 2, 7), 32'h1111_2222);
+    held_transfer(READ, pattern_address(3, 0));
+    held_transfer(WRITE, 16'h002C, 32'h0);
+    restart_with(1, ID, OUTCOME_ERROR);
+    wait_fab(2);
+    read_registers();
+
+    // reset asserted with clk_smp running and released after it stopped
+    host_write(LEVELS, 32'h0777_0888);
+    at_smp_quarter();
+    assert_sample_reset();
+    wait_smp(3);
+    stop_smp_clock();
+    held_transfer(READ, LEVELS);
+    release_while_stopped(1'b0, 1, LEVELS);
+    held_transfer(READ, ID);
+    restart_with(2, ID, OUTCOME_EITHER);
+    host_read(LEVELS);
+
+    // served from the third edge after the sample domain leaves reset
+    stop_smp_clock();
+    release_while_stopped(1'b1, 2, TABLE_SET);
+    restart_with(3, ID, OUTCOME_MAP);
+    host_write(LEVELS, 32'h0999_0AAA);
+    read_registers();
+  endtask
+
 endmodule
