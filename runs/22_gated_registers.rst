Gated registers timed in the views
==================================

B0's integration tables could not be generated because the views' worst
hold in ``shift`` at TT was 16.0 ps, against sign-off's 13.9 ps, and the
generator allows 2 ps (run record 21). Sign-off's worst path there ends at
the scan input of ``u_regbank.gen_staging[3].value[0]_reg``, behind the
clock gate of that staging word.

Cause
-----

The ASAP7 clock gate ``ICGx1_ASAP7_75t_R`` has three arcs from ``CLK`` to
``GCLK``. Two carry only the falling edge and have ``when`` conditions,
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. The third carries both edges
and has no condition. In ``shift``, ``scan_en`` holds every gate's ``SE``
at 1, so the first condition is true. OpenSTA then takes that conditional
arc and drops the unconditional one, so no rising edge reaches ``GCLK`` and
every register behind a gate is untimed. In ``func`` ``SE`` is 0 and
``ENA`` is not constant, so no condition is decided and every arc is kept.
The flow's own stages leave ``scan_en`` free and are not affected.

Fix
---

``flow/gate_liberty.tcl`` makes the views' constraint and timing sessions,
and the worst-path reports of ``make paths``, read copies of the sequential
libraries in which that arc has no condition. The copies are written into
the build folder, and the script stops if the number of arcs it changes is
not the number of clock gates in the library. Given a copy that it had
already changed, it stopped with ``0 conditional fall arcs for 10 clock
gates``.

A session with the views' settings on B0's recovered database, ``shift`` at
TT, before and after:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before
     - After
     - Sign-off
   * - ``u_regbank.gen_staging[3].value[0]_reg/SI``
     - no path
     - +13.92 ps
     - +13.9 ps
   * - ``u_xtalk_tables.words[879]_reg/SI``
     - +16.00 ps
     - +14.79 ps
     - +14.8 ps
   * - ``u_ahb_slave.req_wdata[1]_reg/D``
     - +16.89 ps
     - +15.68 ps
     - +15.7 ps

The second and third paths move too, because the reference register that
their input budgets count from now lies among registers whose clocks are
all timed. With the gated registers counted, the constraint sessions pick
the ``func`` reference register in ``shift`` as well.

The leakage recovery's ``shift`` session (``eco/session.tcl``) still reads
the kit's libraries, so it does not see the gated registers in ``shift``.
Changing it would change every recovered database. Its swaps only slow
cells, and sign-off times those registers.

Effect on the views
-------------------

Only ``shift`` changes. The timing models, written in ``func``, and the
``func`` constraints and reports are as before.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``shift`` reference register before
     - After
     - Slacks from the views that moved
   * - release 1.0
     - ``u_xtalk_sum.gen_sample[2].back_q[6]_reg``
     - ``u_xtalk_sum.gen_sample[6].front_q[6]_reg``
     - 8 of the AHB inputs' ``shift`` slacks, by 0.2 to 1.4 ps
   * - compact derivative
     - ``gen_group[0].u_group.gen_lane[1].u_lane.carry_q[9]_reg``
     - ``gen_group[0].u_group.gen_lane[1].u_lane.total_q[6]_reg``
     - 8 of the AHB inputs' ``shift`` slacks, by 0.1 to 1.5 ps
   * - B1
     - ``u_xtalk_sum.sums[48]_reg``
     - ``u_xtalk_sum.gen_sample[7].back_q[6]_reg``
     - 8 of the AHB inputs' ``shift`` slacks, by 0.1 to 1.3 ps

Every other figure of the tables, the sign-off figures among them, is as
before. The views' worst setup and hold slack of every mode and corner now
equal sign-off's to the 0.1 ps that the tables give, in every
configuration. ``runs/b0/paths.txt`` and ``runs/b1/paths.txt`` list
``u_regbank.gen_staging[3].value[0]_reg`` among the 10 worst hold paths in
``shift`` at FF (+5.7 ps).

Release runs
------------

Release 1.0's and the derivative's build folders were not on this machine,
so ``make recover`` and ``make recover VARIANT=compact`` rebuilt them from
the committed files on 8 threads, the derivative's detailed route held back
until release 1.0's had ended. Their final and recovered timing equal runs
13 and 15:

.. code-block:: text

   seg_channel          6_final      setup at ss: worst slack 16.9 ps   hold at ff: worst slack 1.5 ps
                        7_recovered  setup at ss: worst slack 5.1 ps    hold at ff: worst slack 1.7 ps
   seg_channel_compact  6_final      setup at ss: worst slack 9.2 ps    hold at ff: worst slack 5.2 ps
                        7_recovered  setup at ss: worst slack 5.4 ps    hold at ff: worst slack 8.0 ps

Before the full runs, ``signoff run --only slack,clocks,ir`` of each
recovered configuration gave the timing that the integration tables need,
in a folder of its own, and the tables were generated from it and
committed. Each configuration then ran ``make signoff`` with ``--release``
on 4 to 6 cores, up to three runs side by side:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Own checks
   * - ``seg_channel``, ``seg_channel_recovered``
     - e0d1603
     - SIGNOFF PASS, 29 and 30 checks
     - 15 of 15 steps
   * - ``seg_channel_compact``, ``seg_channel_compact_recovered``
     - 92a377f
     - SIGNOFF PASS, 29 and 30 checks
     - 15 of 15 steps
   * - ``seg_channel_b0``, ``seg_channel_b0_recovered``
     - 1f914e8, and again from 9f4280d
     - SIGNOFF PASS, 29 and 30 checks, both times
     - 15 of 15 steps, both times
   * - ``seg_channel_b1``
     - 886ca59, and again from b475998
     - SIGNOFF PASS, 30 checks, both times
     - 12 of 12 steps, both times

.. code-block:: text

   SIGNOFF PASS seg_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8074.3 wire_length_um=4.601e+05 power_mw=66.386 setup_slack_ns=0.016857 hold_slack_ns=0.001504
   SIGNOFF PASS seg_channel_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=65.881 setup_slack_ns=0.005076 hold_slack_ns=0.001712
   SIGNOFF PASS seg_channel_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8045.5 wire_length_um=4.3966e+05 power_mw=65.074 setup_slack_ns=0.009162 hold_slack_ns=0.004746
   SIGNOFF PASS seg_channel_compact_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=64.561 setup_slack_ns=0.005379 hold_slack_ns=0.00757
   SIGNOFF PASS seg_channel_b0_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=65.898 setup_slack_ns=0.005401 hold_slack_ns=0.003843
   SIGNOFF PASS seg_channel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=65.899 setup_slack_ns=0.002508 hold_slack_ns=0.003813

B0 and B1 ran a second time because a later commit renamed the run in
their tables' captions to the one that built each (17 and 21), and the
integration tables step compares the whole committed file below its
header. ``record`` passed in every run against the rows of
``runs/signoff.csv``.

Not run: the views were not read by any chip-level tool, and the
recovery's ``shift`` session was left as it is.
