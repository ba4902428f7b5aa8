B1 handshake after a reset with clk_smp stopped
===============================================

Two faults of the slave's handshake showed with ``clk_smp`` stopped in the
middle of a transfer. A fabric reset that dropped an access which the sample
domain had taken, with ``clk_smp`` held low before that access raised
``ack``, let the access answer the next transfer once ``clk_smp`` ran again:
a read of ``JITTER`` returned the value of ``LEVELS`` with OKAY, and a write
was lost. A sample reset that cut a read, with ``clk_smp`` held low from the
edge that leaves reset, left the next read without a response. Releases
1.0, 1.1, B0 and B1 as released in 1.2 and 1.3 share the RTL of the
handshake.

Cause and fix
-------------

The slave raised the next ``req`` after four ``clk_fab`` edges and the
synchronized ``ack`` low (fabric reset), or after ``smp_held`` low (sample
reset). Neither shows that the sample domain has seen ``req`` low, and
``u_req_sync`` keeps its last value while ``clk_smp`` is stopped, so the
domain could take the next ``req`` for the one it was serving, or never set
``req_seen_low``. ``raise`` now also needs ``req_seen_low`` synchronized into
``clk_fab`` (specification, Revisions, The request after a reset).

``req_seen_low`` sets one ``clk_smp`` edge after the domain leaves reset.
Through a plain two-flop synchronizer it would reach ``raise`` one
``clk_fab`` edge after the release of ``smp_held`` when the domain leaves
reset within 1 ns before a ``clk_fab`` edge, and a transfer accepted at the
second edge after the release would take seven cycles instead of six. The
first form of the fix therefore added a ``clk_smp`` flop that also rose at
the edge that leaves reset, from the sample synchronizer's first stage
(commit 10ffcf8). It passed the bench and routed clean, but sign-off's
crossing check failed it:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail reset/smp_rst_n: smp_rst_n to u_smp_reset.stage_reg: stage 1 of 2 (u_smp_reset.stage_reg)
           must feed one flip-flop of its own clock and nothing else, and feeds spare_r02_c00_dff_1,
           u_smp_reset.rst_out_n_reg

That stage can be metastable at the release, so no logic may read it. The
fix kept (commit fe7e226 and later) synchronizes ``req_seen_low`` itself and
samples it first on the falling edge of ``clk_fab``. Set at most one
``clk_smp`` period after ``rst_n``, it is taken by the falling edge before
the rising edge at which the fabric synchronizer releases ``smp_held``, so
``idle_seen`` is never later than that release. The second flop has half a
``clk_fab`` period (2 ns) to resolve.

Bench
-----

B1's bench adds the run ``abandoned_access`` (``eco/b1_bench.patch``). It
drops a read, a write and an arm by a fabric reset, with ``clk_smp`` held low
after 0 to 8 edges (the arm 0 to 18) counted from the ``clk_fab`` edge at
which ``req`` rises, and cuts a read by a 9 ns and a 0.4 ns sample reset
with ``clk_smp`` held low 0 to 6 and 0 to 15 edges after the domain leaves
reset. ``clk_smp`` stays stopped about 40 ns each time. On B1's RTL before
the fix (commit 2289fca) the run failed, and each part run alone showed one
of the faults:

.. list-table::
   :header-rows: 1

   * - Part
     - First failure on the RTL before the fix
     - Failing points
   * - read dropped
     - ``read of 0024 returned 01230459, expected 0000089d``
     - 3 and 4 edges
   * - write dropped
     - ``read of 0024 returned 00000102, expected 00000103``
     - 3 and 4 edges
   * - arm dropped
     - ``read of 0024 returned 00000000, expected 00000c03``
     - 3 to 15 edges
   * - read cut, 9 ns reset
     - ``read of 0000 still waits 24 clk_fab edges after clk_smp runs again``
     - 0 edges
   * - read cut, 0.4 ns reset
     - the same hang
     - 0 to 9 edges

With the fix every point passes, and the eleven earlier runs pass
unchanged. The run checks no cycle count after ``clk_smp`` restarts (it
fails only after 24 ``clk_fab`` edges), accepts either outcome for a dropped
write or arm, runs at one ``clk_fab`` phase, and does not abandon SRAM
accesses.

The ECO
-------

``eco/metal.py`` makes the new change after the earlier ones, so these keep
their 15 spares. It takes six more (``runs/b1/eco_changes.txt``): two
``DFFHQNx1`` beside ``u_ack_sync`` and a third ``INVx1`` on the clock of
the first, inverters between the stages and at ``req_seen_low``, and an
``OR2x2`` at ``raise``. The routing session of run 21 routed the 42 touched
nets and the two released ones on M2 to M6:

.. code-block:: text

   21 spares used, 42 nets touched
   [INFO DRT-0199]   Number of violations = 193.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   rerouted 44 nets, 0 of them neighbours
   setup at ss: worst slack 2.6 ps, TNS 0.0 ps, 0 failing endpoints
   hold at ff: worst slack 3.8 ps, TNS 0.0 ps, 0 failing endpoints

The routing stage took 16 minutes on 8 threads. B0 was rebuilt first from
the committed files (63 minutes of stage time to its recovered database,
release 1.0's synthesis and global placement included).
``eco/metal_compare.py`` against B0 (``runs/b1/metal_compare.txt``): no cell
added, removed, resized or moved, 21 nets added, 44 rerouted, layers M1 to
M6 and V1 to V5 changed, supply wiring the same, 0 router violations.

Sign-off
--------

The record of B1's figures was renewed first with ``signoff run
signoff/seg_channel_b1.toml --record --only
design,size,exceptions,constrained,slack,power,placement,routing,bench,crossings,equiv``
(commit db47c75), since the resynthesized reference has 48,305 cells
(47,866 before) and the synchronizer adds two excepted endpoints. Then
``make signoff VARIANT=b1 SIGNOFF_FLAGS="--release -j 6"`` from db47c75:

.. code-block:: text

   SIGNOFF PASS seg_channel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... synth_cells=48305 ... cell_area_um2=8220.4 wire_length_um=4.6149e+05 power_mw=65.9 setup_slack_ns=0.002561 hold_slack_ns=0.00383 ...
   PASS  equiv        6 of 6 items passed (8824 of 8824 registers, 291 outputs)
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   11 passed, 1 failed (integration_tables)

The own step ``integration_tables`` failed because the committed tables
were those of run 21: the mean clock arrivals moved by up to 1.1 ps and the
port slacks by up to 4 ps. ``doc/integration_tables_b1.rst`` was written again from this run
and the step's comparison, run by hand on the same build and sign-off
folder, then matched. The same command from commit 8bec641, with the new
tables, gave SIGNOFF PASS with the same figures and 12 of 12 steps. Scan shift, four-state, reset crossing on B1 (PASS)
and B0 (FAIL, as expected), the metal-only comparison, Vt shares,
utilization and leakage at SS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - B1, run 21
     - B1, this run
   * - Setup, ``func``, SS
     - +2.5 ps
     - +2.6 ps, ``cmd_addr[4]`` into ``ack_rdata[27]``
   * - Hold, ``func`` and ``shift``, FF
     - +3.8 and +3.8 ps
     - +3.8 and +4.1 ps, at ``scan_in[5]``
   * - Spares, rerouted nets
     - 15, 35
     - 21, 44
   * - Registers proved equivalent
     - 8,822
     - 8,824
   * - Leakage at TT, workload
     - 0.807 mW
     - 0.807 mW
   * - Static drop, VDD and VSS
     - 1.07%, 1.51%
     - 1.07%, 1.51%
   * - Power, workload at TT
     - 65.90 mW
     - 65.90 mW

The first form of the fix (commit 10ffcf8) was routed and signed off the
same way before the crossing failure above. Its routing ended with 0
violations and +3.0 ps of setup. A run of ``make views`` started while its
final stage was still writing wrote the same SPEF twice at once, and the
final stage stopped on a syntax error in it; the stage was run again alone.

Four-channel top
----------------

B1's new timing models went to ``views/seg_channel_b1`` (commit 2e6fe9b).
The abstract is unchanged, and the models differ by the clock arrivals
of the touched clock nets (the block's ``clk_fab`` insertion is 1 ps later).
The first rebuild of ``seg_quad`` reran synthesis only, whose netlist does
not depend on the models, so every later stage kept its inputs and its
trims. Commit 1b894c6 makes the models inputs of every stage that times the
top. With it, placement, the clock trees, global route and the routed clock
ECO ran again, gave the same trims and the same 31 swaps, and detailed
routing was not needed again. ``make signoff VARIANT=quad
SIGNOFF_FLAGS="--release -j 8"`` from 1b894c6:

.. code-block:: text

   SIGNOFF FAIL seg_quad (not signed off): 30 passed; failed: macros; not applicable: frozen, antenna, faults
   FAIL  macros       10 of 11 items passed
           fail overlap: 4 overlaps: u_ch0 and u_dac0 at (421.576, 327.06), ... [open: tool: ...]
   PASS  rebuilt      4 of 4 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   5 passed, 3 failed (signoff, flat_timing, drop_sum)

The macro check still takes each instance's bounding box, so the ``tool:``
row stays. Every figure equals run 24's: setup 0 (the lockup latches
borrow), hold +4.8 ps in ``func`` and +44.0 ps in ``shift`` at FF, VDD drop
2.02%, summed with the block's 3.08%. In the flat tables
(``runs/quad/flat_paths_*``) the pin figures move by up to 1.3 ps, the
worst flat hold in ``func`` at SS by 1.9 ps, and the ``clk_fab`` arrivals
inside a block now reach 612 ps at the inverted clock of ``idle_meta``. The
scan hops in ``func`` at SS still miss by 30.4 ps, the removal check of the fabric-side reset
synchronizer in ``shift`` at FF by 19.8 ps, and ``ahb_hrdata`` of ``u_ch2``
and ``u_ch3`` needs 1,842 and 1,826 ps against the block's 1,800. The
top's bench of seven runs, its scan shift through the 32 chains and the
bench's fault case pass on the mended B1.

Not run
-------

The new run drives no transfer into an SRAM access that a reset abandons,
no cut write, and no next transfer later than the first edge at which it
is served. No figure bounds the restart after ``clk_smp`` stops. The
metastability of ``idle_meta`` rests on half a ``clk_fab`` period of
resolution, which no check here measures.
