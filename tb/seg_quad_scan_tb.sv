`timescale 1ns / 1ps

module seg_quad_scan_tb;

  localparam int CHAINS = 32;
  localparam int MAX_BITS = 2048;
  localparam int HOLD = 4;
  localparam int WINDOW = 64;

  logic          clk = 1'b0;
  logic [31:0]   scan_in = '0;
  logic          scan_en = 1'b1;
  wire  [31:0]   scan_out;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [3:0]    dac_out;

  // the tester clock drives both trees, and shift holds both resets asserted
  seg_quad dut (
    .clk_smp       (clk),
    .smp_rst_n     (1'b0),
    .clk_fab       (clk),
    .ahb_hresetn   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (18'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .frame_sync    (1'b0),
    .dac_out       (dac_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  logic [15:0] lengths [CHAINS];
  logic        inversions [CHAINS];
  bit          pattern [CHAINS][MAX_BITS];
  int          compared [CHAINS];
  int          toggles [CHAINS];
  int          mismatches [CHAINS];

  // The seed's top bits spell the chain number and its complement, so every
  // chain leads with its own code and crossed chains show in the first bits
  // out. Every PRBS31 bit is held for HOLD shifts, which cuts the toggling in
  // the channels' logic and so the run time. A chain one flop long or short
  // still misses at every edge.
  function automatic void make_patterns(int bits);
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = {5'(chain), ~5'(chain), 21'h0a_5ad3};
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        pattern[chain][bit_index] = state[30];
        if (bit_index % HOLD == HOLD - 1) state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endfunction

  initial begin
    string lengths_file;
    string inversions_file;
    int longest;
    int shortest;
    int bits;
    int failed;
    int differences;
    logic [31:0] previous;
    logic expected;

    if (!$value$plusargs("lengths=%s", lengths_file) ||
        !$value$plusargs("inversions=%s", inversions_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths or +inversions file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 'x;
      inversions[chain] = 'x;
    end
    $readmemh(lengths_file, lengths);
    $readmemb(inversions_file, inversions);
    longest = 0;
    shortest = MAX_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || $isunknown(inversions[chain])) begin
        $display("SCAN SHIFT FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      if (lengths[chain] < shortest) shortest = lengths[chain];
    end
    bits = longest + WINDOW;
    if (bits >= MAX_BITS) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench", longest);
      $finish;
    end
    make_patterns(bits);

    // every pair of chains must differ in the bits that are compared
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int other = chain + 1; other < CHAINS; other++) begin
        differences = 0;
        for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
          if ((pattern[chain][bit_index] ^ inversions[chain]) != (pattern[other][bit_index] ^ inversions[other]))
            differences++;
        end
        if (differences == 0) begin
          $display("SCAN SHIFT FAIL: chains %0d and %0d get the same pattern", chain, other);
          $finish;
        end
      end
    end

    // A lockup latch closes on the rising edge and opens on the falling one,
    // so the receiving flop still takes the bit that its sender took one edge
    // earlier. The latches move each hop's transition half a cycle later and
    // add no bit, so bit b of a chain of L flops shows after edge b + L - 1.
    previous = 'x;
    for (int cycle = 0; cycle <= bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = pattern[chain][cycle - lengths[chain]] ^ inversions[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: bit %0d after %0d shifts reads %b, expected %b",
                       chain, cycle - lengths[chain], cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
          if (!$isunknown(previous[chain]) && scan_out[chain] !== previous[chain]) toggles[chain]++;
          previous[chain] = scan_out[chain];
        end
      end
      if (cycle < bits) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || toggles[chain] == 0) begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, %0d toggles",
                 chain, lengths[chain], mismatches[chain], compared[chain], toggles[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits shifted into each",
               CHAINS, shortest, longest, bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// Icarus can't write the package array that sim/seg_dac_retime.sv fills, so
// the stand-in is a plain marker flop here. Nothing of it is in a chain.
module seg_dac_retime (
  input  logic         clk_smp,
  input  logic [255:0] dac_data,
  input  logic         dac_marker,
  output logic         dac_out
);

  always_ff @(posedge clk_smp)
    dac_out <= dac_marker;

endmodule
