Four-channel top: sample bus, host outputs and summed drop
=========================================================

Rebuilt from C0's views in release 1.5, ``seg_quad`` moved past the
figures that release 1.3 gave for three of its listed misses: the sample
bus of ``u_ch1`` to ``u_ch3`` at TT and FF, ``ahb_hrdata`` of the south
blocks at SS, and the summed static drop of VDD. The top was run again
with the changes below, and all three are now within their budgets and
the 3% limit. Only ``u_ch0/scan_in`` still misses its budget, by less than
before.

Causes
------

A block's sample bus needs, from the block's mean register arrival, the
clock skew to its stand-in, the stand-in's 300 ps setup, 30 ps of
uncertainty and 2 to 4 ps of wire, against 350 ps. Each block's registers
lie the model's insertion delay (midway between its early and late
clock-tree paths) behind its clock pin. C0's trees are longer than B1's:
that midpoint is 309.1 ps at SS, 233.4 at TT and 190.9 at FF, against
B1's 288.4, 219.2 and 179.8. The routed clock ECO trimmed each stand-in to
its block at SS alone, by swapping its delay cells to RVT, and the longer
trees took 30 such swaps. An RVT delay cell adds 5.5 ps at SS over an LVT
one but 1.8 ps at FF (the ten cells of ``u_dac1`` swapped together on the
routed top), so a stand-in trimmed at SS arrives early at TT and FF. C0's
registers also sit later in flat timing than its model says, by 6.6 to
7.5 ps at SS, 4.5 to 5.1 at TT and 3.0 to 3.3 at FF, where B1's sat within
0.6 ps of the model. Together the skew at FF grew from 17.7 to 22.8 ps
against the model (``u_ch3``), and to 25.9 ps in flat timing (``u_ch1``).

A host output needs, from the block's mean ``clk_fab`` register arrival,
the skew to the top's reference register, the port's 1,400 ps, 30 ps of
uncertainty and the top's path from the pin to the port, against
1,800 ps. C0's ``clk_fab`` midpoint at SS is 5.6 ps longer than B1's, and
the south blocks' registers moved 4.4 ps later in flat timing. That
accounts for ``u_ch2`` (1,842.1 to 1,846.6 ps against release 1.4). The
top, placed again from C0's views, also gave the response path from
``u_ch3`` a longer buffer chain, 11.7 ps slower (1,826.1 to 1,842.2 ps).
The response paths of the south blocks cross the channel to the north
ports through five to seven repeaters and an RVT port buffer, and the
flow never worked on them, since the model leaves them 1.9 ns of slack
against the port's constraint.

The top's VDD drop is 2.02% with either block (2.0189% with C0), 14.1 mV
at each block's load point, which the analysis places near the centre of
the block's box and reaches along the block's own M9 straps from the
nearest bump row, 12.3 mA a strap over 5 um. What moved the sum is C0's own drop, 7.47 mV
(1.0676%) at ``u_xtalk_tables.gen_table[1].u_table.u_ram``, where B1's
was 7.46 mV at the same SRAM.

Fixes
-----

- The M9 columns of the top's grid are 2.0 um wide instead of 1.6 um
  (``flow/quad/pdn.tcl``), the kit's widest M9, centred on the blocks'
  straps. They stay inside the abstract's corridors (0.4 um beside each
  strap) and 1.2 um from the other rail's strap of the pair, where wide
  metal needs 1.0 um. C0's M9 holds its 40 straps and nothing else.
- A new stage, ``5_1_trim``, routes the global-route database once in
  full (``5_1_probe``) and extracts it. Each stand-in's delay cells become
  SLVT, and SLVT delay cells are added at its clock pin until the mean of
  its SS and FF errors lies within half a cell of its block's registers
  (4 to 6 cells each). The cells on the south blocks' response paths go to
  SLVT, and two RVT cells go ahead of the frame-sync flop, whose hold at FF
  moved by 3 ps between two routes. The changes are applied to the
  global-route database, which is then routed in full as ``5_route``.
- The routed clock ECO swaps a stand-in's delay cells to LVT only while
  that brings it nearer its block at SS and FF together. It swapped none.
- A routed ECO, ``5_4_budget``, repeats the response-path swaps on the
  final route and adds those of the test bus: the top's cells on the worst
  path of every block pin whose model needs more than its budget less
  25 ps become SLVT, at SS, and for ``u_ch3``'s test bus outputs at FF,
  each corner in a session of its own. The final route had moved
  ``u_ch2``'s host outputs 14 ps past what the probe's swaps left
  (1,800.2 ps in flat timing), ``u_ch0``'s test bus inputs 1.6 ps past
  release 1.5's 592.2 ps, and ``u_ch3``'s test bus outputs to 403.5 ps at
  FF. It swapped 168 cells at SS and 50 at FF.

``5_1_trim`` on the probe route, in the model (ps, stand-in against its
block's registers)::

   before: u_dac1/clk_smp against u_ch1's registers: -51.7 ps at ss, -40.9 ps at ff
   after 6 cells: u_dac1/clk_smp against u_ch1's registers: +4.7 ps at ss, +1.8 ps at ff
   before: u_dac3/clk_smp against u_ch3's registers: -55.4 ps at ss, -42.6 ps at ff
   after 6 cells: u_dac3/clk_smp against u_ch3's registers: +1.2 ps at ss, +0.1 ps at ff
   host outputs at ss before: u_ch0 1651.3 ps, u_ch1 1692.6 ps, u_ch2 1834.3 ps, u_ch3 1824.6 ps
   host outputs at ss after: u_ch0 1630.0 ps, u_ch1 1667.1 ps, u_ch2 1774.7 ps, u_ch3 1774.6 ps
   frame_sync hold at ff on the probe route: -4.2 ps
   holdtrim_1: 17.3 ps

``5_4_budget`` on the final route::

   host outputs at ss after: u_ch0 1627.2 ps, u_ch1 1667.8 ps, u_ch2 1774.9 ps, u_ch3 1772.2 ps
   test bus inputs at ss after: u_ch0 552.7 ps
   test bus outputs at ff after: u_ch3 391.2 ps

After the final route the stand-ins lie 0.7 to 7.8 ps after their blocks'
registers at SS, 3.0 to 6.6 ps at TT and 3.6 to 6.0 ps at FF in the model
(``runs/quad/clock_arrivals.txt``). Up to the probe route the flow gave
release 1.5's results, the wider M9 aside: the same clock arrivals after
the tree and the global route, and on the probe route the same figures
as release 1.5's route, to the 0.1 ps. The 23 added cells were legalized
at most 2.6 um from where they were put, and the final route ended with
0 violations.

Flat timing, before and after
-----------------------------

``make flat VARIANT=quad`` on release 1.5's routed top (commit f4b88e4)
and on this one; block pin budgets in ``func``, "Late" in ps from the
block's own mean register arrival (``runs/quad/flat_paths_func_CORNER.txt``).
Release 1.3's figures are those of run 24.

.. list-table::
   :header-rows: 1

   * - Pins
     - Corner
     - Budget
     - Release 1.3
     - Release 1.5
     - Now
   * - ``u_ch2/ahb_hrdata``
     - SS
     - 1800
     - 1840.9
     - 1846.6
     - 1787.0
   * - ``u_ch3/ahb_hrdata``
     - SS
     - 1800
     - 1824.8
     - 1842.2
     - 1787.1
   * - ``u_ch1/dac_data``
     - TT, FF
     - 350
     - 349.6, 355.2
     - 353.5, 358.6
     - 333.2, 331.5
   * - ``u_ch2/dac_data``
     - TT, FF
     - 350
     - 346.4, 350.7
     - 351.9, 354.6
     - 333.8, 331.3
   * - ``u_ch3/dac_data``
     - TT, FF
     - 350
     - 340.6, 350.2
     - 353.1, 358.7
     - 336.0, 333.5
   * - sample bus, worst of four blocks
     - SS
     - 350
     - 341.0
     - 348.8
     - 343.2
   * - ``u_ch3/scan_out``
     - FF
     - 400
     - 388.4
     - 399.3
     - 394.8
   * - ``u_ch0/scan_in``
     - SS, TT, FF
     - 400
     - 609.3, 525.0, 442.7
     - 592.2, 515.4, 430.5
     - 545.4, 486.8, 410.2

``dac_marker`` follows ``dac_data`` 150 ps higher against its 500 ps. The
sample bus's early side, whose bound is 0, moved from -20 to -44 ps to
-12 to -21 ps. Worst slack of each flat session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup, release 1.5
     - Now
     - Flat hold, release 1.5
     - Now
   * - ``func`` SS
     - +131.9
     - +129.4
     - +36.0
     - +36.0
   * - ``func`` TT
     - +355.0
     - +354.3
     - +19.7
     - +19.7
   * - ``func`` FF
     - +519.8
     - +523.8
     - +11.5
     - +11.5
   * - ``shift`` SS
     - +9642.0
     - +9642.4
     - +104.0
     - +104.0
   * - ``shift`` TT
     - +9750.1
     - +9750.5
     - +54.8
     - +54.8
   * - ``shift`` FF
     - +9808.3
     - +9808.6
     - +32.8
     - +32.9

The step fails on ``u_ch0/scan_in`` alone, at every corner. Every pin
passes in ``shift``. The worst scan hop in ``func`` at SS, which the
sessions' worst slack leaves out since the lockup latches borrow, now has
+0.7 ps flat, into ``u_ch3/scan_in[9]`` (release 1.5: +9.7 ps into
``u_ch3/scan_in[31]``). The final route gave the latch's output a longer
wire to the block's pin (9.8 fF against 7.6 fF), and the model shows
43.8 ps on that hop where release 1.5's route gave 61.7 ps. Nothing was
done about it.

Summed drop, before and after
-----------------------------

``flow/quad/drop_sum.py`` on the release runs (C0's own figure from its
release run of commit c3798cf)::

   release 1.5
   VDD     2.0189   1.0676  3.0865        3  fail
   VSS     0.6643   1.5159  2.1802        3  pass

   now
   VDD     1.6021   1.0676  2.6697        3  pass
   VSS     0.5323   1.5159  2.0482        3  pass

Release run
-----------

``make signoff VARIANT=quad SIGNOFF_FLAGS="--release -j 6"`` from commit
b4a212c, with C0's release run of commit c3798cf as its block step, gave:

.. code-block:: text

   SIGNOFF FAIL seg_quad (not signed off): 30 passed; failed: macros; not applicable: frozen, antenna, faults
   failed steps: signoff flat_timing
   6 passed, 2 failed

``macros`` fails only on its ``tool:`` row, the stand-ins' overlap with
their blocks' bounding boxes (run record 23), and the notch check passes.
``record`` passed on the figures of ``runs/signoff.csv``. Sign-off's
figures, against release 1.5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Now
   * - Setup at SS, ``shift`` (``func`` shows 0 at the lockup latches)
     - +467.5 ps
     - +465.5 ps
   * - Hold at FF, ``func``
     - +5.0 ps (after ``5_3_hold``)
     - +17.2 ps, ``frame_sync`` into its flop
   * - Hold at FF, ``shift``
     - +43.4 ps
     - +36.3 ps, ``ahb_haddr[15]`` into ``u_ch0``
   * - Port registers from their mean, clock skew
     - 54.9 ps, 81.5 ps
     - 49.9 ps, 81.6 ps
   * - Top's placed cells, their area
     - 1,839, 247.7 um2
     - 1,862, 250.2 um2
   * - Wire length
     - 87,142 um
     - 87,175 um
   * - Static drop, VDD and VSS
     - 2.02%, 0.66%
     - 1.60%, 0.53%
   * - Mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

The scan shift (1,170 bits through each of the 32 chains, 1,100 to 1,106
flops), the notch check and the bench's fault case passed, as did DRC and
LVS with the wider straps.

What failed or went unchecked
-----------------------------

- ``u_ch0/scan_in`` still needs 545 ps against 400 at SS: the test bus
  runs 240 um from its ports to the first block, and its paths are SLVT
  from end to end.
- The top's figure of the drop still reaches each block's load point
  through the block's own straps, so part of the block's drop is counted
  twice. The sum passes with it.
- The trims rest on C0's model insertion, which sits 3 to 7 ps before the
  registers' flat mean. The stand-ins were centred on the model and land
  within 6 ps of the flat mean at every corner, but a block whose flat mean
  lies further from its model would need the trim to take flat timing.
- The flow now routes the top twice (the probe and the final route), about
  ten minutes more on 8 threads.
- The worst scan hop in ``func`` at SS has +0.7 ps flat, as above. The
  flow does not time the hops against the blocks' internal paths, and the
  budget ECO does not cover them.
