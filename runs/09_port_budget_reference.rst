Port budgets chosen without wires
=================================

The same flow as run 08 with the second electrical repair at global route,
again from ec9f2c6 with the edits of c3f43fc in the work tree. The stages took
51 minutes.

Sign-off lines:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.001096 ns (at least 0), scan_in[4] to u_victim.word0[55]_reg/SI; 1 of 19051 endpoints miss
           fail hold/shift/FF: -0.001091 ns (at least 0), scan_in[4] to u_victim.word0[55]_reg/SI; 1 of 19049 endpoints miss
   SIGNOFF FAIL seg_channel (not signed off): 25 passed; failed: rtl, slack, clocks, electrical

The capacitance miss of run 08 was gone. ``rtl``, ``clocks`` and
``electrical`` failed only because their pending rows had nothing left to
hold, so those rows were removed.

The scan input misses hold by 1.1 ps. Its input delay counts from the port
register with the latest clock, which the constraints choose when they are
read. Global route read them before the wires were estimated, so the flow
repaired against a register a few ps off the one that sign-off chooses on the
extracted design. Global route now reads the constraints after the estimate.

Hold at FF after global route was 2.3 ps, although hold repair had ended at
its 10 ps margin. The worst path then was an internal one, from the staging
registers of ``u_regbank`` to ``u_xtalk_tables.write_data_q[219]_reg``.
Legalization moved the repair's buffers by up to 19 um. The cause was not
pinned down, so global route now repairs hold a second time after
legalization and the incremental route.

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
     - 52,093
     - +24.6
     - +2.3
   * - final, flow's own timing
     - 52,093
     - +16.1
     - +2.8

Sign-off gave setup +16.1 ps in ``func`` at SS, IR drop 1.52% with the
denser M8 and M9 straps, power 66.4 mW, 0 DRC violations outside the stock
rules, and 8,074.2 um2 of cell area. The worst setup paths ran from
``u_regbank.cfg_jit_shift[1]_reg`` into the jitter delay line.
