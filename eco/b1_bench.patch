--- a/design.json
+++ b/design.json
@@ -63,7 +63,9 @@
       "+test=sram",
       "+test=scan",
       "+test=sample_reset",
-      "+test=fabric_reset"
+      "+test=fabric_reset",
+      "+test=smp_clock_stopped",
+      "+test=abandoned_access"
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
@@ -5,11 +5,20 @@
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
+  localparam real STOP_NS = 40.0;
+  // a transfer that waited for a stopped clk_smp ends by this clk_fab edge after clk_smp runs
+  // again, a hang limit only, since the interface gives no figure for it
+  localparam int RESTART_EDGES = 24;
 
   // register map
   localparam logic [15:0] ID = 16'h0000;
@@ -83,6 +92,7 @@
 
   // clocks and run selection
   real smp_period = 1.0;
+  bit smp_clock_on = 1'b1;
   real fab_phase = 0.3;
   real fab_hold_back = 0.0;
   real watchdog_ns = 200000.0;
@@ -146,7 +156,8 @@
     void'($value$plusargs("period_ns=%f", smp_period));
     select_run_settings();
     fork
-      forever #(smp_period / 2.0) clk_smp = ~clk_smp;
+      // a stopped clk_smp stays low and restarts on the same grid
+      forever #(smp_period / 2.0) clk_smp = !clk_smp && smp_clock_on;
       begin
         #(fab_phase);
         forever begin
@@ -182,6 +193,8 @@
       "scan":         begin fab_phase = 0.30; watchdog_ns = 200000.0; end
       "sample_reset": begin fab_phase = 0.15; watchdog_ns = 100000.0; end
       "fabric_reset": begin fab_phase = 0.40; watchdog_ns = 50000.0; end
+      "smp_clock_stopped": begin fab_phase = 0.20; watchdog_ns = 10000.0; end
+      "abandoned_access": begin fab_phase = 0.20; watchdog_ns = 20000.0; end
       default:        watchdog_ns = 1000.0;
     endcase
   endtask
@@ -199,6 +212,8 @@
       "scan":         run_scan();
       "sample_reset": run_sample_reset();
       "fabric_reset": run_fabric_reset();
+      "smp_clock_stopped": run_smp_clock_stopped();
+      "abandoned_access": run_abandoned_access();
       default:        fail({"unknown run '", test_name, "', give +test=NAME"});
     endcase
     $display("checked %0d frames, %0d output cycles against the model, %0d bus transfers",
@@ -805,7 +820,7 @@
     #(smp_period / 4.0);
   endtask
 
-  task automatic bring_up();
+  task automatic release_resets();
     smp_rst_n = 1'b0;
     ahb_hresetn = 1'b0;
     clear_shadow_by_sample_reset();
@@ -820,6 +835,10 @@
     output_check = 1'b1;
     smp_rst_n = 1'b1;
     wait_fab(2);
+  endtask
+
+  task automatic bring_up();
+    release_resets();
     host_read(ID);
   endtask
 
@@ -1597,4 +1616,300 @@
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
+  // clk_smp runs again at a clk_fab falling edge, which keeps its old grid, about STOP_NS after it
+  // stopped, and the transfer on the bus must still be waiting then
+  task automatic restart_smp_clock(realtime stop_time);
+    int deadline;
+    string transfer;
+
+    #(stop_time + STOP_NS - $realtime);
+    @(negedge clk_fab);
+    transfer = request_write ? "write to" : "read of";
+    if (!bus_busy)
+      fail($sformatf("%s %h ended with %s while clk_smp was stopped", transfer, request_address,
+                     result_name(last_result)));
+    smp_clock_on = 1'b1;
+    deadline = fab_edge + RESTART_EDGES;
+    wait (!bus_busy || fab_edge > deadline);
+    if (bus_busy)
+      fail($sformatf("%s %h still waits %0d clk_fab edges after clk_smp runs again", transfer, request_address,
+                     RESTART_EDGES));
+  endtask
+
+  // an access abandoned by a fabric reset, with clk_smp held low the given number of edges after
+  // req rises, then the first transfer after the release
+  task automatic fabric_reset_while_stopped(bit write, logic [15:0] address, logic [31:0] data, int edges,
+                                            bit next_write, logic [15:0] next_address, logic [31:0] next_data,
+                                            output result_t abandoned);
+    realtime stop_time;
+    result_t result;
+
+    // the previous ack is seen low by then, so req rises at the clk_fab edge after the accepting one
+    wait_fab(4);
+    fork
+      begin
+        host_transfer(write, address, data, OUTCOME_DROPPED_OR_MAP);
+        result = last_result;
+      end
+      begin
+        @(bus_data_phase);
+        @(posedge clk_fab);
+        repeat (edges) @(posedge clk_smp);
+        smp_clock_on = 1'b0;
+        stop_time = $realtime;
+        @(negedge clk_fab);
+        ahb_hresetn = 1'b0;
+        @(negedge clk_fab);
+        ahb_hresetn = 1'b1;
+      end
+    join
+    abandoned = result;
+    bus_at_this_edge();
+    fork
+      host_transfer(next_write, next_address, next_data);
+      restart_smp_clock(stop_time);
+    join
+  endtask
+
+  // a read cut by a sample reset of the given width, with clk_smp held low the given number of
+  // edges after the sample domain leaves reset, then a read once the ERROR window has ended
+  task automatic sample_reset_while_stopped(real width_ns, int edges, output int edges_after_cut);
+    realtime stop_time;
+    int leave_edge;
+    int deadline;
+    bit cut_over;
+    int after_cut;
+
+    cut_over = 1'b0;
+    after_cut = 0;
+    wait_fab(4);
+    fork
+      begin
+        host_transfer(READ, LEVELS, 32'h0, OUTCOME_ERROR);
+        cut_over = 1'b1;
+      end
+      begin
+        // req rises, and smp_rst_n falls just after the next clk_smp edge
+        @(bus_data_phase);
+        @(posedge clk_fab);
+        @(posedge clk_smp);
+        #(0.3);
+        deadline = fab_edge + HELD_ERROR_EDGES;
+        assert_sample_reset();
+        fork
+          end_by(deadline);
+          begin
+            #(width_ns);
+            smp_rst_n = 1'b1;
+
+            // the sample domain leaves reset at the second clk_smp edge
+            repeat (2) @(posedge clk_smp);
+            leave_edge = fab_edge;
+            repeat (edges) begin
+              @(posedge clk_smp);
+              after_cut += cut_over;
+            end
+            smp_clock_on = 1'b0;
+            stop_time = $realtime;
+          end
+        join
+      end
+    join
+
+    // accepted at the second clk_fab edge after the sample domain leaves reset, or later
+    wait (fab_edge > leave_edge);
+    fork
+      host_read(ID);
+      restart_smp_clock(stop_time);
+    join
+    edges_after_cut = after_cut;
+  endtask
+
+  task automatic run_abandoned_access();
+    // ack rises at the fifth clk_smp edge after req for a register access, and by the 16th for an arm
+    localparam int REGISTER_EDGES = 8;
+    localparam int ARM_EDGES = 18;
+    // a sweep of cut reads ends once clk_smp runs this many edges after the ERROR before it stops
+    localparam int CUT_EDGES = 4;
+    real widths [2] = '{9.0, 0.4};
+    result_t abandoned;
+    logic [31:0] data;
+    logic [31:0] value;
+    int after_cut;
+
+    bring_up();
+
+    // a read abandoned by a fabric reset, from before the sample domain takes it to after its ack
+    for (int edges = 0; edges <= REGISTER_EDGES; edges++) begin
+      host_write(LEVELS, 32'h0123_0456 + 32'(edges));
+      host_write(JITTER, 32'h0000_089A + 32'(edges));
+      fabric_reset_while_stopped(READ, LEVELS, 32'h0, edges, READ, JITTER, 32'h0, abandoned);
+      host_read(LEVELS);
+    end
+
+    // an abandoned write, which may have been performed, then a write to another register
+    for (int edges = 0; edges <= REGISTER_EDGES; edges++) begin
+      data = 32'h1357_0000 + 32'(edges);
+      fabric_reset_while_stopped(WRITE, VICTIM_SEED, data, edges, WRITE, JITTER, 32'h0000_0100 + 32'(edges),
+                                 abandoned);
+      host_read(JITTER);
+      if (abandoned == RESULT_DROPPED) begin
+        host_read_value(VICTIM_SEED, value);
+        if (value != register_shadow[VICTIM_SEED[6:2]] && value != data)
+          fail($sformatf("VICTIM_SEED reads %h after its write of %h was dropped", value, data));
+        register_shadow[VICTIM_SEED[6:2]] = value;
+      end
+      host_read(VICTIM_SEED);
+    end
+
+    // an abandoned arm write, through the prefetch of pattern word 0
+    for (int edges = 0; edges <= ARM_EDGES; edges++) begin
+      host_write(JITTER, 32'h0000_0C00 + 32'(edges));
+      fabric_reset_while_stopped(WRITE, CTRL, 32'h1, edges, READ, JITTER, 32'h0, abandoned);
+      if (abandoned == RESULT_DROPPED) begin
+        host_read_value(STATUS, value);
+        if (value != STOPPED && value != ARMED)
+          fail($sformatf("STATUS reads %h after an arm write was dropped", value));
+        channel_state = int'(value);
+      end
+      host_read(STATUS);
+      host_write(CTRL, 32'h0);
+    end
+
+    // reads cut by a sample reset, the short one released while the cut req is still high
+    foreach (widths[index]) begin
+      after_cut = 0;
+      for (int edges = 0; after_cut < CUT_EDGES; edges++) begin
+        host_write(LEVELS, 32'h0765_0432 + 32'(edges));
+        sample_reset_while_stopped(widths[index], edges, after_cut);
+        host_write(JITTER, 32'h0000_0ABC - 32'(edges));
+        host_read(JITTER);
+      end
+    end
+  endtask
+
 endmodule
