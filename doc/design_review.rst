Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
is a failing case that was worked through the plan, with the fix that the
specification now carries and the test or run that covers it. Findings R1
to R11 come from the first round. S1 to S4 come from a second round on the
same plan, and each of them held for the plan as it was. T1 and T2 were
found by reading the RTL of release 1.0 after its release, and revision B1
fixes them by a metal-only change, together with the new ``ID`` version
(T3). Release 1.0 and B0 keep them. T4 was found in B1 after release
1.4. Its fix needs flops with an asynchronous clear, which no spare cell
provides, so revision C0 is laid out anew with it, and every earlier
revision keeps it. C0 keeps the fixes of S1, T1 and T2. Q1 to Q5 come from
the review of the four-channel integration trial's plan, before its top was
built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gated bank's clock gate opened only on its write strobe, so a
       sample reset never cleared it: ``TABLE_SET`` written to 3 still read 3
       after 20 cycles of reset, and every gated bank started unknown.
     - serious
     - Each clock gate's enable is the bank's write strobe or the domain's
       reset.
     - bench run ``sample_reset`` (every gated register read back at its
       reset value after a sample reset in mid-frame); the four-state
       simulation; sign-off's gate-level simulation from random starts on
       both netlists (run 07)
   * - R2
     - On the user pattern, word 0 was fetched only in ARMED, so a frame
       sync during RUNNING, or one on the same edge as the arm write, gave
       its first sample one cycle later than a PRBS source.
     - serious
     - Word 0 is held in its own register from ARMED until STOPPED, and the
       SRAM is read from word 1 at edge 1. The arm write completes only
       once ARMED is reached, so a frame sync is accepted only after it.
     - bench runs ``sources`` and ``pattern``: the same latency on every
       source, for frames started from ARMED and back to back in RUNNING
   * - R3
     - Select, subtract and a 13 by 6 multiply in one stage took about
       1,065 ps at LVT before derate, and closing it in SLVT would take a
       quarter of the cells.
     - serious
     - ``Δ`` is registered once, the lane multiplies ``f`` by ``Δ`` and
       selects the sign, and the multiply spans two edges.
     - placed timing at SS with the Vt shares, in the first placed run
   * - R4
     - A host read of table 2 word 9 answered in the cycle after the request
       returned the word read before, since the macro's data comes after the
       next edge.
     - serious
     - A host SRAM read waits for the macro's read before it captures the
       data and raises ``ack``.
     - bench run ``sram``: every slice of all six SRAMs written and read
       back, including a read after the macro was idle and a read right
       after a write
   * - R5
     - With the fabric reset passed through a synchronizer, a write in the
       first cycle after release was dropped and answered OKAY.
     - serious
     - ``ahb_hresetn`` is released synchronously by the chip and used as the
       slave's synchronous reset.
     - bench run ``fabric_reset``: fabric reset during a write, transfers at
       the release edge
   * - R6
     - A rectangular die with the notch blocked gave a LEF with obstructions
       over the notch, which the DAC block would overlap, and read 41%
       utilization.
     - serious
     - The die is a rectilinear L, the LEF and GDS carry it, and utilization
       is measured over the L.
     - first floorplan run and its picture; the floorplan check in CI
   * - R7
     - Five table SRAMs in a row below the notch face at least three
       channels, and the first sum would gather 256-bit buses across macro
       bodies.
     - serious
     - Two centre columns, three and two, face one vertical channel that
       holds the address and output registers and the sum, with mirrored
       neighbours.
     - first placed run and its picture; macro orientations in the
       floorplan check
   * - R8
     - The output register had no reset, so ``dac_data`` held old data
       through reset, and the windows of the clear and of ERROR after the
       release were not stated.
     - minor
     - The output and marker flops have a synchronous clear, and the
       interface gives both windows in cycles.
     - bench runs ``sample_reset`` and ``fabric_reset``
   * - R9
     - Latency had no definition, and the planned stages with four spare
       ones exceeded 13 cycles.
     - minor
     - Latency runs from the edge that samples ``frame_sync`` to the edge
       that launches the first sample: 10 cycles, with at most two more.
     - ``FIGURE latency_cycles`` of the bench, held to 13 at most
   * - R10
     - When ``scan_en`` fell, a write-enable flop holding a shifted-in 1
       wrote a random SRAM word.
     - minor
     - The SRAM wrappers block writes while ``scan_en`` is high or the
       sample reset is asserted, and the reset is held while ``scan_en``
       falls.
     - bench run ``scan``: every SRAM word read back unchanged after
       ``scan_en`` pulses with the reset held. In RTL no chain loads the
       write-enable flop, so the case itself shows only on the scan
       netlist; the scan shift run of run 07 shifts that netlist but does
       not read the SRAMs back afterwards
   * - R11
     - The sizing parameter was set from the synthesized count, which misses
       the clock tree and hold buffers by about 20%.
     - minor
     - ``PDJ_HISTORY`` is set from the first placed count.
     - first placed run's record, with both counts
   * - S1
     - A fabric reset in the middle of a table read let the late ``ack`` of
       the abandoned read complete the next transfer, with the old data or
       a lost write answered OKAY, and the held address could change under
       the running access.
     - serious
     - The sample domain copies the held buses when it first sees ``req``.
       After a fabric reset the first request waits four ``clk_fab`` edges
       and for ``ack`` low. That wait fails when ``clk_smp`` stops before the
       abandoned access raises ``ack``, so from release 1.4 B1's request
       also waits for ``idle``, the sample domain's report that it has seen
       ``req`` low, and so does C0's. A request that had started no access
       is T4.
     - bench run ``fabric_reset``: register and table reads abandoned at
       seven delays, each followed by a transfer at the release edge. B1's
       bench run ``abandoned_access``: a read, a write and an arm abandoned
       with ``clk_smp`` stopped 0 to 8 (arm 0 to 18) edges after ``req``
       rises, which passes on B1's RTL and netlists (run record 25) and on
       C0's RTL and netlists (run record 26)
   * - S2
     - With ``D`` of 2.5 samples, the delay of the edge between UI 9 and 10
       was looked up with bits 11, 10 and 9, so the entry of one edge
       changed with the jitter, over half the delay range.
     - serious
     - ``P`` is indexed by the victim UI of sample ``t - iJ`` and the UI
       before it, with the victim history carried to the lanes.
     - bench run ``delay``: jitter offsets up to 255 with random ``P``
       entries, bit-exact against the model
   * - S3
     - A 1 ns sample reset between the commit of slice 7 and the return of
       ``ack`` cleared the staging register, and the repeated access wrote
       28 zero terms with OKAY.
     - serious
     - The sample reset enters ``clk_fab`` with asynchronous assertion, so a
       pending transfer ends with ERROR, and after the release the sample
       domain waits to see ``req`` low.
     - bench run ``sample_reset``: short reset pulses during pending writes,
       which must not be repeated
   * - S4
     - Pattern lengths that are not a multiple of 16 bits were undefined, so
       a 130-bit pattern could repeat 128 or 144 bits.
     - serious
     - The length is any number of bits from 1 to 16,384, and the source
       joins the pattern's end to its start within a cycle.
     - bench run ``pattern``: lengths of 1, 2, 7, 16, 17, 32, 33, 64, 65,
       128, 130 and 16,384 bits, with restarts
   * - T1
     - ``smp_held`` asserts asynchronously and fed ``raise``,
       ``respond_okay`` and ``respond_error``, so at the edge that registers
       an OKAY a falling ``smp_rst_n`` could reach ``ahb_hresp`` and not
       ``ahb_hreadyout`` (ERROR with no first cycle), ``pending`` alone (a
       later ERROR in an IDLE data phase), or ``ahb_hreadyout`` or
       ``ahb_hrdata`` alone (OKAY with zero data). 18 of the 32 mixes of the
       five flops are wrong.
     - serious
     - B1 and C0: ``smp_held`` is registered once in ``clk_fab``
       (``smp_held_q``), and ``held = smp_held & smp_held_q`` enters the two
       response terms.
       ``raise`` keeps ``smp_held``, since only ``req`` samples it and a
       ``req`` raised after the assertion could reach a sample domain that
       has already left a short reset.
     - ``tests/reset_crossing.py``: fails on the netlists of release 1.0 and
       B0 and passes on B1's (run records 18 and 21) and on C0's synthesized
       and recovered netlists (run record 26)
   * - T2
     - The fabric synchronizer took the port ``smp_rst_n``, so with the
       reset released while ``clk_smp`` is stopped, the next transfer raised
       ``req`` into a sample domain still in reset. When ``clk_smp`` starts,
       that domain takes ``req`` for an access cut by the reset and waits for
       it to fall, so ``ahb_hreadyout`` stays low until the next reset.
     - serious
     - B1 and C0: the fabric synchronizer takes the sample domain's
       synchronized reset (``rst_n``), so transfers get ERROR until that
       domain has left reset, with or without ``clk_smp``. A transfer cut by
       the reset, with ``clk_smp`` stopped from the edge that leaves reset,
       still hung, so from release 1.4 ``req`` also waits for ``idle``.
     - bench run ``smp_clock_stopped`` of B1's patched bench: hangs on
       the RTL of release 1.0 and B0 (run record 18). B1's bench run
       ``abandoned_access``: reads cut by a 9 ns and a 0.4 ns sample reset
       with ``clk_smp`` stopped 0 to 6 and 0 to 15 edges after the domain
       leaves reset. Both pass on B1's RTL and netlists (run record 25) and
       on C0's RTL and netlists (run record 26)
   * - T3
     - Software cannot tell B1 from B0, since ``ID`` is unchanged.
     - minor
     - B1: the version field of ``ID`` is 2 (0x53454722). C0's is 3
       (0x53454732), so software can tell C0 from every B1.
     - every run of B1's patched bench reads ``ID`` at bring-up and fails on
       0x53454712 (run records 18 and 21). C0's bench expects 0x53454732
   * - T4
     - A fabric reset drops a write of 0x0000089A to ``JITTER`` after one
       ``clk_smp`` edge has taken its ``req`` into ``u_req_sync``, and
       ``clk_smp`` stops. ``idle`` is still set, so nothing holds back the
       request of an arm in RUNNING accepted after the release. ``clk_smp``
       runs again just after the edge that accepts the arm, and the held
       request starts an access with the arm's address and the dropped
       data: a write of 0 to ``ENABLE`` without ``ack``. The channel stops,
       and ``STATUS`` reads ARMED after the arm.
     - serious
     - C0: ``u_req_sync`` is a ``seg_sync_clear`` whose flops the slave's
       ``settle[0]`` clears while the fabric reset is asserted, so no
       dropped request stays in it. The held command registers load at every
       ``clk_smp`` edge between accesses and hold from the edge that starts
       one, so an access started as the clear lands takes one whole
       command.
     - C0's bench run ``abandoned_access``: writes dropped with ``req`` in
       one or both flops, an arm at the release edge or eight edges later,
       and ``clk_smp`` restarted from 2.2 ns before to 5.8 ns after the
       arm's accepting edge. It fails on B1's RTL and passes, with the
       other eleven runs, on C0's RTL and both netlists, and
       ``tests/reset_crossing.py`` passes on C0's synthesized and recovered
       netlists (run record 26)
   * - Q1
     - Lockup latches only where the receiving flop is earlier: on chain 5's
       hop from ``u_ch0`` into ``u_ch1`` at FF in ``shift``, the receiving
       flop has 3.8 ps of hold inside B1, and the sending flop of the other
       block can be clocked earlier, so hold fails with no latch.
     - serious
     - A lockup latch (``DLLx1``, transparent while its clock is low) on
       every hop between blocks and on every hop from a top flop into a
       block, at the sending side; hops are judged by their flat paths.
     - the flat timing of every hop in ``shift`` at FF, and the scan shift
       through all 32 chains of the top's netlist with the blocks as
       netlists (run record 24)
   * - Q2
     - The stand-in in the notch lies inside the block's ``SIZE`` box, and
       the sign-off command's macro check asks that no two macros overlap.
       The kit defines no overlap layer.
     - serious
     - The forms that could carry the L were tried on the smallest case
       before the top's floorplan. The command reads the bounding box in
       every form, so the overlap of each pair is a pending row with a
       reason that starts with 'tool:', and the project's notch check
       stands in. The stand-in stays in the notch.
     - run record 23; ``flow/quad/check_notch.py`` on the top's database
   * - Q3
     - The top's test-bus budget copied the block's 40%, so the wire from
       the port to the block's pin made every block input exceed the
       block's own budget.
     - serious
     - The top's test bus in ``func``, and every port in ``shift``, has 30%
       of the period. Hops between blocks are judged by their flat paths.
     - the flat check of each block pin's arrival against the block's own
       budget in both modes (run record 24)
   * - Q4
     - In ``shift`` one tester clock drives both top trees, and the top's
       own registers sit mostly on the small ``clk_fab`` tree, so the
       budget reference fell off the blocks' registers by an unbounded
       skew.
     - serious
     - The two top trees reach the blocks' clock pins together in
       ``shift``: the delay goes at the shorter root (``clk_fab``), which
       costs nothing in ``func``.
     - the arrival at each block's clock pins in both modes at every corner
       and hold at FF in ``shift`` on the test-bus inputs (run record 24)
   * - Q5
     - Channels sized by routing demand alone move every bump of the blocks
       beyond them off the sites that each block's own drop analysis used.
     - serious
     - Each channel between blocks is the smallest multiple of 50 um that
       global routing accepts, and the top's drop is reported per rail with
       each block's own drop, their sum held to 3%.
     - the top's bump map against each block's sites and the summed drop per
       rail (run record 24)
