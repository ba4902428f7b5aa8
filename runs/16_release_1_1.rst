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
inputs. The new SPEF made the leakage ECO run again (896 s). Its final
report equals run 13's (worst setup +5.1 ps in the lanes, ``near_q`` into
the neighbour lane's sum), and its DEF was unchanged as well. The views were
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

Not run
-------

The 1.0 design was not rebuilt from synthesis, since its stages up to
routing have unchanged inputs since run 13. The runs of this record took
the netlist, the routed databases and the views from the build folders of
runs 13 and 15.
