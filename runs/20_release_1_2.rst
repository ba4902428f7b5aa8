Release runs of 1.2
===================

Every configuration was judged with ``signoff run --release`` from this
checkout, with the lock beside it and against its rows in
``runs/signoff.csv``. Release 1.0 and the compact derivative ran ``make
signoff SIGNOFF_FLAGS=--release`` from commit bc14639 on the build folders
of runs 13 and 15, where every stage was skipped on unchanged inputs. B0
ran the same from commit 512f71f on the build of run 17. B1 was judged
with ``signoff run --release`` from commit 0c7fae1 on its second routing,
and failed ``routing`` and ``drc`` on six corner spacings (run record 18).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Own checks
   * - ``seg_channel``
     - SIGNOFF PASS
     - 29
     - 15 of 15 steps
   * - ``seg_channel_recovered``
     - SIGNOFF PASS
     - 30, ``frozen`` among them
     - (same run)
   * - ``seg_channel_compact``
     - SIGNOFF PASS
     - 29
     - 15 of 15 steps
   * - ``seg_channel_compact_recovered``
     - SIGNOFF PASS
     - 30, ``frozen`` among them
     - (same run)
   * - ``seg_channel_b0``
     - SIGNOFF PASS
     - 29
     - 14 of 15 steps, ``integration_tables`` failed
   * - ``seg_channel_b0_recovered``
     - SIGNOFF PASS
     - 30, ``frozen`` among them
     - (same run)
   * - ``seg_channel_b1``
     - SIGNOFF FAIL
     - 28, ``routing`` and ``drc`` open
     - run by hand, all passed (run record 18)

Leakage at SS went from 1.799 to 1.049 mW for release 1.0 and from 1.799 to
1.029 mW for the derivative, as in run 16, and from 1.803 to 1.057 mW for
B0. B0's own checks passed but one: the scan shift through all 32 chains
on both netlists, the four-state simulation, the Vt shares, the floorplan
check with the spare grid, and leakage at SS. ``integration_tables`` failed
because no tables of B0 are committed, since their generator's cross-check
found the views' hold in ``shift`` at TT 2.1 ps from sign-off's (README,
Status).

Several sign-off runs and a detailed route shared the machine at first. The
kernel stopped three processes for lack of memory: one tile of the routing
check of the compact rebuild (run 19), whose check then reported an error,
and the first sign-off run of B1, which ended without a verdict. Both were
run again with fewer jobs beside them.
