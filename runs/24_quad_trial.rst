Four-channel trial
==================

``seg_quad`` holds four instances of revision B1 and a DAC retiming stand-in
in each notch, built from B1's hand-off views by ``make final VARIANT=quad``
(``flow/quad/``) and judged by ``signoff run signoff/seg_quad.toml``. This
record covers the builds of commits 78aecf1 to the one that carries it, on
8 threads.

Floorplan
---------

.. image:: quad/2_floorplan.png

The blocks stand R0 north-east, MY north-west, R180 south-west and MX
south-east, with 50 um channels between them and a ring of 12.016 um (west
and east) and 12.000 um (south and north) to the die edge. The die is
504.304 by 426.080 um, 214,874 um2. The four blocks' bounding boxes take
151,490 um2, so the top adds 63,384 um2, 42% of the four blocks.

50 um is the smallest multiple of the bump pitch that leaves room between
facing pin edges. Global route used 1.2% of the routing resource with no
overflow (M3 the most, 3.7%), so the channels are bound by the bump lattice
and not by routing. The ring was first 10 um. pdngen then left its M8
straps in the west ring without an M9 strap to join (``PDN-0179``), and
12 um holds a pair of straps on each side.

Four faults of the first floorplans, each found and fixed:

- ``DRT-0073`` for ``u_ch0/ahb_haddr[0]`` and ``u_ch2/clk_smp``. With 50 um
  channels, the blocks on one side of each channel have their pins 8 nm off
  the kit's 48 nm tracks (M4 at y offset 0.020 um, M5 at x offset
  0.004 um). The floorplan adds a track pattern for each pin lattice.
- ``DRT-0073`` for ``u_ch0/ahb_haddr[0]`` again, whose pin lay 0.12 um from
  an M5 strap of the top. The M5 and M6 straps are shifted to keep 0.35 um
  or more from every edge with pins.
- ``DRT-0073`` for the four stand-ins' ``clk_smp``, with obstruction windows
  one spacing wide around the stand-in's pins. The stand-in's obstructions
  now cover its whole body, as the block's abstract does.
- Sign-off's ``grid`` check found every block and stand-in cut off from the
  grid (``116 pins and shapes are cut off``), and ``ir`` would not run. The
  block's M9 pins lie 1.071 um inside its edge, under the M9 obstruction of
  its abstract, so no top strap could reach them without lying in the
  obstruction. B1's abstract now opens a corridor along each supply strap
  (``flow/abstract_supply.py``), and the top's M9 straps run on the blocks'
  own lattice, over the blocks and on their pins. The stand-in has M9 pins
  on the same lattice. The floorplan stops if any M9 supply pin of a block
  or stand-in lies off the top's straps.

Clocks
------

The tree builder takes the blocks' clock pins with the insertion delay of
their timing models. It balanced the stand-ins' clock pins, which have no
insertion of their own, against the blocks' pins instead of their
registers, and the frame-sync flop landed 66 ps ahead of the lockup
latches, which failed sign-off's port-skew check (``clocks:port_skew``).
The tree stage now strings delay buffers at the stand-ins' pins, at the
frame-sync flop and at the ``clk_fab`` root on global-route parasitics.
After extraction the stand-ins were still 26 to 58 ps early, so a routed
ECO (``flow/quad/clock_eco.tcl``, stage ``5_2_clock``) swaps 31 of their
delay buffers to RVT and the ``clk_fab`` root's to SLVT on extracted
parasitics, with every wire left as routed.

Arrival at each block's clock pins and, with the insertion delay of its
timing model, at its registers, from ``reports/6_final_clock_arrivals.txt``
(``runs/quad/clock_arrivals.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_smp`` pins
     - blocks' ``clk_smp`` registers
     - stand-ins' ``clk_smp`` pins
     - ``clk_fab`` pins
     - top's ``clk_smp`` registers
   * - SS
     - 209.3 to 215.2
     - 497.7 to 503.6
     - 498.1 to 508.3
     - 215.9 to 218.3
     - 534.7 (524.0 to 537.7)
   * - TT
     - 159.8 to 165.2
     - 379.0 to 384.3
     - see the file
     - 172.3 to 173.9
     - see the file
   * - FF
     - 132.7 to 136.8
     - 312.6 to 316.6
     - 292.9 to 300.6
     - 138.0 to 140.1
     - 295.2 (290.5 to 318.2)

The four channels' registers lie within 5.9 ps of each other at SS and
4.0 ps at FF. Each stand-in's clock pin lies within 10.6 ps of its block's
registers at SS and 23.5 ps at FF, inside the 30 ps that its views allow.
In ``shift`` each block's ``clk_fab`` pin sees the tester clock 0.8 to
8.4 ps after its ``clk_smp`` pin at SS and 1.2 to 7.2 ps at FF. The top's
own registers, 96 of them lockup latches timed at their falling edge, sit
34 ps after the blocks' registers at SS and 19 ps before them at FF. They
share their branch with the stand-ins down to their last buffers, so the
routed ECO could not move them alone.

Timing, flat and with the models
--------------------------------

``make flat VARIANT=quad`` (``flow/quad/flat_timing.tcl`` and
``flat_compare.py``) times the routed top in each mode and corner twice:
once with the blocks as their timing models, as sign-off does, and once
flat, with the four blocks' final netlists and parasitics under
``u_chN``. Both take the budget reference from the same top register. The
ten worst paths of each class in both views stand side by side in
``runs/quad/flat_paths_MODE_CORNER.txt``.

.. list-table:: Worst slack of each session (ps)
   :header-rows: 1

   * - Mode, corner
     - Model setup
     - Flat setup
     - Model hold
     - Flat hold
   * - ``func`` SS
     - +449.2
     - +137.7
     - +62.4
     - +35.7
   * - ``func`` TT
     - +595.9
     - +358.6
     - +39.9
     - +20.1
   * - ``func`` FF
     - +710.4
     - +515.6
     - +28.2
     - +11.4
   * - ``shift`` SS
     - +449.2
     - +9787.7
     - +90.8
     - -0.6
   * - ``shift`` TT
     - +625.1
     - +9843.7
     - +70.5
     - -16.3
   * - ``shift`` FF
     - +700.0
     - +9872.5
     - +44.0
     - -19.9

Differences and their causes:

- Worst setup, ``smp_rst_n``: the flat session carries the top's 1 ns
  bound on the asynchronous reset through to the synchronizer inside the
  block, which each level bounds on its own. The model passes with
  +449.2 ps and the block's own run with +607.8 ps.
- Frame sync and host inputs: flat is 30 to 37 ps (frame sync) and up to
  150 ps (host inputs) worse at SS. The model's setup check is one number
  for each pin, and the flat path ends at the register of its own bit.
  The flat ``clk_fab`` registers also arrive 11 to 13 ps after the
  model's insertion delay.
- Sample bus: flat is 6 to 12 ps better, because the top's 5% derate is
  applied a second time to the model's clock-to-output arcs, which already
  carry the block's.
- Scan hops in ``func`` at SS: the worst hop into ``u_ch1/scan_in[25]`` is
  +34.9 ps with the model and -30.4 ps flat. A hop carries data only in
  ``shift``, where it has more than 9 ns to spare, but ``func`` times it
  through the lockup latch, which opens half a cycle late. Not fixed.
- Hold in ``shift``, inside every block: the removal check of the fabric
  side's reset synchronizer (``u_ahb_slave.u_smp_reset_fab.rst_out_n_reg``),
  launched from the sample domain's synchronizer, is -19.9 ps flat at FF,
  against +14.6 ps in B1's own sign-off. The chip's ``clk_fab`` pin sees
  the tester clock up to 7.2 ps after ``clk_smp``, and the 5% derate is now
  taken over two separate trees of about 320 ps each, with no common path
  to credit. No timing model can show this path, which runs between the
  block's two clock pins. Not fixed.

Each block pin's arrival was checked against the block's own budget from
the block's own mean register arrival. Every group passes in ``shift``.
In ``func`` these fail:

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - Flat at SS (ps)
     - Cause
   * - ``u_ch0/scan_in``
     - 400
     - 609.3 (525.0 at TT, 442.7 at FF)
     - the top's reference sits 34 ps after the blocks' registers, and the
       240 um from the south ports to the die's centre took more than the
       10% that the top's 30% leaves for it, after the hold repair for FF
   * - ``u_ch2/ahb_hrdata``, ``u_ch3/ahb_hrdata``
     - 1800
     - 1840.9 and 1824.8 (needed by the top)
     - the south blocks' read data crosses the multiplexer and 260 um to the
       north ports in more than the 400 ps that the top's budget leaves
   * - ``u_ch1`` to ``u_ch3`` ``dac_data`` and ``dac_marker``
     - 350 and 500
     - pass at SS, 350.2 to 355.2 and 500.1 to 505.2 at FF
     - the stand-ins' clock pins come 18 to 24 ps before the blocks'
       registers at FF

Scan, function and power
------------------------

``tests/quad_scan_shift.sh`` shifted 1,170 bits through each of the 32
chains of the routed netlist, with the four blocks as their netlists, and
passed in 246 s: chains of 1,100 to 1,106 flops, 0.55% apart, none
inverted. It failed on a copy with one hop wired to the wrong chain and on
a chain order one flop short.

Sign-off's drop analysis takes each block's power from B1's own run
(65.9 mW a block, 263.6 mW for the four) and the bump feed points of
``signoff/seg_quad.power.toml``, generated by ``flow/quad/bumps.py`` from
the floorplan: one lattice at a 50 um pitch (VDD at x = 2.152 + 50i,
y = 13.04 + 50j, VSS 25 um further in both), on which every site of each
block's own analysis lands with the same feed points (``runs/quad/bumps.txt``;
the script failed on a copy with one block moved by 20 um).

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (%)
     - Block's own (%)
     - Sum (%)
     - Limit (%)
   * - VDD
     - 2.02
     - 1.07
     - 3.08
     - 3
   * - VSS
     - 0.66
     - 1.51
     - 2.18
     - 3

The top's worst VDD node is each block's load point, which the analysis
puts at one place inside the block (near the centre of the L) and reaches
through the block's own M9 straps. So the top's figure already holds part
of the drop that the block's own figure counts, and the sum counts it
twice. ``flow/quad/drop_sum.py`` fails on VDD by 0.08 points, and the item
is listed.

Release runs
------------

Every configuration ran ``make signoff`` with ``--release`` from this
checkout with the lock beside it: release 1.0 and the compact derivative
from commit 12dd966, B0 from 4153b9c, B1 from efe903a and ``seg_quad`` from
678d854. The seven configurations of the block gave SIGNOFF PASS, and their
own checks passed (15 of 15 steps, 12 of 12 for B1). ``seg_quad`` gave::

   SIGNOFF FAIL seg_quad (not signed off): 30 passed; failed: macros; not applicable: frozen, antenna, faults
   failed steps: signoff flat_timing drop_sum
   5 passed, 3 failed

A release allows no open item, so the ``tool:`` row of the overlap counts
as a failure there. The run with ``--record`` (``--only`` without
``drc``) gave SIGNOFF PARTIAL with ``macros`` open on that row alone, and
``drc`` passed in its own run on the same layout. The scan shift script and
its bench were in the checkout and were committed in d3e897b unchanged.

What failed or went unchecked
-----------------------------

- The sign-off command's macro check reports each stand-in as overlapping
  its block, since it takes the bounding box (``tool:`` row, run record 23).
  The notch check passes on the routed top.
- Flat timing: the scan hops in ``func`` at SS (-30.4 ps) and the removal
  check inside each block in ``shift`` (-19.9 ps at FF). Both are left as
  they are. The hops would need an exception in ``func`` proved from
  ``scan_en``'s case analysis, and the removal check a shared root for the
  tester clock or ``clk_fab`` brought to the pins well before ``clk_smp``.
- Block budgets not met at the top in ``func``: ``u_ch0/scan_in``,
  ``ahb_hrdata`` of ``u_ch2`` and ``u_ch3``, and the sample bus of three
  blocks at FF, as tabled above.
- The summed drop of VDD, 3.08%.
- The top's own registers sit 34 ps after the blocks' registers at SS and
  19 ps before them at FF.
- Not run: a four-state simulation of the top, and a test of the lockup
  latches at RTL, where the channels leave ``scan_in`` unread (the scan
  shift on the netlist covers every hop).
