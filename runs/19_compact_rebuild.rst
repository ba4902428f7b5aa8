Clean rebuild of the compact derivative
=======================================

A fresh clone of commit e6ee802 in its own folder, with an empty build
folder, ran ``make signoff VARIANT=compact THREADS=8``, the thread count of
run 15. It synthesized release 1.0 there first. Its detailed route was held
back while B0's ran, since two detailed routes do not fit in memory
together, and was started again from the stored global route.

.. list-table::
   :header-rows: 1

   * - Stage output
     - Against run 15
   * - ``1_synth``, ``2_floorplan``, ``3_1_global_place``, ``3_place``,
       ``4_1_cts``, ``4_cts`` databases
     - byte-identical
   * - ``5_1_grt.odb``
     - differs in its bytes, with the same log and reports
   * - ``5_route.odb``
     - byte-identical, after the same 7 router iterations (9,430, 1,543,
       1,142, 13, 2, 2, 0 violations)
   * - ``5_2_hold``, ``6_final`` and ``7_recovered`` databases, DEFs and
       netlists
     - byte-identical
   * - ``6_final.gds`` and ``7_recovered.gds``
     - equal layouts (KLayout's ``LayoutDiff``); the bytes differ only in
       the dates that each GDS structure carries

The first stage whose output differs is global route. Its database is 40
bytes longer than run 15's, and the first difference is the length of a
list of object numbers, 2,258 against 2,257, after which every byte is
shifted. The instances, placements, connections and routing guides are
equal (run 16), and the detailed router, which starts from that database,
wrote the same database byte for byte, so the difference is state that the
global router stores and nothing later reads. Its cause inside the router
was not traced. The figures of the compact derivative in the README are
those of this rebuild.

Its leakage ECO took 13.5 minutes and its views 12.3 minutes. The first
sign-off run of the frozen database ended with an error in ``routing``: the
kernel stopped one tile of the check for lack of memory (``openroad exited
with -9``) while four other sign-off runs and a build shared the machine.
The run was started again with fewer jobs beside it.

The second run, with ``make signoff VARIANT=compact`` in the clone, gave:

.. code-block:: text

   SIGNOFF PASS seg_channel_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seg_channel_compact_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   15 passed, 0 failed

``record`` passed on both against run 15's rows, and leakage at SS went
from 1.799 to 1.029 mW as in run 16, so the compact derivative's figures in
the README are those of this rebuild.
