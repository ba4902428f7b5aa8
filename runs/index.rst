Runs
====

One row for each run that decided something. Setup is the worst slack at SS
(0.63 V, 100 C) with 30 ps uncertainty and 5% derates, hold the worst slack
at FF. Before the clock tree both use ideal clocks and placement parasitics.
Area is the standard-cell area of the netlist over the core of the L.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`01_first_placement`
     - 866090b
     - placement
     - +84.8
     - 0
     - +0.1
     - not routed
     - not routed
     - 48,978
     - 6,952
   * - :doc:`02_history_2`
     - da1dd85
     - placement
     - +64.2
     - 0
     - +0.2
     - not routed
     - not routed
     - 47,248
     - 6,751
   * - :doc:`03_own_checks`
     - e3a73d6
     - own checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`04_table_readback`
     - da1dd85
     - global route
     - +2.4
     - 0
     - +10.0
     - 0
     - not routed
     - 52,195
     - not recorded
   * - :doc:`05_gate_enable`
     - 0c2178c
     - global route
     - +4.4
     - 0
     - +4.6
     - 0
     - not routed
     - 52,218
     - not recorded
   * - :doc:`06_first_signoff`
     - 0c2178c
     - sign-off
     - -10.1
     - -10.1
     - -11.7
     - 0
     - 0
     - 52,218
     - not recorded
   * - :doc:`07_frozen_rtl_signoff`
     - e63d4e5 (RTL)
     - sign-off
     - +11.2
     - 0
     - -0.6 (shift)
     - 0
     - 0
     - 52,753
     - 8,029
   * - :doc:`08_gate_buffers`
     - ec9f2c6 and c3f43fc's edits
     - sign-off
     - +29.2
     - 0
     - -0.8
     - 0
     - 0
     - 52,142
     - 8,078
   * - :doc:`09_port_budget_reference`
     - ec9f2c6 and c3f43fc's edits
     - sign-off
     - +16.1
     - 0
     - -1.1
     - 0
     - 0
     - 52,093
     - 8,074
   * - :doc:`10_closing_run`
     - b690d0c
     - sign-off
     - +16.9
     - 0
     - +1.5 (flow)
     - 0
     - 0
     - 52,091
     - see record
   * - :doc:`11_verification`
     - 745bca4
     - bench, coverage, mutants, four-state
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`12_leakage_recovery_trial`
     - the ECO of 08ed7c4 on run6's database
     - sign-off, recovered
     - +5.1
     - 0
     - +1.5
     - 0
     - 0
     - 52,093
     - 8,074
   * - :doc:`13_leakage_recovery`
     - c398e9b, then 995628b's sign-off steps
     - sign-off, frozen and recovered
     - +5.1 (frozen +16.9)
     - 0
     - +1.7 (frozen +1.5)
     - 0
     - 0
     - 52,091
     - 8,074
   * - :doc:`14_compact_floorplan`, attempt 1
     - f1487a9 (compact)
     - clock tree stage, stopped in legalization
     - +54.1 (placement)
     - 0
     - +0.0 (placement)
     - not routed
     - not routed
     - 48,863 (placement)
     - 74.1% with macros
   * - :doc:`14_compact_floorplan`, attempt 2, tree of 1.0
     - 49be659 (compact)
     - global route
     - -60.4
     - -443.1
     - +10.0
     - 0
     - not routed
     - 55,480
     - 76.9% with macros
   * - :doc:`14_compact_floorplan`, attempt 2, region tree
     - 03f4da6 (compact)
     - global route
     - +16.1
     - 0
     - +10.0
     - 0
     - not routed
     - 51,525
     - 75.6% with macros
   * - :doc:`15_compact_closing`
     - bdef23c, then 0327bf8 (hold ECO) (compact)
     - sign-off, frozen and recovered, both passed
     - +5.4 (frozen +9.2)
     - 0
     - +7.6 (frozen +4.7)
     - 0
     - 0
     - 51,525
     - 8,045
   * - :doc:`16_release_1_1`, release 1.0
     - c2e1035, build of run 13, then a clean rebuild
     - release sign-off, frozen and recovered, both passed
     - +5.1 (frozen +16.9)
     - 0
     - +1.7 (frozen +1.5)
     - 0
     - 0
     - 52,091
     - 8,074
   * - :doc:`16_release_1_1`, compact
     - c2e1035, build of run 15 (compact)
     - release sign-off, frozen and recovered, both passed
     - +5.4 (frozen +9.2)
     - 0
     - +7.6 (frozen +4.7)
     - 0
     - 0
     - 51,525
     - 8,045
   * - :doc:`17_revision_b0`
     - c84674b, then a1d0345 (hold ECO) (B0)
     - sign-off, frozen and recovered, both passed
     - +5.4 (frozen +10.9)
     - 0
     - +3.8 (frozen +3.7)
     - 0
     - 0
     - 53,272
     - 8,220
   * - :doc:`18_revision_b1`
     - 512f71f, then 0c7fae1 (B1)
     - sign-off of the metal-only ECO, routing and DRC open (9, then 6 corners)
     - +0.4
     - 0
     - +3.8
     - 0
     - 9
     - 53,272
     - 8,220
   * - :doc:`19_compact_rebuild`
     - e6ee802, clean clone (compact)
     - detailed route byte-identical to run 15, sign-off
     - +5.4 (frozen +9.2)
     - 0
     - +7.6 (frozen +4.7)
     - 0
     - 0
     - 51,525
     - 8,045
   * - :doc:`20_release_1_2`
     - bc14639 (1.0, compact), 512f71f (B0)
     - release sign-off: six configurations pass, B1 fails on 6 corners
     - as runs 13, 15 and 17
     - 0
     - as runs 13, 15 and 17
     - 0
     - 0
     -
     -
   * - :doc:`21_b1_routing`
     - 9959431 (B0), c55be51 and 6f2d3f8 (B1)
     - B0 rebuilt with run 17's figures; B1 routed in the whole database, release sign-off of both
     - +2.5 (B1)
     - 0
     - +3.8 (B1)
     - 0
     - 0
     - 53,272
     - 8,220
   * - :doc:`22_gated_registers`
     - e0d1603, 92a377f, 9f4280d, b475998
     - gated registers timed in the views' shift sessions; release sign-off of all seven configurations
     - +5.1 (1.0), +5.4 (compact, B0), +2.5 (B1)
     - 0
     - +1.7 (1.0), +3.8 (B0, B1)
     - 0
     - 0
     -
     -
   * - :doc:`23_notch_forms`
     - 78aecf1
     - one block and one stand-in in the notch, four forms of the L read by the placer, check_placement and sign-off's macro check
     -
     -
     -
     - not routed
     - not routed
     -
     -
   * - :doc:`24_quad_trial`
     - 1269576 (layout), 678d854 (record)
     - four B1 channels and stand-ins routed and signed off as seg_quad; flat timing against the models; release sign-off
     - +449.2 (lockup latches borrow, 0)
     - 0
     - +4.8
     - 0
     - 0
     - 1,834
     - 248

   * - :doc:`25_b1_idle`
     - fe7e226 (ECO), db47c75 (B1 release), see the record for seg_quad
     - B1's handshake after a reset with clk_smp stopped, on six more spares; B1 release sign-off; seg_quad rebuilt from the new views
     - +2.6 (B1)
     - 0
     - +3.8 (B1)
     - 0
     - 0
     - 53,272
     - 8,220
   * - :doc:`26_revision_c0`
     - 44864e3 (RTL), e4ffed4 (build), 9127421 and c3798cf (C0 release), c3798cf (seg_quad release)
     - revision C0, placed and routed anew with the request synchronizer cleared by the fabric reset; C0 release sign-off; seg_quad rebuilt from C0's views with a hold ECO at frame_sync
     - +5.4 (C0)
     - 0
     - +5.1 (C0)
     - 0
     - 0
     - 53,842
     - 8,196
   * - :doc:`27_quad_budgets`
     - 573c5d2 and b4a212c (flow), b4a212c (seg_quad release)
     - seg_quad routed again: stand-ins' clock trims and the frame-sync input's hold cells chosen on a probe route, the host outputs and the test bus held to the blocks' budgets by a routed ECO, M9 straps 2.0 um wide; release sign-off
     - +465.5 (lockup latches borrow, 0)
     - 0
     - +17.2
     - 0
     - 0
     - 1,862
     - 250
