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
