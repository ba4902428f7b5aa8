Leakage recovery trial
======================

The leakage-recovery ECO (``make recover``, scripts in ``eco/``) was run on a
copy of the run6 database (``build/back/run6/6_final.*``, the flow before the
closing run) in ``build/eco_dev``, with 3 threads, and the result was judged
by ``signoff run signoff/seg_channel_recovered.toml -D build=build/eco_dev``.
The stage took 316 to 372 s in three runs on the shared machine, 250 to
300 s of it in the swap rounds, and every run gave the same swaps. The
closing run's database has not been through the ECO yet.

Result
------

The ECO swapped 16,876 cells in ten rounds and sent 2,041 back. SLVT to RVT
took 5,712 cells, SLVT to LVT 10, and LVT to RVT 11,154, of which 8,284 were
``SDFHx1`` scan registers and 2,330 buffers. Sign-off's ``frozen`` check
found no change to ports, pins, pin order, outline, placement, clock tree,
logic or any layer from V0 to V9 (``cells_resized`` 16,876, nothing added,
removed, moved or rerouted). Apart from the cell names, the DEF and the SPEF
written after the swaps are identical to run6's.

.. list-table::
   :header-rows: 1

   * - Figure
     - run6 (``build/back/signoff_run6``)
     - Recovered (``build/eco_dev/so``)
   * - Leakage at TT, sign-off's power check
     - 0.923 mW
     - 0.805 mW
   * - of it standard cells (``power/instances.tsv``)
     - 0.150 mW
     - 0.032 mW
   * - Leakage at SS, own report (below)
     - 1.799 mW
     - 1.044 mW
   * - of it standard cells
     - 1.026 mW
     - 0.271 mW
   * - Total power at TT, workload
     - 66.39 mW
     - 65.88 mW
   * - SLVT, LVT, RVT share of 52,093 cells (``flow/vt_shares.py``)
     - 13.8%, 25.4%, 60.8%
     - 2.8%, 4.1%, 93.1%
   * - Setup, ``func`` SS
     - +16.1 ps
     - +5.1 ps
   * - Setup, ``shift`` SS
     - +576.1 ps
     - +590.3 ps
   * - Hold, ``func`` FF
     - -1.1 ps
     - +1.5 ps
   * - Hold, ``shift`` FF
     - -1.1 ps
     - +1.4 ps
   * - Hold, ``func`` TT and SS
     - +1.8 ps, +5.3 ps
     - +7.0 ps, +13.2 ps
   * - Worst data slew at SS
     - 306.5 ps
     - 307.5 ps
   * - Clock-pin slew at TT
     - 31.5 ps
     - 31.3 ps

The SS figures come from ``eco/leakage.tcl``, which reads the database and
its SPEF with the SS Liberty (``read_corners ss`` of ``flow/kit.tcl``), sets
the pin activity of run6's sign-off workload
(``build/back/signoff_run6/activity/activity.tcl``) and runs
``report_power``. The same script at TT gives 0.9230 and 0.8050 mW, against
sign-off's 0.9231 and 0.8050 mW. The macros have a typical view only, so
their 0.773 mW is the same at every corner and the SS totals are estimates.

Sign-off of the recovered database passed every check but ``record``:

.. code-block:: text

   PASS  frozen       26 of 26 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for seg_channel_recovered: run once with --record, and commit it
   SIGNOFF FAIL seg_channel_recovered (not signed off): 29 passed; failed: record

The hold misses at ``scan_in[4]`` that run6 left open are met here, because
the capture register ``u_victim.word0[55]_reg`` went to RVT. That is a side
effect of the swaps, not a fix of its cause.

What stopped the swaps
----------------------

The undone cells by the unit of the path or pin that stopped them, from
``reports/7_recovered_eco.txt``:

.. code-block:: text

   gen_group[*]             982
   u_jitter                 316
   u_regbank                291
   u_xtalk_sum              237
   u_xtalk_tables           167
   top                      27
   u_ahb_slave              15
   u_victim                 6

   84  setup      u_regbank.cmd_addr[6]_reg/QN -> u_regbank.ack_rdata[0]_reg/D
   54  setup      u_regbank.cfg_jit_shift[1]_reg/QN -> u_jitter.whole_q[2][0]_reg/D
   46  setup      u_xtalk_tables.words[232]_reg/QN -> u_xtalk_sum.gen_sample[29].front_q[9]_reg/D
   46  setup      gen_group[2].u_group.victim_q4[3]_reg/QN -> gen_group[2].u_group.gen_lane[2].u_lane.total_q[4]_reg/D
   28  electrical u_xtalk_tables.words[4]_reg/SI

At the end, 134 lane endpoints (the interpolation multiply and the delay
into ``total_q``), 63 jitter endpoints and 25 crosstalk-sum endpoints lie
within 30 ps of setup. These hold the 1,461 cells that are still SLVT.
Rounds 1 and 2 were stopped mostly by slew. A weaker RVT driver took pins up
to 47 ps over the 320 ps limit before the cells were sent back.

The delay estimate that ranks the cells counts each cell alone, so a round
can spend the slack of one path several times over. Round 8 reached
-173.9 ps at ``gen_group[2].u_group.victim_q4[3]_reg`` before 996 cells were
sent back. The undo keeps the margins, but a cell sent back is never tried
again, and a smaller round near the end would recover somewhat more.

Port budget reference
---------------------

In the first two trials every round's hold check failed at ``scan_in[4]``
and ``scan_in[5]`` with no swapped cell near the path, and the whole round
was sent back. The cause was the register that ``at_mean_arrival`` chose for
the port budgets. When registers on its leaf clock net went to RVT, the net
got lighter, its clock arrived earlier, and every input budget of that clock
moved with it. The cells that share a net with that register, in either
mode's session, are now left as they are, and no round was sent back whole.

Checks on bad inputs
--------------------

- The leakage goal of ``signoff/seg_channel_recovered.toml`` was run on
  run6's unrecovered files copied as ``7_recovered.*``
  (``build/eco_dev/bad``, ``--only bench,placement,power,goals``, out folder
  ``build/eco_dev/so_bad``). It failed as intended:
  ``fail leakage_power_mw: 0.92308 (at most 0.9)``.
- ``eco/write.tcl`` was given a swap list whose first line names the wrong
  starting master (``build/eco_dev/badswap``). It stopped with
  ``swap _43648_ from INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL does not match
  the database``, exit 1, and wrote nothing.
- The ECO's own margin check failed on real misses in nine of the ten
  rounds and sent those cells back (above).
- ``make recover`` run a second time with nothing changed skipped both
  stages (``inputs unchanged``).

Not done or not checked
-----------------------

- ``runs/signoff.csv`` has no row for ``seg_channel_recovered``, so
  ``record`` fails until a run with ``--record`` is committed.
- The goal's bound of 0.900 mW comes from run6's 0.923 mW. It must be checked
  against the closing run's own unrecovered figure.
- The electrical parser in ``eco/session.tcl`` was only seen to read real
  violators. A line that it cannot read stops the ECO, but no such line has
  been fed to it.
- The ECO times each mode in its own OpenROAD session, since this OpenSTA
  crashed with both modes in one session. Each session loads SS, TT and FF,
  and the port budgets' reference register is chosen over all three, while
  sign-off chooses it one corner at a time. The 5 ps margins cover the
  3.9 ps gap seen so far, but it has not been measured for the recovered
  database alone.
- Gate-level simulation and the equivalence proof passed in sign-off. The
  project's own scan-shift simulation was not run on the recovered netlist.
