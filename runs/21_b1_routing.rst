B1 routed in the whole database
===============================

The build folders were lost with the machine, so release 1.0's synthesis and
global placement, B0 and B1 were rebuilt from the committed files, with
``make recover VARIANT=b0`` and then ``make signoff VARIANT=b1`` on 8
threads.

B0 again
--------

B0's stages took 2 to 44 minutes each (detailed route 44, recovery 7). The
router needed 7 iterations, as in run 17, and ended with no violation. The
final timing gave +10.9 ps of setup and +3.6 ps of hold, and ``make signoff
VARIANT=b0 SIGNOFF_FLAGS="--release -j 6"`` from commit 9959431 gave the
figures of run 17 to the last digit:

.. code-block:: text

   SIGNOFF PASS seg_channel_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8220.4 wire_length_um=4.6105e+05 power_mw=66.406 setup_slack_ns=0.010947 hold_slack_ns=0.003689
   SIGNOFF PASS seg_channel_b0_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=65.898 setup_slack_ns=0.005401 hold_slack_ns=0.003843

The own checks passed 14 of 15 steps. ``integration_tables`` failed as in
run 20, because the generator's cross-check stops on the worst hold of
``shift`` at TT (sign-off +13.9 ps, the hand-off views 16.0 ps). The cause
is now known. Sign-off's worst path there runs from
``u_xtalk_sum.gen_sample[2].back_q[1]_reg`` to the scan input of
``u_regbank.gen_staging[3].value[0]_reg``, a register behind the clock
gate of that staging word. In ``shift`` the gate's ``SE`` is held at 1, and
OpenSTA, which writes the views, then passes no clock edge through the
gate. A session with the views' settings reports no path at all to that
register, so the views' worst hold in ``shift`` is the next one,
``scan_in[21]`` at 16.0 ps. Releases 1.0 and 1.1 pass the cross-check
because their worst hold in ``shift`` at TT lies outside the gated
registers. Timing the gated registers in the views' sessions changes the
views of every configuration, and was not done.

Routing B1
----------

Run 18 held every net but the changed ones as special wiring, and the
router does not check corner-to-corner spacing against special wiring.
``eco/metal_route.py`` now routes the changed nets in a session on the
whole edited database. A global route of every net on M2 to M6 gives the
changed nets their guides. Every other net keeps its wires and loses its
guide, and the router leaves a routed net without a guide alone, so it
checks the new wires against every other wire without moving them. A held
net that blocks a new wire beyond the router's help is named in
``eco/b1_released_nets.txt`` and routed with the change. The
wires of the rerouted nets are then copied into the edited database, and
each is read back against the router's DEF.

The first attempt, at commit 81792c7, took its guides from the incremental
global router and stopped at once, since that router gave none to the 15
nets that the change creates. The later ones each took a detailed route of
about 20 minutes:

.. list-table::
   :header-rows: 1

   * - Commit
     - Held nets
     - Result
   * - 9959431
     - regular, clock nets with their non-default rule
     - 440 violations after the first iteration and 251 after the second
       (a run of two iterations beside the stopped stage), 248 of them
       spacings between the 98 clock nets with a non-default rule and the
       rails on M1 and M2. The router rewrote the wires of all 98. Stopped.
   * - 85b3ab2
     - as above, but the 98 clock nets as special wiring
     - 192, then 4, then 2 shorts left, and the router stopped in its last
       step without an access point for a pin (DRT-0300)
   * - a56a00d
     - regular, the 98 clock nets without their rule in the session
     - 188, then 2 shorts left, between the new ``eco_smp_rst_n`` and the
       held nets ``_13836_`` (M2) and ``_20807_`` (M3) at (9.50, 44.22) um
   * - c55be51
     - as above, with ``_13836_`` and ``_20807_`` released
     - 187, then 0 after the second iteration; 35 nets rerouted, no
       neighbour moved and no clock net changed in shape

The last attempt took 21 minutes for the stage, 17 of them in the detailed
router (22 GB). Its timing after extraction, from the flow's final stage:

.. code-block:: text

   setup at ss: worst slack 2.5 ps, TNS 0.0 ps, 0 failing endpoints
   hold at ff: worst slack 3.8 ps, TNS 0.0 ps, 0 failing endpoints

``eco/metal_compare.py`` against B0's recovered database
(``runs/b1/metal_compare.txt``):

.. code-block:: text

   cells_added 0 / cells_removed 0 / cells_resized 0 / cells_moved 0
   nets_added 15 nets_removed 0
   nets_rerouted 35 _02311_ _10417_ _13836_ _20807_ clknet_3_3_0_clk_fab eco_held ...
   changed_layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   special wiring of VDD: 36274 shapes before, 36274 after, the same
   special wiring of VSS: 36425 shapes before, 36425 after, the same
   router violations 0
   PASS

Given the list of the change alone, without the two released nets, it
fails (``FAIL nets_rerouted``, ``rerouted but not listed: _13836_
_20807_``). The masks are those of run 18: M1 to M6 and V1 to V5.

Sign-off
--------

``make signoff VARIANT=b1 SIGNOFF_FLAGS=--release`` ran from commit 4cfe3d8
with the pending rows of run 18 still in ``signoff/pending``. Routing and
DRC were clean, and the run failed only because nothing failed under those
rows (``nothing fails under the pending row ... remove the row``). The scan
shift step failed too, since B1's build had no chain list. Commit 6f2d3f8
removes the rows, copies B0's chain list into B1's build as a stage of its
own, and commits B1's integration tables, which pass the generator's
cross-check. The same command from that commit:

.. code-block:: text

   SIGNOFF PASS seg_channel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=8220.4 wire_length_um=4.614e+05 power_mw=65.899 setup_slack_ns=0.002508 hold_slack_ns=0.003813
   12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 recovered (run 17 and this run)
     - B1, run 18 (second routing)
     - B1, this run
   * - Setup, ``func``, SS
     - +5.4 ps
     - +3.5 ps (flow)
     - +2.5 ps, ``cmd_addr[4]`` into ``ack_rdata[27]``
   * - Hold, ``func`` and ``shift``, FF
     - +3.8 and +3.9 ps
     - +3.8 ps (flow)
     - +3.8 and +3.8 ps, at ``scan_in[5]``
   * - Leakage at TT
     - 0.807 mW
     - 0.807 mW
     - 0.807 mW
   * - Leakage at SS
     - 1.057 mW
     -
     - 1.057 mW
   * - Static drop, worst rail
     - 1.51%
     - 1.51%
     - 1.51%
   * - Routing and DRC
     - clean
     - 6 corner spacings
     - clean (0 router violations, 0 deck markers outside the stock rules)

The own checks passed 12 of 12 steps: the views, four-state on the patched
RTL, the scan shift through all 32 chains, the reset-crossing check (PASS on
B1, FAIL on B0's recovered netlist as expected), the comparison with B0,
the Vt shares, the floorplan check with the spare grid, leakage at SS and
the integration tables. ``make findings`` showed the run
``smp_clock_stopped`` hanging on release 1.0's RTL again. Sign-off's bench
passed all 11 runs on B1's RTL, coverage was 100% of lines and branches,
and mutants were caught 30 of 30 and 19 of 20 in control logic.

The deck ran on a sample of 80 of the die's 396 windows, as in every
sign-off run; ``routing`` checks the whole die.
