Revision B0 with spare cells
============================

B0 was built with ``make views VIEW_SOURCE=7_recovered VARIANT=b0
SYNTH_BUILD_DIR=build/back/run13`` on 8 threads, from the stage scripts of
commit c84674b (the hold ECO from a1d0345). It takes the floorplan and the
global placement of run 13, which release 1.0's build folder holds, and
``flow/spares.py`` adds 61 clusters of 20 spare cells and a tie cell there,
1,220 cells and 148.5 um2 (specification, Floorplan, Spare cells). Every later
stage is release 1.0's script.

.. image:: b0/placed_spares.png

The placement picture shows the logic in grey and the clusters in blue.
Legalization moved the cells by 12,877 um in total (12,391 um in run 13) and
by 0.7 um at most after repair, and the floorplan check found every spare
within 6 um of its grid point and every register within 26.2 um of a
cluster.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Placement and repair
     - 4
     - 53,272 cells with the spares, no tie cell repaired on a spare
   * - Clock tree and repair
     - 10
     - as in run 13
   * - Global route and repair
     - 10
     - setup +20.9 ps, hold +10.0 ps (run 13: +26.2, +10.0)
   * - Detailed route
     - 83
     - 0 violations after 7 iterations (8,716, 987, 599, 7, 3, 3, 0)
   * - Final
     - 8
     - setup +10.9 ps, hold -2.8 ps at FF at one endpoint
   * - Hold ECO and final again
     - 15
     - setup +10.9 ps, hold +3.6 ps
   * - Leakage recovery
     - 23
     - 16,831 swaps, SLVT 3.0%, RVT 93.2%

Detailed routing ran beside other jobs and, for five minutes, beside the
compact derivative's detailed route, which was stopped.

Hold
----

The flow's final report gave one miss at FF, on the same input as in
release 1.0 and the compact derivative:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk_smp)
   Endpoint: u_xtalk_tables.host_pick_q[0]_reg
   174.3 ^ u_xtalk_sum.gen_sample[1].back_q[6]_reg/CLK (reference register)
   225.3   data arrival time
    -2.8   slack (VIOLATED)

Release 1.0 met it by 1.7 ps. In B0 the spares moved the placement a little,
and the first flop of chain 5 is clocked 4.5 ps later. B0 therefore takes
the compact derivative's hold ECO on the routed database (stage
``5_2_hold``), which clocks the flops under 5 ps of margin earlier by
swapping buffers above them to SLVT and changes no wire. It swapped 10
buffers, three of them on the ``clk_fab`` trunk for ``req_wdata``, and left
hold at +3.9 ps and setup at +10.9 ps in its own timing.

Sign-off
--------

Both configurations were run from commit a1d0345, with the lock beside
them, with ``--record`` since they had no rows in ``runs/signoff.csv``.
A first attempt with ``--release --record`` was refused by the command
(``CI and releases compare figures with the record``).

.. code-block:: text

   SIGNOFF PASS seg_channel_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8220.4 wire_length_um=4.6105e+05 power_mw=66.406 setup_slack_ns=0.010947 hold_slack_ns=0.003689

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - B0
   * - Setup, ``func``, SS
     - +16.9 ps
     - +10.9 ps
   * - Hold, FF
     - +1.5 ps
     - +3.7 ps
   * - Cell area
     - 8,074 um2
     - 8,220 um2
   * - Leakage at TT, workload
     - 0.923 mW
     - 0.924 mW
   * - Power at TT, workload
     - 66.39 mW
     - 66.41 mW
   * - Static drop, worst rail
     - 1.51%
     - 1.51%
   * - Utilization over the L
     - 54.3%
     - 54.8% (54.3% without the spares)

The worst setup paths at SS are those of release 1.0, from
``cfg_jit_shift`` into the jitter delay line. The spares are tied and
unclocked, so the logic checks (``equiv``, ``structure``, ``crossings``)
needed no entry for them, and ``constrained`` found nothing untimed.

The project's own checks of ``make signoff VARIANT=b0`` (commit a1d0345) passed
on both netlists: the scan shift through all 32 chains, the four-state
simulation, the Vt shares, and the floorplan check with the spare grid.
