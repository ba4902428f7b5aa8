Closing run
===========

The committed flow of b690d0c from a clean build folder to GDS at 8 threads,
from a copy of that commit, then the whole sign-off run and the project's own
checks. The stages took 45 minutes. The first sign-off run failed only on the
two pending rows for hold at FF, which had nothing left to hold. With the rows
removed (the commit after b690d0c), a second sign-off run on the same database
gave:

.. code-block:: text

   SIGNOFF PASS seg_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks on the routed database:

.. code-block:: text

   SCAN SHIFT PASS: 32 chains of 275 to 276 flops, 292 bits shifted into each
   FOUR-STATE PASS: no unknown output in 204 cycles after reset
   52091 cells: SLVT 13.8%, LVT 25.4%, RVT 60.8%
   outline 215.136 by 176.040 um, notch 71.712 by 88.020 um, utilization 54.3% of 30720 um2
   floorplan check: 0 failures

Reading the constraints after the wire estimate at global route cleared the
scan-input hold miss of run 09. The second hold pass at global route found
nothing to repair, since hold stood at its 10 ps margin after legalization in
this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placement
     - 48,761
     - +31.9
     - -0.1
   * - clock tree
     - 51,783
     - +21.0
     - +9.8
   * - global route
     - 52,091
     - +26.2
     - +10.0
   * - final, flow's own timing
     - 52,091
     - +16.9
     - +1.5
   * - sign-off, ``func``
     - 52,091
     - +16.9
     - +1.5
   * - sign-off, ``shift``
     - 52,091
     - +577.3
     - +1.8

Global route had no overflow (21.6% of the resources, M3 the fullest), and
detailed routing ended with 0 violations. Sign-off gave 8,074.3 um2 of cell
area, IR drop 1.52% on the worst rail, 66.4 mW at TT on the workload with
0.92 mW of leakage, and 0 DRC violations outside the stock rules.

Detailed routing took about 8 ps of hold at FF, from +10.0 ps at global route
to +1.5 ps. That leaves little against the 4 to 6 ps by which hold inside a
block can read worse in the chip's flat timing. Raising the hold margin, or a
hold ECO on the routed database to a margin, was not tried in this run. The
10 worst endpoints of each path group on the routed database with its
extracted parasitics (``flow/worst_paths.tcl``: setup in ``func`` at SS, hold
in both modes at FF) are in ``paths_10.txt``. The worst setup paths end in the
jitter delay line and the crosstalk sum. The worst hold paths are the AHB
write-data inputs and scan inputs.
