Shortest reset, switch phases and survivor 99
=============================================

Three open items of the testbench, worked on the tree of 08ed7c4 with the
changes of this record. The RTL is the frozen one of e63d4e5 and was not
touched. Every run used 4 threads at most.

Four-state simulation at the shortest reset
-------------------------------------------

The four-state bench held ``ahb_hresetn`` low for eight ``clk_fab`` cycles
and ``smp_rst_n`` for over 30 ``clk_smp`` edges. During such a reset the
channel is STOPPED and the sequencer shifts zeros through its valid and
marker chains, so the bench passed on a copy of the RTL whose chains have no
reset (record 03). The bench now samples ``ahb_hresetn`` low at one
``clk_fab`` edge, then pulses ``smp_rst_n`` low for 0.35 ns between clock
edges, so that the internal sample reset acts at one ``clk_smp`` edge. It
checks the outputs against their reset values in every cycle from the first
edge of each reset, not only for unknowns, and reads back all 20 registers.
``tests/four_state.sh`` takes a patch as a second argument and applies it to
a copy of the RTL. It fails when the patch does not apply, when the
simulation ends without a verdict line, and after 300 s.

The bad input is ``tests/cases/four_state_no_reset.patch``, which removes
``rst`` from the reset condition of the two chains in ``seg_sequencer``.

.. code-block:: text

   $ tests/four_state.sh build/verif/four_state
   FOUR-STATE PASS: outputs at their reset values in 758 clk_smp and 51 clk_fab cycles, 20 registers read back
   exit 0

   $ tests/four_state.sh build/verif/four_state_no_reset tests/cases/four_state_no_reset.patch
   rtl patched with tests/cases/four_state_no_reset.patch
   8.000 ns: dac_marker x, dac_data[7:0] xxxxxxxx, not 0 after the sample reset
   9.000 ns: dac_marker x, dac_data[7:0] xxxxxxxx, not 0 after the sample reset
   10.000 ns: dac_marker x, dac_data[7:0] xxxxxxxx, not 0 after the sample reset
   11.000 ns: dac_marker 0, dac_data[7:0] xxxxxxxx, not 0 after the sample reset
   ...
   15.000 ns: dac_marker 0, dac_data[7:0] xxxxxxxx, not 0 after the sample reset
   FOUR-STATE FAIL: 8 wrong or unknown in 758 clk_smp and 51 clk_fab cycles and 20 of 20 reads
   exit 1

The failure is the one the patch should cause. The sample domain leaves
reset at 6.5 ns, and from the next edge the unknown chain bits reach
``dac_marker`` and the output register until zeros have been shifted
through both chains.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench of run 10
     - Bench of this record
   * - frozen RTL
     - ``FOUR-STATE PASS: no unknown output in 204 cycles after reset``
     - ``FOUR-STATE PASS``, 758 ``clk_smp`` and 51 ``clk_fab`` cycles, 20
       registers
   * - chains without reset
     - ``FOUR-STATE PASS: no unknown output in 204 cycles after reset``
     - ``FOUR-STATE FAIL``, 8 cycles with ``dac_data`` unknown

A side run with the resets in the other order, the sample reset first and
the fabric reset a few cycles after the release, fails. The released sample
domain takes the unknown ``req`` into its decode, the first read never ends
(``ahb_hreadyout x, ahb_hresp x during the read of 0000``), and the bench
stops at its watchdog. This is a condition on the power-up sequence rather
than a fault of the bench, and the specification now states it.

Switch case at six phases
-------------------------

The switch run checked 14 writes at the one phase that ``clk_fab`` starts
with. Five frames now follow the first one, each with four writes
(``TABLE_SET`` out and back, each followed by a ``LEVELS`` write). Before
each frame the bench stretches one low phase of ``clk_fab``, so that its
rising edges then fall a set time after those of ``clk_smp``, measures that
offset from the recorded edges, and fails when it is not reached. The check
of each write now works in time. The register change, counted back from
the first new output, must fall between the two ``clk_fab`` edges that the
handshake allows, taken from the recorded edges, so that the same check
holds at every phase. The case files were regenerated with
``make cases``. Only the three ``switch`` files changed.

The sign-off run's ``switch`` log, first and last write of each phase:

.. code-block:: text

   offset 850 ps, write to 0028: register changed 11850 ps before the response, first new output 9 edges later
   offset 850 ps, write to 0028: register changed 11850 ps before the response, first new output 9 edges later
   offset 20 ps, write to 0028: register changed 11020 ps before the response, first new output 9 edges later
   offset 20 ps, write to 0020: register changed 11020 ps before the response, first new output 7 edges later
   offset 250 ps, write to 0028: register changed 11250 ps before the response, first new output 9 edges later
   offset 250 ps, write to 0020: register changed 11250 ps before the response, first new output 7 edges later
   offset 500 ps, write to 0028: register changed 11500 ps before the response, first new output 9 edges later
   offset 500 ps, write to 0020: register changed 11500 ps before the response, first new output 7 edges later
   offset 750 ps, write to 0028: register changed 11750 ps before the response, first new output 9 edges later
   offset 750 ps, write to 0020: register changed 11750 ps before the response, first new output 7 edges later
   offset 980 ps, write to 0028: register changed 11980 ps before the response, first new output 9 edges later
   offset 980 ps, write to 0020: register changed 11980 ps before the response, first new output 7 edges later
   checked 6 frames, 2206 output cycles against the model, 1334 bus transfers
   BENCH PASS

The register change leads the response by 11 ns plus the offset at every
phase, inside the window of 8 to 12 ns that the handshake allows.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Phases of ``clk_fab`` (ns after ``clk_smp``)
     - 0.85
     - 0.85, 0.02, 0.25, 0.50, 0.75, 0.98
   * - Writes checked
     - 14
     - 34
   * - Frames
     - 2
     - 6

The figures before come from the bench and case files of c398e9b on a
Verilator build outside sign-off. The new checks were seen to fail on two
copies of the bench, built the same way. With the stretch of ``clk_fab``
removed, the run stops at ``BENCH FAIL: clk_fab rises 850 ps after
clk_smp, not 20 ps``. With a ``TABLE_SET`` write counted as reaching the
samples eight edges after its register change instead of nine, it stops at
``BENCH FAIL: write to 0020 changed its register 11850 ps before the
response, the write to 0028 10850 ps``.

Survivor 99
-----------

Sign-off names the mutant:

.. code-block:: text

   survivor 99 (control): rtl/seg_victim.sv:163: the value after 'active <= cfg_source == SOURCE_PATTERN;' stuck at 1, in the logic of u_victim.active

With ``active`` set at every frame start, the victim reads the pattern SRAM
during PRBS frames and fills its bit buffer, which a PRBS source never
selects. A frame start on the user pattern reloads the buffer and the
offset and drops a read in flight, so no port differs in any cycle. The
specification does not ask for the SRAM to be idle during PRBS frames, and
the bench may not look inside the design (sign-off's ``bench/inside``), so
no bench check was added. The reason stands in the verification section of
the specification, and the mutant stays a survivor within the bar.

Sign-off run
------------

.. code-block:: text

   $ signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants --out build/verif/so -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  bench        14 of 14 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 235 s
           note: survivor 99 (control): rtl/seg_victim.sv:163: the value after 'active <= cfg_source == SOURCE_PATTERN;' stuck at 1, in the logic of u_victim.active
   figures: bench_samples_per_cycle=32 bench_latency_cycles=10 bench_workload_start_ns=18488 bench_workload_end_ns=22585
   SIGNOFF PARTIAL seg_channel (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - This record
   * - Bench runs passed
     - 10 of 10
     - 10 of 10
   * - Lines, branches covered
     - 100%, 100%
     - 100% (492 of 492), 100% (214 of 214)
   * - Mutants caught, all
     - 100%
     - 30 of 30, 3 more proved equivalent
   * - Mutants caught, control
     - 95%
     - 19 of 20, survivor 99
   * - RTL simulation, all runs
     -
     - 3.7 s

Not run
-------

Sign-off's gate-level simulation was not run, because no netlist was built
for this record. The ``switch`` run at its new phases has therefore passed
on the RTL only, and the next whole sign-off run is the first to run it on
the synthesized and the final netlist. The rest of the whole sign-off run
and the flow were not run either.
