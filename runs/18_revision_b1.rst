Revision B1, the metal-only ECO
===============================

B1 was built with ``make views VARIANT=b1 SYNTH_BUILD_DIR=build/back/run13``
on 8 threads, on B0's recovered database of run 17. Three versions of the
netlist change were routed. The third, of commit 512f71f, is B1.

The findings
------------

Both findings were worked through the RTL edge by edge before the change
(specification, Revisions). Finding 1 holds, with two corrections: the
zero-data OKAY comes one cycle late, not two, and a mix in which only
``pending`` takes the reset gives a later ERROR in an IDLE data phase. 18 of
the 32 mixes of the five flops are wrong. Finding 2 holds and is worse than
filed: the bus hangs until the next reset, not until ``clk_smp`` starts,
because the sample domain takes the ``req`` that it finds high for an access
cut by the reset.

The planned fix of finding 1 used ``held`` in ``raise`` as well. With it,
the bench run ``sample_reset`` failed (``read of 0020 returned 03000401,
expected 00000000``): ``req`` rose one edge after a 1.5 ns sample reset, and
the sample domain, already out of reset, performed a write that the bus
answered with ERROR. ``raise`` therefore keeps ``smp_held``, which only
``req`` samples.

Each finding has a check that fails on B0 and passes on B1:

.. list-table::
   :header-rows: 1

   * - Finding
     - Check
     - B0 (release 1.0's RTL and netlist)
     - B1
   * - 1
     - ``tests/reset_crossing.py`` on the netlist
     - FAIL, ``u_ahb_slave.smp_held reaches 4 data-use endpoints``
       (``ahb_hreadyout``, ``ahb_hresp``, ``pending``, ``req``), on
       ``1_synth.v``, ``6_final.v`` and ``7_recovered.v``
     - PASS: with ``smp_held_q`` held at its value before the assertion only
       ``req`` is left
   * - 2
     - bench run ``smp_clock_stopped`` of the patched bench
     - FAIL, ``transfer to 0020 still waits at clk_fab edge 41 with the
       sample domain held in reset`` (``make findings``)
     - BENCH PASS on the RTL, and on both netlists in sign-off's
       ``gatesim``
   * - ID
     - every run of the patched bench reads ``ID`` at bring-up
     - FAIL, ``read of 0000 returned 53454712, expected 53454722``
     - PASS

On B1's RTL the patched bench reached 100% of lines and branches, and caught
30 of 30 mutants over all modules and 19 of 20 in control logic (survivor 99
as before).

The netlist change
------------------

``eco/metal.py`` takes 15 spares from six clusters of the west strip
(``runs/b1/eco_changes.txt``, ``runs/b1/eco_spares.png`` with the used spares
in red):

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
   * - ``smp_held_q`` on the ``clk_fab`` leaf ``clknet_3_3_0_clk_fab``, and
       ``held``
     - ``DFFHQNx1``, ``INVx1``, ``AND2x2`` of ``spare_r02_c00``
   * - ``rst_n`` into the fabric synchronizer's reset pins
     - ``INVx4`` of ``spare_r02_c00``
   * - ``ID`` version 2 on ``ack_rdata[5:4]``
     - 11 gates of ``spare_r02_c00`` to ``spare_r05_c00`` and
       ``spare_r03_c01``

The first version placed the ``ID`` change after the D gate of
``ack_rdata[4]``, whose read path had 16 ps at SS, and tapped the flops'
own outputs of ``cmd_addr`` and ``execute``. The flow's final timing gave
-115.4 ps at ``ack_rdata[4]``, and -35.6 ps at ``ack_rdata[0]``, where the
rerouted address nets were slower on M2 to M4. The second version changed
``ack_rdata[4]`` through the terms of its hold (``QN & !complete``), whose
paths had 800 and 246 ps, tapped buffered copies of the address and
``execute`` outputs with 27 to 475 ps, and routed on M2 to M6. It left
-19.0 ps at ``ack_rdata[0]`` through the inverted copy of ``cmd_addr[4]``.
The third version takes ``cmd_addr[4]`` from its ``BUFx3`` copy, beside
which it places the gate, and its final timing gave +0.4 ps of setup at SS
(``cmd_addr[4]`` into ``ack_rdata[27]``) and +3.8 ps of hold at FF. All
three passed ``equiv`` against the synthesized patched RTL.

Routing
-------

``eco/metal_route.py`` routed the 33 touched nets in a scratch session from
B0's DEF, with the other 53,532 nets held as special wiring. The first
round left one short on M2 between the new ``rst_n`` and ``_13760_``, whose
wire blocked the spare inverter's pin, so ``_13760_`` was released and the
34 nets were routed again with no violation. Both rounds took 11 minutes,
most of it in ten router iterations on the short.

.. code-block:: text

   cells_added 0 / cells_removed 0 / cells_resized 0 / cells_moved 0
   nets_added 15 nets_removed 0
   nets_rerouted 34
   changed_layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   special wiring of VDD: 36274 shapes before, 36274 after, the same
   special wiring of VSS: 36425 shapes before, 36425 after, the same
   router violations 0

M1 changes only by the pads of new pin vias. M5, M6 and their vias change
because nets that get a new load lose their old wires there, so the fix
cuts the masks of M1 to M6 and V1 to V5 again. V6 and every layer above
are B0's, and sign-off's ``frozen`` check holds them.

Sign-off
--------

``signoff run --record`` of ``signoff/seg_channel_b1.toml`` from commit
512f71f, with the lock beside it. A first run of it ended without a verdict
when the kernel stopped it for lack of memory (run record 20), and it was
run again with fewer jobs beside it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       14 of 14 items passed
   PASS  slack        45 of 45 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (10.11, 61.35) ...
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (9.86, 79.71) ...
   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 4 ... _08280_ and eco_id_word_n at 10.110 61.353 um, _19457_ and spare_r04_c00_lo ...
           fail rules/Corner_Spacing/M3: 5 ... _08365_ and eco_id_hold_a2 at 9.099 78.091 um, _15371_ and eco_id_word0 ...
   SIGNOFF FAIL seg_channel_b1 (not signed off): 27 passed; failed: routing, drc

Every other check passed: the bench, coverage and mutants of the patched
bench, gate-level simulation on both netlists, ``equiv`` (8,822 of 8,822
registers) and ``rtl`` against the patched RTL, ``crossings`` with the new
entry for the sample domain's reset into the fabric synchronizer,
``frozen`` against B0's recovered database, timing in both modes at every
corner, power and drop. Leakage at TT came out at 0.807 mW, B0's recovered
figure, within its goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 recovered (run 17)
     - B1
   * - Setup, ``func``, SS
     - +5.4 ps
     - +0.4 ps, ``cmd_addr[4]`` into ``ack_rdata[27]``
   * - Hold, ``func`` and ``shift``, FF
     - +3.8 and +3.9 ps
     - +3.9 and +3.8 ps, at ``scan_in[5]``
   * - Leakage at TT
     - 0.807 mW
     - 0.807 mW
   * - Power at TT
     - 65.90 mW
     - 65.90 mW
   * - Static drop, worst rail
     - 1.51%
     - 1.51%

The 9 corners lie between a wire of the change and a wire of a held net.
The ECO router keeps its spacing rules to special wiring but not the
corner-to-corner rule of M2 and M3, and its own check reported no
violation. Each pair names a held net that could be released and routed
with the change, as was done for ``_13760_``; that run was not made. They
stand in ``signoff/pending``, and B1 is not signed off.

Second routing
--------------

Commit 0c7fae1 adds the nine held nets of those pairs to the routed ones
(``eco/b1_released_nets.txt``), so that the router checks the corners
between them and the change. The netlist change is the same. It routed 43
nets (34 and the nine, ``_13760_`` again released in a second round) with
no violation of its own, and the final timing gave +3.5 ps of setup at SS
and +3.8 ps of hold at FF. ``eco/metal_compare.py`` passed with the same
changed layers, and the project's own checks passed on the new netlist:
four-state, the scan shift through all 32 chains, the reset-crossing check
(PASS on B1, FAIL on B0), the Vt shares and the floorplan check.

``signoff run --release`` of that build (``build/seg_channel_b1_try``) from
commit 0c7fae1 passed 28 checks and failed the same two:

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 1 ... _21544_ and net5651 at 19.926 80.559 um
           fail rules/Corner_Spacing/M3: 5 ... _05179_ and _20783_ at 4.023 50.862 um, _08397_ and net4750 at 13.959 70.062 um, ...
   SIGNOFF FAIL seg_channel_b1 (not signed off): 28 passed; failed: routing, drc

The nine corners are gone, and six new ones stand between the rerouted
nets and other held nets. Releasing the neighbours of a change one ring at
a time does not settle it. A router that checks the corner rule against
held wiring, or a check of that rule inside the ECO's own loop, is needed;
neither was written. ``signoff/pending`` lists the six corners.

