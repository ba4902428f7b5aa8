Integration notes
=================

``seg_channel`` is hardened once and placed four times on the chip, one
instance for each DAC channel. This note gives what the chip needs to place,
connect, time and test the block. Port functions and budgets are in
:doc:`interface`.

Outline and pins
----------------

The block is an L: a rectangle whose north-east corner, a third of the width
by half the height, is cut out for the DAC's retiming and serializer block.
The LEF and GDS carry the six-vertex outline with the notch open, with no
obstruction over the notch. The outline is derived from the synthesized
netlist at 50% utilization over the L (:doc:`spec`, Floorplan), and is fixed
at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - Notch, west inner edge
     - ``dac_data`` samples 0 to 15, north to south
   * - Notch corner
     - ``dac_marker``, between samples 15 and 16
   * - Notch, south inner edge
     - ``dac_data`` samples 16 to 31, west to east
   * - West
     - ``ahb_*``, ``frame_sync``, ``clk_fab``
   * - South
     - ``clk_smp`` and ``smp_rst_n`` below the centre channel,
       ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``

The sample bus leaves on the notch's two inner edges, so the serializer
block in the notch reaches every sample with a short route. Its own input
flops see the 350 ps output budget of ``dac_data`` counted from the mean
clock arrival at the block's output registers.

Clocks and resets
-----------------

``clk_smp`` is the DAC clock divided by 32 (1.0 GHz) and must reach the four
instances with the skew that the chip's frame alignment allows, because the
fixed latency of 10 cycles is counted in it. ``clk_fab`` (250 MHz) is
asynchronous to it. In scan shift one tester clock (``clk_scan``, 10 ns)
drives both clock pins.

``smp_rst_n`` may be asserted at any time and is synchronized inside.
``ahb_hresetn`` must be released synchronously to ``clk_fab``, as AHB-Lite
requires. Hold ``smp_rst_n`` low while ``scan_en`` falls at the end of
shift, so that no SRAM is written by a shifted-in write enable.

Frame alignment
---------------

All four channels take ``frame_sync`` from the far sequencer with a 550 ps
input budget. A frame sync sampled at edge 0 gives the frame's first sample
and ``dac_marker`` at edge 10 in every instance, whatever the source, table
set or delay, so channels that see the same ``frame_sync`` edge stay aligned.

Power
-----

M8 and M9 carry only the power mesh. The chip feeds the block from its bumps
over the block's M9 straps. The block's static drop limit of 3% on each rail
is its share of the chip's budget, since the drops of the two levels add.
The table SRAMs are taken at 5 mW each and the pattern SRAM at 2 mW.

Test
----

The 32 scan chains are loaded and unloaded at once over the chip's 32-bit
test bus (``scan_in[31:0]``, ``scan_out[31:0]``), a parallel test access
mechanism of the kind described in "Design for Testability of Digital Cores
Based on Wrapper and TAM", section 3.2. Every scan flop is ``SDFHx1``, whose
output is inverted, so a chain inverts once for each flop.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, a Liberty view for each
corner, the final netlist, the extracted parasitics (SPEF) for each corner
and the SDC for each mode under ``build/seg_channel/views/``. None of them
is committed. The timing views are written in one session for each corner,
so that the fast view carries the fast clock-to-output delays.
