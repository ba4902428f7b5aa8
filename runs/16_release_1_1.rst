Release runs of 1.1
===================

Both outlines were run with ``make signoff SIGNOFF_FLAGS=--release`` from
this checkout at commit c2e1035, with the lock beside it, side by side on 8
threads each. Release 1.0 used the build folder of run 13
(``BUILD_DIR=build/back/run13``), the derivative that of run 15
(``VARIANT=compact SYNTH_BUILD_DIR=build/back/run13``). Every sign-off
configuration was judged against its lock and its rows in
``runs/signoff.csv``.

Release 1.0
-----------

``flow/final.tcl`` had changed after the release run from b177a82, so the
final stage ran again on run 13's routed database (386 s). It gave the same
DEF, since the GDS stage that hashes the DEF was skipped on unchanged
inputs. The new SPEF made the leakage ECO run again (896 s). Its DEF was
unchanged as well, and its final report read +5.1 ps of setup at SS in the
lanes (``near_q`` into the neighbour lane's sum), as in run 13. The views were
written again (971 s).

.. code-block:: text

   SIGNOFF PASS seg_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seg_channel_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   15 passed, 0 failed

Sign-off took 873 s and 787 s. The figures that ``record`` compares (setup,
hold, power, area, cells, wire length, bench) equal those of run 13.

Compact derivative
------------------

Every stage of the derivative was skipped on unchanged inputs, from the
copied netlist through the hold ECO, the leakage ECO and the views. The
integration tables had been remade from the signed-off recovered database
of run 15 in c2e1035, and the step that remakes them from the build and
compares them passed.

.. code-block:: text

   SIGNOFF PASS seg_channel_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seg_channel_compact_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 32 chains of 275 to 276 flops, 292 bits shifted into each
   51525 cells: SLVT 2.5%, LVT 4.3%, RVT 93.2%
   outline 150.984 by 192.240 um, notch 71.712 by 88.020 um, utilization 75.6% of 21976 um2
   15 passed, 0 failed

Sign-off took 1,000 s and 1,125 s. The scan shift passed on the frozen and
the recovered netlists of the fixed hold ECO, so the first ECO's shift of
run 15 is no longer the only evidence.

Leakage at SS was run for the first time on the derivative, with the
workload activity of the frozen configuration's sign-off:

.. list-table::
   :header-rows: 1

   * - Leakage
     - Frozen
     - Recovered
   * - At TT, sign-off (SRAMs 0.773 mW)
     - 0.923 mW
     - 0.803 mW
   * - Standard cells at TT
     - 0.150 mW
     - 0.029 mW
   * - At SS, ``make leakage-ss`` (SRAMs as at TT)
     - 1.799 mW
     - 1.029 mW

The SRAM views are typical only, so their share is the same at both
corners. The derivative's recovered leakage at SS is 20 uW under release
1.0's (1.049 mW), and its standard cells leak 0.029 mW at TT against 1.0's
0.033 mW.

Clean rebuild
-------------

To show that the committed files rebuild release 1.0, a fresh clone of
c2e1035 with the lock beside it and an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` on 8 threads, in 152 minutes (detailed
route 66). Every database, DEF and netlist from synthesis to the recovered
design was byte-identical to run 13's, and the SPEFs differed only in their
date lines.

.. code-block:: text

   SIGNOFF PASS seg_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seg_channel_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   15 passed, 0 failed

The derivative was rebuilt in the same clone through global route, which
is as far as the time allowed. Its databases through the clock tree were
byte-identical to run 15's, and its global-route reports (timing, slew,
overflow) were equal. The global-route database differed in its bytes, but
a comparison of instances, placements, connections and route guides, made
with a scratch OpenROAD script, found no difference.

Not run
-------

The derivative was not rebuilt from detailed route onwards, so its
detailed route, hold ECO and sign-off rest on the build folder of run 15.
