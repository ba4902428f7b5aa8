Compact derivative to sign-off
==============================

The compact derivative was built from a clean build folder on 8 threads
with ``make final VARIANT=compact`` (commit bdef23c to detailed route, then
6cfaa05 for the hold ECO and the final stage), starting from release 1.0's
netlist in ``build/back/run13``. Global route and detailed route ran with
other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Clock tree (region tree) and its repair
     - 11
     - 1,158 hold buffers, ``clk_smp`` skew 50.5 ps at SS
   * - Global route and repair
     - 19
     - 0 overflow, setup +16.1 ps, hold +10.0 ps
   * - Detailed route
     - 101
     - 0 violations after 7 iterations (14,753, 1,918, 1,335, 16, 2, 2, 0)
   * - Final, before the hold ECO
     - 7
     - setup +9.2 ps, hold -2.2 ps at FF on one endpoint

Detailed routing took 93 minutes in the router, against 73 for release 1.0
on this machine. The third iteration ended at 1,335 violations where 1.0 had
692, and the router needed three more iterations, in the channel and the
arm, which are the parts with the highest global-route usage
(``runs/compact/congestion_grt.png``).

Hold
----

The flow's final report gave one hold miss at FF, from ``scan_in[29]`` to
the first flop of chain 29:

.. code-block:: text

   Startpoint: scan_in[29] (input port clocked by clk_smp)
   Endpoint: gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg
   142.8 ^ gen_group[1].u_group.gen_lane[7].u_lane.sample[2]_reg/CLK (reference register, arm)
   179.3   data arrival time
   169.4 ^ gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/CLK (east)
    -2.2   slack (VIOLATED)

The input delay counts from the reference register that sits nearest the
mean arrival, in the arm, while the flop behind the scan input is clocked
26.6 ps later in the east part of the bar, whose tree is deeper. The 10 ps
of hold margin at global route did not cover the wires of detailed routing.

The fix is a scripted ECO on the routed database (``eco/hold.tcl``, stage
``5_2_hold`` of the compact variant). A first version repaired hold with a
5 ps margin by inserting buffers. It inserted two, but the incremental
detailed route after them routed the whole block again (230,072 vertical
wires in track assignment, 24 GB), and it was stopped after 16 minutes,
since it would have taken as long as the first detailed route.

The second version (commit 1ec5df3) changed no wire. For every register
whose hold slack at FF was under the 5 ps margin, it swapped the register's
leaf clock buffer to the SLVT flavour of the same footprint. It swapped two,
and the flow read +0.1 ps of hold and +9.2 ps of setup.

.. code-block:: text

   hold -2.2 ps at gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI: clkbuf_leaf_90_clknet_root_east7169_regs to BUFx8_ASAP7_75t_SL
   hold 3.9 ps at gen_group[3].u_group.gen_lane[6].u_lane.crosstalk_q2[5]_reg/SI: clkbuf_leaf_122_clknet_root_east7169_regs to BUFx8_ASAP7_75t_SL
   hold ECO: worst hold 0.1 ps, worst setup 9.2 ps

Sign-off of that database
-------------------------

The leakage ECO then swapped 15,032 cells, and both configurations were run
with ``--record`` (build folders ``build/signoff/seg_channel_compact`` and
``..._recovered``):

.. code-block:: text

   SIGNOFF FAIL seg_channel_compact (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical
   SIGNOFF FAIL seg_channel_compact_recovered (not signed off): 25 passed; failed: routing, drc, lvs, electrical

.. code-block:: text

   fail hold/func/FF: -0.000466 ns (at least 0), scan_in[29] to gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI
   fail slew/func/SS: 2 pins over; worst _80937_/B 0.3208 ns (at most 0.32), _80938_/A2 0.3208 ns (at most 0.32)
   fail rule/V1.M2.EN.2: 19919 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail rules/Corner_Spacing/M3: 3290 in .../routing/violations.txt
   fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS

The DRC and routing failures come from the ECO itself. It wrote the database
after ``extract_parasitics``, which drops the router's patches, as the
comment in ``flow/final.tcl`` already says. The final DEF had 426 ``RECT``
patches where release 1.0's has 88,050. The missing GDS shapes are taken to
be the same cause, which only a sign-off of the fixed database can show.
The hold miss is the flow's +0.1 ps read by sign-off, and the SLVT leaf
buffer had bought only 2.5 ps. The slew miss is sign-off's extraction
reading 0.8 ps more than the flow's on one net.

Everything else passed. In the recovered configuration, ``slack`` (42 of
42), ``frozen`` (26 of 26) and the leakage goal passed: leakage at TT went
from 0.923 to 0.806 mW, setup at SS from +9.2 to +6.5 ps, and hold at FF
from -0.5 to +2.9 ps in func and from +0.2 to +3.4 ps in shift. IR drop was
1.14% on VDD and 2.58% on VSS. The project's own checks passed on both
databases: scan shift through all 32 chains, the Vt shares, the floorplan
check and utilization, and the four-state run.

The fix
-------

The third version (commit 0327bf8) chooses its swaps in one session and
applies them to the routed database, as it was, in a second session. A
register under the margin gets the lowest clock buffer above it that is
not SLVT yet swapped, one level more in each of up to four rounds, and
drivers within 2% of their slew limit at SS are swapped too.

It made seven swaps. The one scan input needed four levels of the east
part's tree, which clocks that part about 6 ps earlier at FF, and the two
drivers near their slew limit were a buffer and a table register:

.. code-block:: text

   round 0, hold -2.2 ps at gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI: clkbuf_leaf_90_clknet_root_east7169_regs BUFx8_ASAP7_75t_SL
   round 1, hold 0.1 ps at gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI: clkbuf_5_21_0_clknet_root_east7169_regs BUFx12_ASAP7_75t_SL
   round 2, hold 2.6 ps at gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI: clkbuf_2_2_0_clknet_root_east7169_regs BUFx12_ASAP7_75t_SL
   round 3, hold 4.5 ps at gen_group[2].u_group.gen_lane[2].u_lane.level_y_q[7]_reg/SI: clkbuf_0_clknet_root_east7169_regs BUFx12_ASAP7_75t_SL
   slew 320.84 ps at _80937_/B: place6000 BUFx6f_ASAP7_75t_SL
   slew 316.68 ps at place5397/A: {u_xtalk_tables.words\[87\]_reg} SDFHx1_ASAP7_75t_SL
   hold ECO: 7 swaps, worst hold 5.9 ps, worst setup 9.2 ps

The final stage of that database reads +9.2 ps of setup at SS and +5.2 ps of
hold at FF, and its DEF has 88,704 patches (``RECT``), as many as release
1.0's.

The sign-off of that database, run from this checkout with the lock beside
it and ``--record`` (``build/signoff/seg_channel_compact_2``), passed:

.. code-block:: text

   SIGNOFF PASS seg_channel_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same database, started before the pending list was
emptied, failed only on the pending rows under which nothing failed any
more. Sign-off read setup +9.2 ps at SS in func, hold +5.4 ps at FF in func
and +4.7 ps in shift, 74.4 ps of ``clk_smp`` skew, 2.58% of IR drop (VSS),
and 0.923 mW of leakage at TT.

The leakage ECO then swapped 16,840 cells of the fixed database, and the
recovered configuration passed as well
(``build/signoff/seg_channel_compact_recovered``):

.. code-block:: text

   SIGNOFF PASS seg_channel_compact_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Recovered
   * - Setup, func, SS
     - +9.2 ps
     - +5.4 ps
   * - Hold, func, FF
     - +5.4 ps
     - +8.1 ps
   * - Hold, shift, FF
     - +4.7 ps
     - +7.6 ps
   * - Leakage at TT
     - 0.923 mW
     - 0.803 mW
   * - SLVT, LVT, RVT shares
     - 14.0%, 25.5%, 60.5%
     - 2.5%, 4.3%, 93.2%
   * - IR drop, worst rail (VSS)
     - 2.58%
     - 2.58%
   * - Power at TT, workload
     - 65.07 mW
     - 64.56 mW

The units whose paths stopped the swaps are those left within a few ps of
the 5 ps setup margin in the ECO's own final report (``7_recovered.log``):
the lanes (+5.4 ps, ``near_q`` into the neighbour lane's sum), the jitter
delay line (+6.3 ps), the crosstalk sum (+7.5 ps) and the register bank's
read mux (+7.8 ps). Leakage at SS, the release runs with ``--release`` and a
scan shift of the fixed database's netlists were not run for run 15. The
release runs of :doc:`16_release_1_1` made them all on this build.
