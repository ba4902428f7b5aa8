Full pass on the frozen RTL
===========================

The RTL of commit e63d4e5 from synthesis to GDS in a build folder of its
own, 8 threads, then the whole sign-off run (``signoff run
signoff/seg_channel.toml -D build=...``). The flow was that of commit
0660ab3 except two later edits made while this run was under way, for the
next one: M8 and M9 straps at a pitch of 21.6 um (commit 0660ab3 has
10.8 um) and the clock-tree script before its last change. The stages took
52 minutes, detailed routing 33 of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - synthesis
     - 48,198
     -
     -
     - 6,853 um2 of cells, 49.9% of the L's core
   * - placement
     - 48,958
     - +77.6
     - +0.1
     - 8,733 scan flops in 32 chains of 272 or 273
   * - clock tree
     - 52,265
     - +61.2
     - +9.8
     - ``clk_smp`` skew 79 ps at SS
   * - global route
     - 52,753
     - +20.9
     - +10.0
     - no overflow, 21.2% of the resources, M3 the fullest at 35.0%
   * - detailed route
     - 52,753
     -
     -
     - 0 violations
   * - final, flow's own timing
     - 52,753
     - +11.2
     - +3.0
     - SLVT 16.8%, LVT 26.0%, RVT 57.2%

Sign-off lines:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_xtalk_sum.gen_sample[15].front_q[8]_reg/D 0.3292 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail hold/shift/FF: -0.000625 ns (at least 0), ahb_hwdata[0] to u_ahb_slave.req_wdata[0]_reg/D; 2 of 18881 endpoints miss
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 112.12 ps (at most 60), u_sequencer.sync_sampled_reg/CLK; 1 of 8738 pins over
   FAIL  rtl          5 of 6 items passed
           fail registers: 249 of 8933 registers' next states differ from the RTL: u_jitter.partial_q[1][0], ...
   SIGNOFF FAIL seg_channel (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Lock, design, bench, coverage, mutants, gatesim, size, structure, equiv,
crossings, placement, macros, grid, routing, power, IR drop, DRC (stock rules
aside), LVS, corners, parasitics, sdc, constrained, exceptions and goals
passed. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS
     - +11.2 ps
   * - Hold slack, ``func`` at FF
     - +1.4 ps
   * - Hold slack, ``shift`` at FF
     - -0.6 ps (2 endpoints)
   * - Setup slack, ``shift`` at SS
     - +590 ps
   * - Static IR drop, worst rail
     - 2.89% (20.2 mV)
   * - Power on the workload
     - 66.2 mW, 44.0 of it the SRAM figures
   * - Clock latency and skew
     - 343 ps and 105 ps
   * - Port skew
     - 44 ps
   * - Router violations, DRC violations
     - 0, 0

The clock-pin slew miss is one pin: the frame-sync capture flop sits on a
trunk net of the ``clk_smp`` tree that also feeds nine leaf buffers, about
100 um of wire from its ``BUFx12`` driver. The hold miss is a port input
in shift, where the ``clk_fab`` tree is delayed to the ``clk_smp`` mean. The
slew misses are 9 ps over on four data pins. The ``rtl`` check finds 249
registers, the jitter's partial sums first, whose next state differs from
the RTL, while equivalence with the synthesized netlist and gate-level
simulation of both netlists pass; its cause has not been found yet. Each
miss stands in ``signoff/pending``.

The IR drop passed at 2.89% against 3%, with little margin, so the next run
halves the pitch of the M8 and M9 straps.

The project's own checks on the same build:

.. code-block:: text

   SCAN SHIFT PASS: 32 chains of 272 to 273 flops, 289 bits shifted into each
   52753 cells: SLVT 16.8%, LVT 26.0%, RVT 57.2%
   vt shares: PASS
   outline 215.136 by 176.040 um, notch 71.712 by 88.020 um, utilization 54.2% of 30720 um2
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown output in 204 cycles after reset

The utilization of 54.2% counts the final cells, taps and buffers over the
core of the L; sign-off's ``utilisation_pct`` of 44.9% is taken over the
bounding rectangle.

Causes and the fixes now in the flow
------------------------------------

Each miss was read back to its cause, and the flow at the commit after this
record carries the fix. No run with all of them has completed yet, so none
of them is measured here.

- ``rtl``: Yosys's memory passes merged each unpacked register array
  (``u_jitter.partial_q``, the jitter-delay copies) into one wide word, so
  the flops lost their RTL names and the proof could not pair them, and the
  copies of the jitter delay for each half lane group were merged into one,
  because ``read_slang`` drops the RTL's ``keep`` on their ``always_ff``.
  Synthesis now maps such arrays to flops word by word before ``synth`` and
  keeps them. ``signoff --only rtl,equiv`` on a netlist synthesized that way
  passed both checks.
- Clock-pin slew: a register left on a branch net of the tree gets a leaf
  buffer of its own.
- Hold in ``shift``: the hold margin of the repairs goes from 10 to 15 ps,
  since in shift the AHB inputs count from the ``clk_scan`` mean over both
  trees.
- Data slew: the slew and capacitance margins of ``repair_design`` go from
  10% to 20%.
- IR drop, 2.89% of 3%: M8 and M9 straps at a pitch of 10.8 um instead of
  21.6 um, and the feed points of each bump on every strap of its rail under
  the pad.
