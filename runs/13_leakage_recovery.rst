Leakage recovery on the closing database
========================================

The closing database was rebuilt on a new machine from a copy of c398e9b
(``make final``, 8 threads, build folder ``build/back/run13``). Its stages
took 110 minutes, 73 of them in detailed routing, with two other jobs on the
machine. Its final timing report and its sign-off figures equal run 10's, so
the frozen design is the one that run 10 signed off. ``flow/signoff.sh`` from a copy of 995628b then ran on the
same folder. The stages of the frozen design were skipped on their unchanged
inputs, apart from the placement and GDS pictures. The leakage ECO, the
views, both sign-off runs and the project's own checks followed.

.. code-block:: text

   SIGNOFF PASS seg_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL seg_channel_recovered (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``record`` failed only because ``runs/signoff.csv`` had no row for the
recovered configuration. A second run of the recovered configuration with
``--record`` (``build/back/signoff_run13_recrec``) wrote the rows and gave:

.. code-block:: text

   SIGNOFF PASS seg_channel_recovered: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Result
------

The ECO swapped 16,798 cells in ten rounds, in 602 s with 3 threads: LVT to
RVT 11,141, SLVT to RVT 5,641 and SLVT to LVT 16. Sign-off's ``frozen`` check
found no change to ports, pins, pin order, outline, placement, clock tree,
logic or any layer from V0 to V9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``signoff_run13``)
     - Recovered (``signoff_run13_rec``)
   * - Leakage at TT, sign-off's power check
     - 0.923 mW
     - 0.806 mW
   * - of it standard cells (``power/instances.tsv``)
     - 0.150 mW
     - 0.033 mW
   * - Leakage at SS (``make leakage-ss``)
     - 1.799 mW
     - 1.049 mW
   * - of it standard cells
     - 1.026 mW
     - 0.276 mW
   * - Total power at TT, workload
     - 66.39 mW
     - 65.88 mW
   * - SLVT, LVT, RVT share of 52,091 cells (``flow/vt_shares.py``)
     - 13.8%, 25.4%, 60.8%
     - 2.9%, 4.1%, 93.0%
   * - Setup, ``func`` SS
     - +16.9 ps
     - +5.1 ps
   * - Setup, ``shift`` SS
     - +4,691 ps
     - +4,688 ps
   * - Hold, ``func`` FF
     - +1.5 ps
     - +1.7 ps
   * - Hold, ``shift`` FF
     - +1.8 ps
     - +1.7 ps
   * - Worst data slew at SS
     - 300.9 ps
     - 314.8 ps
   * - Port skew, ``clk_smp`` at SS
     - 43.7 ps
     - 43.7 ps
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.52%
     - 1.07%, 1.51%

The macros have a typical view only, so their 0.773 mW of leakage is the same
at every corner and the SS figures are estimates. ``make leakage-ss`` reads
each database and its SPEF with the SS Liberty and the activity that the
frozen design's sign-off run wrote for the workload.

What stopped the swaps
----------------------

From ``reports/7_recovered_eco.txt``, the cells sent back by the unit of the
path or pin that stopped them, and the setup paths left within 30 ps:

.. code-block:: text

   gen_group[*]             1020
   u_jitter                 351
   u_xtalk_sum              310
   u_regbank                272
   u_xtalk_tables           159

   gen_group[*]     96 endpoints, worst 5.1 ps  ...gen_lane[3].u_lane.near_q[1]_reg/QN -> ...gen_lane[4].u_lane.sum_q[12]_reg/D
   u_xtalk_sum      24 endpoints, worst 6.2 ps  u_xtalk_tables.words[250]_reg/QN -> u_xtalk_sum.gen_sample[31].front_q[9]_reg/D
   u_jitter         70 endpoints, worst 6.3 ps  u_regbank.cfg_jit_shift[1]_reg/QN -> u_jitter.delay_q[2][2]_reg/D
   u_regbank         8 endpoints, worst 6.5 ps  u_regbank.execute_reg/QN -> u_regbank.gen_staging[6].u_gate.u_icg/ENA

The interpolation multiply and the delay into ``total_q`` in the lanes, the
jitter delay line and the crosstalk sum hold the cells that stay SLVT, as
the specification expected. The register bank's read-data mux (``cmd_addr``
to ``ack_rdata``) stopped 107 swaps on two paths. It broke round 8 at
-181.7 ps, where the per-cell estimate spent the same slack several times
and 1,055 cells were sent back. Round 2 was stopped mostly by slew (46.6 ps over at ``_51919_/A``).

Hold at FF stands where the frozen design left it. The ECO keeps each
endpoint that started under its 5 ps hold margin from losing more, and the
port paths that start there (``scan_in[5]``, ``scan_in[11]`` and three bits
of ``ahb_hwdata``) end at +1.7 ps (``scan_in[5]``, sign-off) to +4.5 ps, or
above the margin.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 32 chains of 275 to 276 flops, 292 bits shifted into each     (6_final.v and 7_recovered.v)
   FOUR-STATE PASS: outputs at their reset values in 758 clk_smp and 51 clk_fab cycles, 20 registers read back
   52091 cells: SLVT 2.9%, LVT 4.1%, RVT 93.0%                                      (7_recovered.odb)
   outline 215.136 by 176.040 um, notch 71.712 by 88.020 um, utilization 54.3% of 30720 um2
   floorplan check: 0 failures                                                       (both databases)

``flow/leakage_split.py``, which splits sign-off's instance leakage, was
given a table whose leakage column held ``nan?`` and stopped with ``FAIL
/tmp/bad.tsv line 2: unparsed`` (exit 1).

The SS leakage step of ``flow/signoff.sh`` failed in this run, because it
called OpenROAD without the flow's environment. It is now ``make
leakage-ss``, and the figures above come from that target on the same
databases.

Not done
--------

- The setup and hold gap between the ECO's own timing and sign-off's was not
  measured separately for the recovered database. On this run the ECO's
  final report read +5.1 ps setup and +1.8 ps hold, and sign-off read
  +5.1 ps and +1.7 ps.
- A smaller last round, or trying again the cells that a round sent back,
  would recover somewhat more. Neither was tried.

Release run
-----------

``flow/signoff.sh`` of commit 09557d5 ran on the same build folder with
``SIGNOFF_FLAGS=--release``. The frozen design's stages, the ECO and the
views were skipped on their unchanged inputs (the views had been built by
``make views VIEW_SOURCE=7_recovered`` of the same files), and every other
step ran, in 44 minutes:

.. code-block:: text

   SIGNOFF PASS seg_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seg_channel_recovered: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   15 passed, 0 failed

The figures equal those above. The integration tables that the run made
from its own build equal the committed ``doc/integration_tables.rst``.

The timing summaries of the hand-off views (``views/timing/MODE/CORNER/
summary.rpt``, one OpenROAD session for each mode and corner, slack in ps):

.. code-block:: text

   func  ss  setup worst     5.1  ...gen_lane[3].u_lane.near_q[1]_reg/QN -> ...gen_lane[4].u_lane.sum_q[12]_reg/D
   func  ss  hold  worst    27.5  scan_in[10] -> u_xtalk_tables.words[77]_reg/SI
   func  tt  setup worst   261.4  gen_group[0].u_group.gen_lane[0].u_lane.carry_q[4]_reg/QN -> scan_out[9]
   func  tt  hold  worst    14.0  ahb_hwdata[9] -> u_ahb_slave.req_wdata[9]_reg/D
   func  ff  setup worst   314.7  frame_sync -> u_sequencer.sync_sampled_reg/D
   func  ff  hold  worst     1.7  scan_in[5] -> u_xtalk_tables.host_pick_q[0]_reg/SI
   shift ss  setup worst   591.4  smp_rst_n -> u_smp_reset.stage_reg/RESETN
   shift ss  hold  worst    27.3  scan_in[10] -> u_xtalk_tables.words[77]_reg/SI
   shift tt  setup worst   700.6  smp_rst_n -> u_smp_reset.stage_reg/RESETN
   shift tt  hold  worst    10.8  ahb_hwdata[9] -> u_ahb_slave.req_wdata[9]_reg/D
   shift ff  setup worst   755.7  smp_rst_n -> u_smp_reset.stage_reg/RESETN
   shift ff  hold  worst     2.0  scan_in[5] -> u_xtalk_tables.host_pick_q[0]_reg/SI

Every summary has no failing endpoint and no slew or capacitance violation.
The views' worst slacks include the recovery checks, which sign-off lists
apart, so ``shift`` setup reads 591.4 ps here against 4,688 ps for setup
alone in sign-off. Hold in ``shift`` at FF reads 2.0 ps against sign-off's
1.7 ps, because the views name one port-budget reference register for all
corners and sign-off picks one at each.

The frozen design itself was built from a clean folder by the flow of
c398e9b, not of 09557d5. The two differ in the flow's files only by the
colours of ``flow/layout_image.py``, which reran the placement stage to the
same database.
