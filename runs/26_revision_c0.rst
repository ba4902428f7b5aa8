Revision C0: the request synchronizer cleared by the fabric reset
=================================================================

A write dropped by a fabric reset after ``u_req_sync`` had taken its
``req``, with ``clk_smp`` stopped before an access started, stayed in the
synchronizer, which has no reset. B1's ``idle`` was still high, since no
access had started, so the slave loaded the next transfer's address at its
accepting edge A0 and its write data at A0+1 while the held request could
still reach ``start``. When ``clk_smp`` ran again between A0 and A0+1, the
sample domain copied the new address and direction with the dropped write's
data and performed the access without ``ack``. A dropped write of
0x0000089A to ``JITTER`` followed by an arm in RUNNING became a write of 0
to ``ENABLE``: the channel stopped, the arm was then served from STOPPED,
and ``STATUS`` read ARMED. Releases 1.0 and 1.1, B0, and B1 as released in
1.2, 1.3 and 1.4 carry the fault.

Why a new layout
----------------

Only a clear that acts while ``clk_smp`` is stopped can empty the
synchronizer, and every wait in ``clk_fab`` leaves the slave's held buses
free to change under a request that the sample domain still holds. That
needs flops with an asynchronous clear, and B0's spare clusters hold only
``DFFHQNx1`` and gates. C0 is therefore B1's RTL with a further patch,
synthesized, placed and routed anew on B0's outline, ports and pins, with
spare cells, the routed hold ECO and leakage recovery as in B0.

Fix
---

``eco/c0_rtl.patch`` makes three changes on B1's RTL:

- ``u_req_sync`` becomes ``seg_sync_clear``, whose two flops are cleared by
  the slave's ``settle[0]`` (low from the first ``clk_fab`` edge that samples
  ``ahb_hresetn`` low to the edge that samples it high), ORed with
  ``scan_en``. ``req`` is low over the same edges and for four more, so the
  release meets a low input at both flops.
- The held command registers load at every ``clk_smp`` edge between
  accesses and hold from the edge that starts one, instead of loading at
  ``start``. They take the same value at the same edge as before.
- B1's ``idle`` synchronizer moves behind the wrapper ``seg_sync_fall``, and
  ``ID`` reads 0x53454732.

The first form kept the load at ``start``. The bench passed, but the
project's reset-crossing check failed it on the synthesized netlist, since
the cleared synchronizer output, which falls at any point of a ``clk_smp``
cycle, reached the 49 command registers through ``start``:

.. code-block:: text

   _00004_: asserted 1 by u_regbank.u_req_sync.q_reg, reset use 2, data use 52
     data use u_regbank.access_error_q_reg (D)
     data use u_regbank.cmd_addr[0]_reg (D)
   RESET-CROSSING FAIL: _00004_ reaches 52 data-use endpoints

A clear that lands on the edge that starts an access could then leave part
of the command unloaded. With the command loaded between accesses the
output reaches ``decode`` and ``ack`` as reset use and ``req_seen_low`` as
its one data use, and the check passes. Sign-off's crossing check, run on
both synthesized netlists, accepted the new reset entry for ``settle[0]``
and the clear named under the request synchronizer's ``gated_by``.

Bench
-----

``eco/c0_bench.patch`` adds 68 cases to the run ``abandoned_access``: the
write of 0x0000089A to ``JITTER`` dropped after ``clk_smp`` took ``req`` in
one or two flops and stopped, an arm accepted at the release edge or eight
edges later, and the first ``clk_smp`` edge from 2.2 ns before to 5.8 ns
after the arm's accepting edge in 0.5 ns steps. After each case ``STATUS``
must read RUNNING, ``CTRL`` 1 and ``JITTER`` 0 or 0x0000089A, and every
register is read after each sweep. The windows on B1's RTL, found with a
probe of ``start`` that is not part of the patch:

.. list-table::
   :header-rows: 1

   * - Flops holding ``req``
     - Start before A0
     - Start between A0 and A0+1 (fails on B1)
     - Start after A0+1
   * - one
     - -2.2 to -1.2 ns
     - -0.7 to 2.8 ns
     - 3.3 to 5.8 ns
   * - two
     - -2.2 to -0.2 ns
     - 0.3 to 3.8 ns
     - 4.3 to 5.8 ns

On B1's RTL the run fails at the first point of the middle window::

   BENCH FAIL: STATUS reads 00000001 after an arm in RUNNING (write dropped after 1 clk_smp edges,
   arm 0 clk_fab edges after the release, clk_smp again -0.7 ns after the arm)

On C0's RTL all 12 runs pass. The run takes 26 us of simulated time (11.7 us
before) and its watchdog is 40,000 ns. After each case only ``STATUS``,
``CTRL`` and ``JITTER`` are read, the registers that the held write could
reach, and no case lands a clear on the edge that starts an access, which
only a gate-level run with delays could place.

Layout
------

The build of commit e4ffed4 ran on 8 threads from an empty folder for C0.
Synthesis gave 48,389 cells, scan swap left the six flops with an
asynchronous clear and the falling-edge flop (``DFFLQx4``) out of the 8,817
scan flops, and the spares joined as 61 clusters of 20 cells. Timing at each
stage, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Time
   * - clock tree
     - +20.9 ps
     - +9.8 ps
     - 5 min
   * - global route
     - +20.0 ps
     - +10.0 ps
     - 6 min
   * - detailed route, hold ECO (9 swaps), repair
     - +34.3 ps
     - +5.0 ps
     - 46, 2 and 17 min
   * - leakage recovery
     - +5.4 ps (sign-off)
     - +5.1 ps (sign-off)
     - 7 min

Detailed routing ended after 64 iterations with one marker:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:_01580_
     bbox = (143.4110, 113.5800) - (143.4240, 113.5980) on Layer M2

The wire of ``_01580_``, a scan input, ran 13 nm from the obstruction at
the notch's inner edge (x = 143.424 um). The new stage ``5_3_repair`` routes
the nets of the router's markers again with ``eco/metal_route.py``, B1's
routing session, on the hold ECO's database, where every other net keeps
its wires::

   rerouted 1 nets, 0 of them neighbours:
   router violations: 0, antenna violations: 0
   spliced 1 nets into build/seg_channel_c0/5_3_repair.odb

At C0's own global placement ``u_xtalk_tables.words[847]`` lies 38.4 um
from the nearest spare cluster, over the floorplan check's 30 um reach, and
CI's first run on commit e4ffed4 failed the steps ``flow_c0`` and
``floorplan_c0`` on it. The placed database has every register within
26.2 um, as B0's has, so C0's CI flow now goes through placement and checks
that database (commit 248ba67 and later).

Sign-off
--------

``signoff run --record`` judged the routed database from commit e4ffed4
and the recovered one from 11232b9, and both gave SIGNOFF PASS. The release
run was ``make signoff VARIANT=c0 SIGNOFF_FLAGS="--release -j 6"`` from
commit 9127421, whose flow, recovery and views stages found their inputs
unchanged:

.. code-block:: text

   SIGNOFF PASS seg_channel_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed (8824 of 8824 registers, 291 outputs)
   PASS  crossings    10 of 10 items passed
   PASS  frozen       4 of 4 items passed (ports, pins, pin order, outline against B0)

The same release run was made again from commit c3798cf on a new machine,
after B0 and C0 were built again from the committed files in an empty
folder on 8 threads. C0's abstract and timing models came out equal to the
committed ``views/seg_channel_c0`` byte for byte, and both configurations
gave SIGNOFF PASS with the recorded figures and 16 of 16 own steps.

Four-channel top
----------------

``seg_quad`` was built by ``make final VARIANT=quad`` from C0's views, on
8 threads, with the flow of run 24. The routed clock ECO swapped 32 delay
buffers (31 with B1's views), and detailed routing ended with no
violation.

With C0's models, sign-off's hold at FF on ``frame_sync`` into its flop was
-4.2 ps. Sign-off takes that input's minimum delay from the ``clk_smp``
register nearest the mean arrival, with one corner loaded, and at FF that
register is clocked well before the frame-sync flop, which the tree trims
to the blocks' registers. The new stage ``5_3_hold``
(``flow/quad/hold_eco.tcl``) loads FF alone, swaps the cells on the input's
own path to RVT and then the buffers that clock the flop alone to SLVT,
until the path has 5 ps:

.. code-block:: text

   frame_sync hold at ff: -4.2 ps, 4 cells on its own path
   wire954 to BUFx6f_ASAP7_75t_R: -1.0 ps
   wire953 to BUFx6f_ASAP7_75t_R: 2.1 ps
   clkdelay_431375 to BUFx2_ASAP7_75t_SL: 3.0 ps
   clkdelay_421374 to BUFx2_ASAP7_75t_SL: 4.0 ps
   clkdelay_411373 to BUFx2_ASAP7_75t_SL: 5.0 ps

The release run ``make signoff VARIANT=quad SIGNOFF_FLAGS="--release -j
6"`` from commit c3798cf, with C0's release run of the same commit as its
block step, gave:

.. code-block:: text

   SIGNOFF FAIL seg_quad (not signed off): 30 passed; failed: macros; not applicable: frozen, antenna, faults
   failed steps: signoff flat_timing drop_sum
   5 passed, 3 failed

``macros`` fails only on its ``tool:`` row, the stand-ins' overlap with
their blocks' bounding boxes (run record 23), and the notch check passes.
Sign-off's figures, against run 24's with B1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (B1)
     - C0
   * - Setup at SS, ``func`` and ``shift`` (model)
     - +449.2 ps
     - +467.5 ps
   * - Hold at FF, ``func``
     - +4.8 ps
     - +5.0 ps (after ``5_3_hold``)
   * - Hold at FF, ``shift``
     - +44.0 ps
     - +43.4 ps
   * - Port registers from their mean, clock skew
     - 55.0 ps, 81.5 ps
     - 54.9 ps, 81.5 ps
   * - Top's placed cells
     - 1,834
     - 1,839
   * - Static drop, VDD and VSS
     - 2.02%, 0.66%
     - 2.02%, 0.66%
   * - Mutants caught, all and control
     - 93%, 90%
     - 90%, 90%

``flow/quad/drop_sum.py`` adds C0's own drop:

.. code-block:: text

   rail     top %  block %   sum %  limit %  result
   VDD     2.0189   1.0676  3.0865        3  fail
   VSS     0.6643   1.5159  2.1802        3  pass

Flat timing with C0's netlists and parasitics, worst slack of each session
in ps (``runs/quad/flat_paths_MODE_CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Model setup
     - Flat setup
     - Model hold
     - Flat hold
   * - ``func`` SS
     - +467.5
     - +131.9
     - +61.7
     - +36.0
   * - ``func`` TT
     - +606.7
     - +355.0
     - +39.3
     - +19.7
   * - ``func`` FF
     - +724.1
     - +519.8
     - +27.6
     - +11.5
   * - ``shift`` SS
     - +467.5
     - +9642.0
     - +107.8
     - +104.0
   * - ``shift`` TT
     - +644.1
     - +9750.1
     - +67.3
     - +54.8
   * - ``shift`` FF
     - +714.0
     - +9808.3
     - +43.4
     - +32.8

The model hold in ``func`` at FF is +27.6 ps here and +5.0 ps in sign-off,
because this session takes the budget reference from one named top
register and sign-off from the register nearest the mean arrival. No flat
session misses. The scan hop into ``u_ch3/scan_in[31]`` has +9.7 ps flat
at SS (run 24's worst hop, -30.4 ps), and the removal check of the fabric
side's reset synchronizer in ``shift`` at FF +32.8 ps (-19.8 ps with B1's
views of release 1.4). In ``shift`` at FF, C0's registers arrive 3.9 to
10.3 ps later flat than in their models, where B1's arrived 1.6 to 7.4 ps
earlier, but the two paths were not traced further. The step still fails on the
block budgets in ``func``: ``u_ch0/scan_in`` at every corner (592.2 ps
against 400 at SS), ``ahb_hrdata`` of ``u_ch2`` and ``u_ch3`` at SS
(1,846.6 and 1,842.2 ps against 1,800), and ``dac_data`` and
``dac_marker`` of ``u_ch1`` to ``u_ch3`` at TT and FF (up to 358.7 ps
against 350 and 508.8 ps against 500).

``tests/quad_scan_shift.sh`` shifted 1,170 bits through each of the 32
chains (1,100 to 1,106 flops) of the routed netlist with C0's netlists, in
343 s of simulation, and ``tests/quad_bench_fault.sh`` caught the swapped
channels.

Five mutants of the top's draw survive its bench, all in the channel's RTL:
``u_req_sync.q`` never reset (C0's new synchronizer), ``above[12]`` stuck
at 0 in the victim, ``stop_request`` stuck at 0 in the sequencer, and two
control terms, ``settle[3] & !ack_seen`` in the slave's ``raise`` and
``!cmd_write`` in the register bank's ``read_ok``, stuck at 1. They were
not run against C0's own bench, and the top's bench was not extended.

What failed or went unchecked
-----------------------------

- ``seg_quad`` is not signed off: the ``tool:`` row of ``macros``, the
  summed drop of VDD (3.09%) and the block budgets of flat timing, as
  above and in ``signoff/pending``.
- Not run: a gate-level simulation with delays of the fabric reset's clear
  landing on the edge that starts an access, and a four-state simulation
  of the top.
