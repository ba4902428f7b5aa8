seg_channel specification
=========================

``seg_channel`` is one channel of the stressed-eye synthesizer in a 16 GT/s
receiver-compliance pattern generator. Every cycle of the sample clock it
delivers 32 signed 8-bit samples to the channel's DAC serializer, which is
16 UI at two samples per UI, with no bubbles. The victim pattern is delayed
per sample by a jitter delay, interpolated linearly, and summed with a
crosstalk term that a distributed-arithmetic FIR computes from an
independent aggressor. The chip holds four instances, aligned by a common
frame sync. The block is hardened in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as
one flat level of about 47,000 placed cells and six SRAM macros.

The ports and registers, and what the host sees at them, are given in
:doc:`interface`. This document gives the function, the pipeline, the
clocking and the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk_smp``
     - ``clk_smp``
     - 1.0 ns
     - datapath, configuration registers, all six SRAMs
   * - ``clk_fab``
     - ``clk_fab``
     - 4.0 ns or any longer period, asynchronous to ``clk_smp``
     - AHB-Lite slave
   * - ``clk_scan``
     - ``clk_smp`` and ``clk_fab``
     - 10.0 ns
     - scan shift, both clock pins driven from one tester channel

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
No clock is divided or generated inside the block.

``smp_rst_n`` is asynchronous and active low. It enters a reset synchronizer
in the sample domain (asynchronous assertion, release on the second
``clk_smp`` edge after the port rises), whose output is the synchronous
reset of every other sample-domain flop. A second reset synchronizer in the
fabric domain takes that output (in release 1.0 and B0 the port itself), so
that the slave knows that the sample domain is held. ``ahb_hresetn`` is the
bus's HRESETn. The chip's reset controller releases it synchronously to
``clk_fab``, and it is used directly as the fabric domain's synchronous
reset.

Pipeline data registers carry no reset. The output register, the marker
flop, the channel state, the handshake flops and the gated configuration
banks have a synchronous reset. In C0 the two flops of the request
synchronizer are also cleared asynchronously while the fabric reset is
asserted (Revisions, The request after a reset). Each clock gate opens
while its domain is in reset, so that the banks behind it take their reset
values.

Number formats
--------------

All numbers are two's complement. Samples are 12 bits inside the block and 8
bits at the port. Products and divisions by powers of two truncate toward
minus infinity (arithmetic shift right). A sample ``s`` (0 to 31) of a cycle
lies in UI ``s / 2`` of that cycle, rounded down. Sample 0 is the earliest
and leaves in ``dac_data[7:0]``. Sample ``s`` is in ``dac_data[8s+7:8s]``.

Bits are counted from the frame start. The victim bit of UI ``m`` of a frame
is ``v[m]``, and the aggressor bit is ``a[m]``. Cycle ``n`` of a frame
(``n`` = 0 for the first) carries UI ``16n`` to ``16n+15`` and samples
``32n`` to ``32n+31``. Every bit with a negative index, which is the history
before a frame's first UI, is 0.

Sources
-------

PRBS generators
~~~~~~~~~~~~~~~

Each PRBS of length ``N`` starts from the ``N`` low bits of its seed register:
``b[m]`` is seed bit ``m`` for ``m < N``. After that:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Polynomial
     - Recurrence
   * - PRBS7
     - x^7 + x^6 + 1
     - ``b[m] = b[m-6] xor b[m-7]``
   * - PRBS15
     - x^15 + x^14 + 1
     - ``b[m] = b[m-14] xor b[m-15]``
   * - PRBS31
     - x^31 + x^28 + 1
     - ``b[m] = b[m-28] xor b[m-31]``

A seed whose ``N`` low bits are all zero would lock the generator at zero.
Such a seed is taken as all ones. Seeds and the source select are read at
each frame start. They are taken in the cycle after edge 0 (Pipeline and
latency), so a frame uses a write whose register change falls at or before
its edge 0, and a later write from the next frame start.

Victim source
~~~~~~~~~~~~~

``SOURCE`` selects PRBS7, PRBS15, PRBS31 or the user pattern. The PRBS
sources give ``v[m] = b[m]`` from ``VICTIM_SEED``.

The user pattern is ``L`` bits long, with ``L`` from 1 to 16,384 set by
``PATTERN_LAST`` = ``L - 1``. Pattern bit ``j`` is bit ``j mod 64`` of word
``j / 64`` of the pattern SRAM (``fakeram_256x64``). The victim repeats the
pattern without a gap, ``v[m] = p[m mod L]``, so a 130-bit pattern sends
bits 128 and 129 followed by bits 0 to 13 in its ninth cycle. Patterns
shorter than 16 bits repeat several times within a cycle.

The source keeps a bit buffer of up to 128 bits and takes 16 bits from it
every cycle. It appends one chunk per cycle when fewer than 64 bits remain
after that cycle's 16: a full 64-bit word, or the ``r = (L-1) mod 64 + 1``
valid bits of the last word. Word 0 is held in its own 64-bit register from
ARMED until STOPPED, so every frame starts from that register and the SRAM
is read from word 1 at edge 1. Where the whole pattern fits in word 0
(``L`` up to 64), the register holds the pattern repeated ``2^t`` times for
the largest ``t`` that keeps ``2^t L`` within 64 bits, so that every chunk is
at least 33 bits long and the buffer never runs dry. The copy is built while
the channel arms, before the arm write completes on the bus.

Aggressor source
~~~~~~~~~~~~~~~~

The aggressor is PRBS31 from ``AGGRESSOR_SEED``, ``a[m] = b[m]``. The
window of cycle ``n`` is the 20 bits ``W[j] = a[16n + j - 4]`` for ``j`` = 0
to 19: the 4 UI before the cycle in ``W[3:0]`` and its 16 UI in
``W[19:4]``. In the first cycle of a frame ``W[3:0]`` is 0.

Jitter
------

The jitter uses its own PRBS31, ``g[m]``, from ``JITTER_SEED``. Cycle ``n``
of a frame sees the 32 bits ``g[n]`` to ``g[n+31]``, and tap ``k`` (0 to 31)
takes bit ``g[n+31-k]``, so tap 0 sees the newest bit. With ``c[k]`` the
signed 8-bit tap registers:

.. code-block:: text

   A = sum over k of (g[n+31-k] ? +c[k] : -c[k])      (-4096 to 4096)
   J = JIT_OFFSET + floor(A / 2^JIT_SHIFT)

``JIT_OFFSET`` is unsigned 8 bits and ``JIT_SHIFT`` 0 to 15. ``J`` is held
as 14 bits signed, in samples with six fraction bits. One ``J`` serves all
32 samples of a cycle.

Lanes
-----

Each of the 32 lanes makes one output sample ``s`` per cycle. With ``t`` =
``32n + s`` the sample's index in the frame, and ``level(x)`` =
``LEVEL_HI`` when ``x`` = 1 and ``LEVEL_LO`` otherwise:

1. Pattern-dependent delay. The history index ``h`` is built from the victim
   UI that holds sample ``t - iJ``, where ``iJ = clamp(J, 0, 255) >> 6`` is
   the whole-sample part of the jitter delay. With ``u = floor((t - iJ)/2)``,
   bit ``k`` of ``h`` is ``v[u - k]`` for ``k`` = 0 to ``PDJ_HISTORY - 1``.
   ``P[h]`` is a signed 8-bit register.
2. Total delay. ``D = clamp(J + P[h], 0, 255)``, ``i = D >> 6``,
   ``f = D & 63``.
3. Interpolation. ``a = level(v[floor((t - i)/2)])`` and
   ``b = level(v[floor((t - i - 1)/2)])``. Then
   ``y = a + floor((b - a) * f / 64)``. Because ``b - a`` is 0, ``+Δ`` or
   ``-Δ`` with ``Δ = LEVEL_HI - LEVEL_LO``, the lane multiplies ``f`` by the
   registered ``Δ`` and selects the sign. ``y`` lies between ``a`` and ``b``
   and fits in 12 bits.
4. Crosstalk and output. ``X`` is the crosstalk term of sample ``s``
   (below). The output is ``clamp(floor((y + X + 8) / 16), -128, 127)``,
   which rounds half up and saturates to 8 bits.

The history index follows the edge that the sample shows. Indexing ``P`` by
the output sample's own UI would, once the delay reaches one UI, take the
bit after the edge and lose the oldest bit of the history, so the table
entry of one edge would change with the jitter.

``PDJ_HISTORY`` sets the number of ``P`` entries (``2^PDJ_HISTORY``) and the
depth of each lane's lookup mux. It may lie between 2 and 4, and is set to
come nearest the planned 47,000 placed cells. The first placed run at 3 held
48,978 standard cells, about 2,000 over the plan, while one step of the
parameter moves about 1,600 cells and the clock tree and scan hold buffers
are still to come, so it is 2. It is a parameter of the RTL, never
overridden at instantiation.

Crosstalk
---------

The tables are five ``fakeram7_64x256`` SRAMs, one for each 4-bit group of
the aggressor window. Table ``g`` (0 to 4) is read at the address
``{SET, W[4g+3:4g]}``, so ``W[4g]`` is address bit 0 and ``SET`` (the
``TABLE_SET`` register) the two top bits. Byte ``s`` of the 256-bit word,
bits ``8s+7:8s``, is the signed term ``T_g`` of sample ``s``, and

.. code-block:: text

   X = T0 + T1 + T2 + T3 + T4        (-640 to 635)

A change of ``TABLE_SET`` takes effect for all five tables and all 32
samples of one cycle, and for every cycle after it. The host writes the
tables only while the channel is STOPPED.

Channel states
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Entered by
     - Outputs
     - Frame sync
   * - STOPPED
     - reset, or a write of 0 to ``CTRL.ENABLE``
     - ``dac_data`` = 0, ``dac_marker`` = 0
     - ignored
   * - ARMED
     - a write of 1 to ``CTRL.ENABLE`` in STOPPED, once word 0 of the pattern
       SRAM and its repeated copy are registered
     - ``dac_data`` = 0, ``dac_marker`` = 0
     - starts a frame, the channel enters RUNNING
   * - RUNNING
     - a frame sync in ARMED
     - the samples of the running frame
     - restarts the frame

A frame start restarts every source and the jitter PRBS from their seeds and
clears the victim and aggressor history. The arm write completes on the bus
only after the channel is ARMED, so a frame sync is accepted once the arm
write has completed. A frame sync in the same cycle as a stop is ignored. A
stop clears every pipeline stage, so ``dac_data`` is 0 and ``dac_marker``
low from the first ``clk_smp`` edge after ``STATE`` becomes STOPPED.

Pipeline and latency
--------------------

Latency counts ``clk_smp`` edges from the edge that samples ``frame_sync``
high at the port (edge 0) to the edge that launches the frame's first sample
on ``dac_data``. It is 10 cycles for every source, table set and delay, and
for a frame started from ARMED or during RUNNING. ``dac_marker`` is high for
exactly the cycle that carries the first sample of a frame. Frames follow
each other without a gap: the last cycle of the old frame leaves at edge 9
and the new frame's first cycle at edge 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Victim and delay path
     - Crosstalk path
   * - 0
     - ``frame_sync`` capture flop
     -
   * - 1
     - victim word and history, jitter PRBS window
     - aggressor window
   * - 2
     - jitter FIR partial sums
     - table addresses, registered beside the SRAMs
   * - 3
     - jitter FIR sum ``A``
     - SRAM read (address sampled)
   * - 4
     - ``J`` and ``iJ``, copies toward the lanes
     - table output registers beside the SRAM pins
   * - 5
     - ``D`` in each lane
     - crosstalk sum, first level
   * - 6
     - levels selected, ``f * Δ`` in carry-save form
     - ``X`` beside the tables
   * - 7
     - product resolved, sign applied
     - ``X`` in the lane
   * - 8
     - ``y``
     - ``X`` aligned with ``y``
   * - 9
     - ``y + X``, rounding and saturation
     -
   * - 10
     - ``dac_data`` output register
     -

Throughput is 32 samples every cycle in RUNNING, with no stall path anywhere
in the datapath. The level registers, ``Δ`` and ``J`` reach the lanes as
registered copies beside each group of eight lanes. A write to a level, tap,
jitter or ``P`` register while RUNNING takes effect whole at one cycle
boundary: every sample of a cycle uses either the old or the new value.

Host access
-----------

The slave registers each transfer's address, direction and write data in
``clk_fab`` flops, raises ``req`` and holds ``ahb_hreadyout`` low. The
sample domain synchronizes ``req``, copies the held buses into its own flops
at the edge that first sees ``req`` high, performs the access, and raises
``ack`` with the read data held in ``clk_smp`` flops. The slave returns the
data and OKAY or ERROR when its synchronized ``ack`` arrives, and lowers
``req``. The sample domain lowers ``ack`` when it sees ``req`` low. The
crossings are ``req``, ``ack``, the sample reset (synchronized into
``clk_fab``), and the held buses in both directions, which are qualified by
the synchronized handshake. C0 and B1 of release 1.4 add ``idle`` from the
sample domain, and C0 the fabric reset's clear of the request synchronizer
(Revisions, Crossings and scan in B1 and C0).

The tables and the pattern SRAM are written 32 bits at a time through a
256-bit staging register, and the write to the last slice of a word commits
the word. The datapath owns the SRAM ports in ARMED and RUNNING, so host
accesses to any SRAM are refused with ERROR unless the channel is STOPPED.
The SRAM wrappers block every write while ``scan_en`` is high or the sample
reset is asserted.

Resets of one domain alone
--------------------------

This section gives the behaviour of revision C0. Where earlier revisions
differ is given under Revisions.

A sample reset (``smp_rst_n`` low) stops the channel. At the first
``clk_smp`` edge with the internal reset asserted, ``dac_data`` becomes 0,
``dac_marker`` low, the channel STOPPED, ``ack`` low, and every gated
register takes its reset value. SRAM contents are kept. The fabric-domain
copy of the reset (``smp_held``) asserts at once and reaches the slave's
responses through one ``clk_fab`` flop, so a response registered at the
first ``clk_fab`` edge after the fall is not affected and a pending transfer
otherwise ends with ERROR. ``smp_held`` is released from the sample domain's
own synchronized reset, so every transfer gets ERROR until that domain has
left reset, also while ``clk_smp`` is stopped. :doc:`interface` gives the
window in ``clk_fab`` edges under Reset values and windows. After the
release the sample domain ignores ``req`` until it has seen it low, so an
access that was cut by the reset is never repeated.

A fabric reset (``ahb_hresetn`` low) stops only the slave. From the first
``clk_fab`` edge with it low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low,
``req`` low, and no transfer is accepted. Until the edge that samples the
release, the slave also holds the sample domain's request synchronizer
cleared. The sample domain keeps running and finishes an access that it had
started, without ``ack``, and a request that had started no access is
discarded. A transfer in the first cycle after the release is accepted. Its
request waits until four ``clk_fab`` edges after the release, until the
synchronized ``ack`` is low and until the sample domain has seen ``req``
low, so that neither an abandoned access nor a discarded request can meet
it, also while ``clk_smp`` is stopped (Revisions, The request after a
reset).

Clock gating
------------

Every register bank that the host writes sits behind a ``seg_clock_gate``
(``ICGx1``, test enable on ``scan_en``) whose enable is the bank's write
strobe or the sample reset. A bank is one register of the map, or one
32-bit slice of the staging register.

Scan
----

Full scan uses 32 chains within 5% of each other in length, loaded and
unloaded at once through ``scan_in[31:0]`` and ``scan_out[31:0]`` on the
south edge. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The
8,817 scan flops of release 1.0's netlist, which B0 and B1 keep, make 17
chains of 276 flops and 15 of 275 (:doc:`integration`, Scan). C0's netlist
is stitched anew, and its 8,817 scan flops make chains of the same lengths,
with 94 ``clk_fab`` flops in the first. Scan flops are ``SDFHx1``, whose output
is inverted, so a chain of odd length returns its input inverted. The chains are stitched by placement, and the stitch writes
the order of every chain, which the tester needs. The ``clk_fab`` flops (92
in release 1.0) open one chain and are followed by a lockup latch
(``DLLx1``, transparent while the launching clock is low) where that chain
passes to the ``clk_smp`` tree. Where both stages of a synchronizer are in a
chain, the first is always followed by the second.

Scan insertion swaps only the rising-edge flops without a clear or preset
(``DFFHQNx1`` to ``DFFHQNx3``) for scan flops, and leaves the others out of
the chains. In release 1.0, B0 and B1 these are the four flops of the two
reset synchronizers. C0 adds the two flops of the request synchronizer,
which have an asynchronous clear, and the first flop of ``idle``'s
synchronizer, which takes the falling edge and is mapped to ``DFFLQx4``.
The spare flops of B0 and C0 are added after the stitch and are in no
chain, and so are the three that B1 takes from them (``smp_held_q``,
``idle_meta`` and ``idle_seen``). In C0 ``smp_held_q`` and ``idle_seen``
are synthesized flops and are scanned.

The scan ports stand in the RTL, with ``scan_out`` tied low, and are
rewired by scan insertion. ``smp_rst_n`` is held low while ``scan_en``
falls, so that the end of shift writes no SRAM. The shift leaves ``req`` and the slave's flops
at shifted values, as at power-up. After a shift, ``ahb_hresetn`` is sampled
low before ``smp_rst_n`` rises, as at power-up.

Verification
------------

The testbench drives and reads only the ports. It compares every output
cycle with the reference model through case files that the model writes,
checks every bus response against the register map, and measures the
samples per cycle and the latency in its workload run. Sign-off runs it on
the RTL and on both netlists, and draws its mutants from the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - one PRBS31 frame of 4,096 cycles, which also gives the activity for
       power
   * - ``sources``
     - PRBS7, PRBS15 and PRBS31 with random and zero seeds, frame syncs on
       consecutive edges, and a stop among frame syncs
   * - ``pattern``
     - user patterns of 1 to 130 bits and of 16,384 bits, frames restarted
       while RUNNING
   * - ``switch``
     - register writes while RUNNING at six phases of ``clk_fab``
   * - ``delay``
     - delay clamping on both sides, saturation, inverted levels and
       crosstalk alone
   * - ``errors``
     - refused transfers in STOPPED, ARMED and RUNNING, field masks, IDLE
       and BUSY transfers, and a held ``ahb_hready``
   * - ``sram``
     - address-walking words in all six SRAMs, reads right after a commit,
       and slices staged in any order
   * - ``scan``
     - shift with the resets held and released, and SRAM commits while
       ``scan_en`` is high, with every SRAM word read back after each
   * - ``sample_reset``
     - sample resets in mid-frame, at each edge of the ERROR window and
       while a write waits
   * - ``fabric_reset``
     - fabric resets in mid-traffic and transfers right after the release
   * - ``smp_clock_stopped``
     - revisions B1 and C0: sample resets pulsed and released while
       ``clk_smp`` is stopped, with transfers at the first three ``clk_fab``
       edges after each release, then ``clk_smp`` restarted and every
       register read
   * - ``abandoned_access``
     - revisions B1 and C0: a read, a write and an arm dropped by a fabric
       reset, and reads cut by a 9 ns and a 0.4 ns sample reset, with
       ``clk_smp`` stopped a swept number of edges later. In C0 also a write
       of 0x0000089A to ``JITTER`` dropped with its ``req`` in one or both
       flops of the request synchronizer and ``clk_smp`` stopped, then an arm
       in RUNNING accepted at the release edge or eight edges later, with
       the first ``clk_smp`` edge from 2.2 ns before to 5.8 ns after the
       edge that accepts the arm in steps of 0.5 ns. ``STATUS`` must read
       RUNNING, ``CTRL`` 1 and ``JITTER`` 0 or 0x89A after each case

Writes while running
~~~~~~~~~~~~~~~~~~~~

The ``switch`` run writes ``TABLE_SET``, ``LEVELS``, ``JITTER``, every tap
word, the ``P`` word, then ``JITTER`` and ``TABLE_SET`` again in its first
frame, and ``TABLE_SET`` and ``LEVELS`` twice in each of five further
frames. Every write changes every cycle of the model's output, so the
testbench places each switch to one cycle. Counted back from the first new
cycle by the edges that :doc:`interface` gives under Bus transfers, the
register change must fall between the third and the second ``clk_fab``
rising edge before the edge that registers the response. It must also lead
the response by the same time for every write of one frame.

Before each further frame, the low half of one ``clk_fab`` cycle is
stretched, which is a legal waveform for an asynchronous clock, so that
``clk_fab`` then rises 0.02, 0.25, 0.50, 0.75 or 0.98 ns after
``clk_smp``. The first frame runs at 0.85 ns. The testbench measures
the offset from the clock edges and fails when it differs. Coincident edges
are left out, because a zero-delay simulation orders them arbitrarily.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/four_state.sh`` runs the RTL in Icarus from unknown flops with the
shortest resets that this specification allows. ``ahb_hresetn`` is sampled
low at one ``clk_fab`` edge. ``smp_rst_n`` is then pulsed low for 0.35 ns
between clock edges of both domains, so that the internal sample reset is
asserted at one ``clk_smp`` edge. This specification sets no minimum width
for the port, and 0.35 ns is the minimum pulse width of the reset pin of the
synchronizer flop (``DFFASRHQNx1``, 321 ps at SS and 320 ps input slew),
rounded up. From the first edge of each reset, ``dac_data``,
``dac_marker`` and ``scan_out`` must be 0 in every ``clk_smp`` cycle, and
``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` 0 in every
``clk_fab`` cycle. After 200 ``clk_smp`` cycles every register is read and
must return its reset value with OKAY.

The fabric reset comes first. Until it has acted ``req`` has no defined
value, and a sample domain released before then can take it for a
request, in hardware as well as in four-state simulation. At power-up
``ahb_hresetn`` must therefore be sampled low before ``smp_rst_n`` rises.

A reset held for many cycles shifts zeros through the sequencer's valid and
marker chains, so only a reset of one edge shows whether they have their
own reset. Run record 11 shows the check failing on a copy of the RTL
without it.

Reset crossing of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_crossing.py`` reads a gate-level netlist and the cells'
functions from the kit's Liberty. The output of every flop whose clear or
preset is on a live net asserts asynchronously. These flops are those of
the reset synchronizers and, in C0, the two of the request synchronizer.
The check follows that output through the logic to flop, latch, clock-gate
and SRAM inputs, and counts an input as reached where the signal can change
it with the other inputs free. A reached flop is reset
use where the asserted signal forces its D to a constant in a three-valued
simulation of its cone, and data use otherwise.

An asynchronously asserted signal may have one flop of data use, which
samples it. Where it has more, the check holds the output of a flop that
samples the signal through buffers and inverters alone at its value before
the assertion and counts again. The signal passes when at most one flop of
data use is left, since the held copy changes only later edges, by which
time the signal has settled. The sample domain's ``rst`` is reset use at
about 1,000 flops, clock gates and SRAM write enables. ``smp_held`` of
release 1.0 and B0 is data use at ``pending``, ``req``, ``ahb_hreadyout``
and ``ahb_hresp``, so the check fails there. In B1 and C0, ``smp_held_q``
samples it, ``held`` is then constant, and only ``raise`` into ``req`` is
left, so the check passes. The cleared output of C0's request synchronizer
forces ``decode`` and ``ack`` to 0, and its one flop of data use is
``req_seen_low``, so it passes too. It would fail if ``start`` loaded the
held command registers, since they would then be data use (Revisions, The
request after a reset).
``tests/reset_crossing_cases.sh`` runs it on small netlists in
``tests/cases/reset_crossing`` with known verdicts.

The check does not show that the flops of reset use take the reset value at
the same edge. ``ahb_hrdata`` is reset use in this sense, although a late
sample there gives wrong read data (Revisions). It assumes ``scan_en`` low.

Mutants
~~~~~~~

One mutant of sign-off's draw survives. Survivor 99 holds the victim's SRAM
source active from every frame start, so the victim reads the pattern SRAM
during PRBS frames. The words fill a bit buffer that a PRBS source never
selects, and the next frame start on the user pattern reloads that buffer,
so no port shows the change in any cycle. This specification does not
require the pattern SRAM to be idle during PRBS frames, and the testbench
looks only at the ports, so the mutant stays a survivor. It would cost only
SRAM read power.

Floorplan
---------

The outline is an L: a rectangle of width ``W`` and height ``H`` whose
northeast corner, ``W/3`` by ``H/2``, is cut out for the DAC retiming and
serializer block. The die is a rectilinear area of six vertices, and the
hand-off LEF and GDS carry the same L. Utilization is the standard-cell and
macro area of the synthesized netlist over the core area of the L. At the
planned 50%, with about 6,500 um2 of cells and 8,480 um2 of macros, the L
holds about 30,000 um2, near 210 by 172 um with a 70 by 86 um notch. The
outline was derived once, at RTL freeze, from the frozen netlist and 50%
starting utilization. The core is the L drawn in by a margin ``m`` of 1.08 um
on every edge, so its area is ``(W - 2m)(H - 2m) - WH/6``. Setting that area
to twice the netlist's 6,853 um2 of cells and 8,483 um2 of macros and keeping
the aspect of 210 by 172 gives ``H`` = 176.040 um (a multiple of the 1.08 um
row pair) and ``W`` = 215.136 um (a multiple of the 0.648 um column pitch).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 215.136 by 176.040 um, 37,873 um2 bounding box
   * - Notch
     - 71.712 by 88.020 um, north-east corner
   * - Core margin
     - 1.08 um on every edge
   * - Die area of the L
     - 31,560 um2
   * - Core area of the L
     - 30,720 um2
   * - Synthesized netlist over the core
     - 49.9%

These figures are constants of the floorplan, and the floorplan check holds
every placed and routed database to them. No later netlist change moves the
outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - AHB-Lite slave, register bank, sequencer, frame-sync capture flop
   * - North-west
     - pattern SRAM (pins east), victim, aggressor and jitter sources
   * - Centre
     - the five table SRAMs in two columns, three and two, with their pin
       edges facing a vertical channel that holds the address and output
       registers and the crosstalk sum
   * - Band along the notch's inner edges
     - the 32 lanes, 16 along each edge, each output register near its pins
   * - South edge
     - test bus, ``clk_smp`` and ``smp_rst_n`` below the centre channel

Each table SRAM has its 521 signal pins on one vertical edge (M4), with the
256 read outputs in the lowest 12.3 um of it. The macros are placed R0, MY,
MX or R180, never turned by 90 degrees, and neighbours in a column are
mirrored so that their output windows spread along the channel. Summing the
five tables in the channel sends 32 sums of 11 bits to the lanes instead of
five 256-bit buses.

Signals route on M1 to M7. M8 and M9 carry only the power mesh, fed from the
chip's bumps over the block's M9 straps. The static drop is at most 3% on
VDD and on VSS, with each table SRAM taken at 5 mW and the pattern SRAM at
2 mW.

Compact derivative
~~~~~~~~~~~~~~~~~~

``seg_channel_compact`` is the same netlist in a smaller L, for a chip that
places four channels. It keeps the frozen netlist, the notch of 71.712 by
88.020 um in the north-east corner, the pin edges, the 1.08 um core margin,
the modes, clocks, port budgets and supply rules. Only the outline, the
macro plan, the clock tree of ``clk_smp``, the bumps and the scan order
change. ``VARIANT=compact`` selects it in every make target, and it is
built into ``build/seg_channel_compact`` from the netlist of release 1.0.

The outline is sized for 70% starting utilization. The core of the L must
then hold (6,853 + 8,483) / 0.70 = 21,909 um2. Its height is set by the
column of two table SRAMs under the notch: two tables of 46.8 um, the
4.32 um gap between them, a 2 um halo above and below and the core margin
give 104.1 um, so ``H`` is at least 88.02 + 104.1 = 192.1 um. ``H`` =
192.240 um is the next multiple of the 1.08 um row pair, and the core area
then gives ``W`` = 150.984 um, a multiple of the 0.648 um column pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Compact
   * - Die
     - 215.136 by 176.040 um
     - 150.984 by 192.240 um
   * - Bounding box
     - 37,873 um2
     - 29,025 um2
   * - Die area of the L
     - 31,560 um2
     - 22,713 um2
   * - Core area of the L
     - 30,720 um2
     - 21,976 um2
   * - Synthesized netlist over the core
     - 49.9%
     - 69.8%
   * - Placed utilization held by the floorplan check
     - 48 to 60%
     - 68 to 80%

The aspect follows from the macros. At the 1.0 aspect, a die of about 164.6
by 176.0 um leaves 88 um under the notch, which holds one table, and an arm
of 92.9 um above it, which cannot hold two table columns and the channel
between them. The five tables would then need a second channel, or a column
that reaches into the notch. A square die of about 170 um leaves 82.6 um
under the notch, with the same problem. The taller L keeps the plan of 1.0,
three tables in the west column and two in the east column facing one
channel, and its east column fits under the notch.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Change from 1.0
   * - West column
     - three tables from the south edge, pins east
     - moved to the west edge, since the 35 um host strip is gone
   * - Centre
     - the 30 um channel with the table registers and the crosstalk sum,
       and the ``clk_smp`` and ``smp_rst_n`` pins below it
     - same width, 65% density in place of 50%
   * - East column
     - two tables under the notch, pins west
     - moved under the notch's south edge
   * - Arm above the west column
     - host logic and AHB-Lite and ``frame_sync`` pins on the west edge,
       victim, aggressor and jitter sources, and lanes 0 to 15 along the
       notch's west edge
     - the host logic moved from the west strip to the top of the arm
   * - Bar east of the tables
     - lanes 16 to 31 along the notch's south edge, the pattern SRAM in the
       south-east corner (pins west), scan inputs and outputs on the south
       edge
     - the pattern SRAM moved from the north-west corner to sit beside the
       victim source's lanes; the scan inputs moved east with it

The ``clk_smp`` pin stays on the south edge below the channel, which puts
the arm's registers up to 190 um from it. The compact derivative uses a
region tree (``CLOCK_TREE=region``). The sinks of ``clk_smp`` are split into
the arm above the notch's south edge, the bar east of the table columns and
the rest of the bar, each with a root buffer at the centre of its sinks, and
the tree builder builds one tree below each root. A part whose registers
come out more than one buffer step (30 ps at SS) ahead of the latest part
is delayed by buffers ahead of its root. On the same placement, at global
route, the tree of 1.0 gave 99.3 ps of ``clk_smp`` skew at SS and 322.8 ps
of mean insertion delay, and the region tree 50.5 ps and 267.7 ps, with half
the hold buffers (run record 14). The parts came out within 17 ps of each
other, so no part is delayed. The worst setup paths start in register banks
behind clock gates, which the region tree clocks up to 20 ps after its mean.

The routed database of the compact derivative goes through a hold ECO
(``eco/hold.tcl``, stage ``5_2_hold``) before the final stage. A register
whose hold slack at FF, in the flow's constraints with extracted parasitics,
is under 5 ps is clocked earlier: the lowest clock buffer above it that is
not SLVT yet is swapped to the SLVT flavour of the same footprint, one level
more in each of up to four rounds. Drivers within 2% of their slew limit at
SS are swapped to SLVT too. The swaps are chosen in one session and applied
in a second one to the routed database as it was, because extraction drops
the router's patches from the database. No wire changes, and the ECO fails
unless hold and setup are both met after it. Hold buffers were tried first,
but the incremental detailed route after two of them routed the whole block
again.

The first compact floorplan kept an 8 um host strip on the west edge beside
the west column, with a 26 um channel. It placed at +54.1 ps, but the clock
tree stage could not legalize six host registers after inserting 2,744 hold
buffers in the strip (run record 14). The host logic therefore moved to the
top of the arm and the channel went back to 30 um.

Spare cells
~~~~~~~~~~~

Revisions B0 and C0 carry spare cells so that a fix after tape-out can be
made in metal alone. They are placed in clusters on a regular grid over the
core of the L. The grid divides the core into columns and rows of about 18 um
(17.75 by 17.39 um for release 1.0's outline), with one cluster at the centre
of each cell of the grid. A grid point in the notch or within 2 um of an
SRAM is left out, which leaves 61 clusters. Every register lies within 30 um
(Manhattan) of a cluster, 26.2 um at most in the placed databases of B0 and
C0, and the floorplan check holds the grid, the mix and that distance on
every placed database of B0, B1 and C0.

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Use in a fix
   * - 2 ``DFFHQNx1``
     - a register in either clock domain
   * - 2 ``INVx1``, 1 ``INVx4``, 1 ``BUFx4``
     - polarity, and a long or loaded net
   * - 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AND2x2``, 1 ``OR2x2``
     - decodes and enables
   * - 1 each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - a term added to or removed from a sum of products
   * - 1 ``XOR2x1``, 1 ``XNOR2x1``
     - a flipped bit or a compare
   * - 1 ``AO22x1``
     - a two-input multiplexer with an inverter on its select, since the kit
       has no multiplexer cell
   * - 1 ``TIELOx1``
     - ties every input of the cluster low

A cluster holds 20 spare cells and its tie cell, 2.43 um2, and the 61 clusters
hold 1,220 cells and 148.5 um2, about 1.8% of the standard-cell area. Every
input, including the flops' clock pins, is tied low, so no spare switches, no
spare loads a clock tree, and each output sits at a known level. All spares
are RVT, the flavour of least leakage. They are named
``spare_rROW_cCOLUMN_KIND_INDEX`` and their tie nets ``spare_rROW_cCOLUMN_lo``.

The spares of B0 are added to release 1.0's global placement, and those of
C0 to C0's own, after the scan stitch, so they are in no scan chain, and are
legalized with the other cells before the clock tree. The gates and tie
cells are marked do-not-touch, so no
repair resizes, buffers or removes them. The flops are left free, because the
clock tree builder stops on a do-not-touch flop, and nothing drives from them
for repair to change. Their supply pins are connected when they are added,
since the flow's global connection skips do-not-touch cells. Utilization is
reported with and without the spares.

Leakage recovery
----------------

Implementation maps to RVT and LVT and uses SLVT only where the slow corner
needs it. Leakage recovery is a scripted ECO on the routed database that
swaps cells between Vt flavours of the same footprint, with no placement or
routing change, until SLVT is at most 32% and RVT at least 35% of the cells,
with setup and hold still met in both modes at every corner.

A swap only goes to a higher threshold voltage (SLVT to RVT or LVT, LVT to
RVT) through ``dbInst swapMaster``, so every cell keeps its place and every
wire its shape, and the extracted parasitics do not change. The ECO runs
``make recover`` on ``6_final.odb`` and writes ``7_recovered.odb``, DEF,
netlist, SPEF and GDS beside it. Its sign-off configuration is
``signoff/seg_channel_recovered.toml``, which freezes ports, pins, outline,
placement, clock tree, logic and every routing and via layer against
``6_final.odb``.

Margins
~~~~~~~

The ECO times both modes itself, so its margins cover the gap between the
flow's own final timing and sign-off's. The five routed builds that have a
whole sign-off run give that gap (flow figure from ``6_final.txt``,
sign-off figure from its report, both in ps):

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, flow
     - Setup, sign-off ``func`` SS
     - Hold, flow
     - Hold, sign-off ``func`` FF
     - Hold, sign-off ``shift`` FF
   * - run1 (record 06)
     - -10.1
     - -10.1
     - -11.7
     - -11.7
     - -160.0
   * - run2 (record 07)
     - +11.2
     - +11.2
     - +3.0
     - +1.4
     - -0.6
   * - run5
     - +29.2
     - +29.2
     - -0.8
     - -0.8
     - -0.8
   * - run6
     - +16.1
     - +16.1
     - +2.8
     - -1.1
     - -1.1
   * - run 10 (record 10)
     - +16.9
     - +16.9
     - +1.5
     - +1.5
     - +1.8

Setup agrees within the 0.1 ps of the flow report's rounding. Hold was
optimistic by up to 3.9 ps (run6), always at a port path, because the
register that port budgets count from is chosen with several corners loaded
in the flow and with one corner in each sign-off session. The -160 ps of
run1 in ``shift`` predates hold repair of the shift paths and is left out.
The ECO's sessions also load several corners, so the same gap applies to
them. On run6 they read -1.2 ps where sign-off read -1.1 ps, and on the
recovered design of run 13 they read +1.8 ps where sign-off read +1.7 ps. Both
margins are therefore the largest gap rounded up, 5 ps:

- every setup and hold slack at SS, TT and FF stays at 5 ps or more;
- an endpoint that the closed database left under 5 ps must not lose more
  than 0.01 ps;
- no pin gains a slew or capacitance violation.

Order of swaps
~~~~~~~~~~~~~~

The ECO works in rounds of 2,000 cells. At the start of each round both
modes are timed at SS, TT and FF with the extracted parasitics. Every
candidate gets the worst setup slack through it over both modes and an
estimate of the slack that a swap spends, which is its own delay at SS times
the ratio of the two flavours' mean delay tables, less one. RVT is taken
where the slack less that estimate still meets the setup margin, otherwise
LVT. Candidates are ranked by the TT leakage saved (the Liberty mean over
states) per ps spent, and the best 2,000 are swapped.

Both modes are then timed again. For each path or pin that breaks a margin,
every cell of the round that shares a net with a cell of that path is
swapped back and left alone for the rest of the ECO, and timing is checked
once more until no margin is broken. The rounds end when no candidate has
the slack for a swap.

These cells are never swapped:

- clock-tree cells, which are the cells with an output on a clock network
  (buffers and clock gates);
- the lockup latch ``scan_lockup_*``;
- every cell that shares a net with the register that a port budget counts
  from (``at_mean_arrival``), because a lighter leaf net there moves every
  port budget of that clock at once.

Registers are swapped like any other cell. RVT ``SDFHx1`` loads its clock
pin with 0.48 fF against 0.49 fF in LVT, so a leaf net of swapped registers
only gets faster edges, and the timing after each round includes the change
of clock arrival.

The interpolation multiply and the crosstalk sum have the least setup slack
at SS, and the ECO stops there. Most cells that were sent back sat on paths
into the lanes (``gen_group[*]``), the jitter delay (``u_jitter``), the
register bank's read data (``u_regbank``) and the crosstalk sum
(``u_xtalk_sum``), and the endpoints left within 30 ps of setup are in the
same units. Run records 12 and 13 list the paths.

Revisions
---------

Release 1.0 is the signed-off design, and release 1.1 adds the compact
derivative of the same netlist. A letter names a revision laid out on every
layer and a digit a metal-only change of it. Revision B0 builds the RTL of
release 1.0 and adds spare cells to the layout, so it behaves as release 1.0
at all ports. Revision B1 is a metal-only change of B0 made from those spare
cells. It corrects two faults in the way the slave answers during a sample
reset and sets the version field of ``ID`` to 2. From release 1.4 it also
raises the next ``req`` only once the sample domain has seen the last one
low. Revision C0 corrects one more fault of the handshake after a reset.
Its fix needs flops with an asynchronous clear, and B0's spares hold only
``DFFHQNx1`` and gates, so C0 is laid out anew. Its version field is 3.

The RTL of B1 is the frozen RTL with ``eco/b1_rtl.patch`` applied to a
copy, and its bench adds ``eco/b1_bench.patch``. C0 applies
``eco/c0_rtl.patch`` and ``eco/c0_bench.patch`` after them in the same copy.
C0 is placed and routed on release 1.0's outline, ports and pins, with spare
cells as in B0, and goes through the hold ECO on the routed database and
leakage recovery. Its recovered database is the one handed over. The
sign-off configuration of its routed database holds its ports, pins, pin
order and outline to those of B0's recovered database, which B1 keeps, so a
chip built on B1's views can take C0's in their place. ``VARIANT=b0`` and
``VARIANT=c0`` select these revisions in the make targets. B1's metal-only
ECO (``eco/metal.py``, ``eco/metal_route.py``, ``eco/metal_compare.py``,
``eco/b1_released_nets.txt`` and ``signoff/seg_channel_b1.toml``) stays in
the tree but is no longer built or run in CI. It builds with ``VARIANT=b1``
at commit 3b25a61 (release 1.4).

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - RTL
     - ``ID``
   * - 1.0
     - signed-off release
     - frozen RTL
     - 0x53454712
   * - B0
     - release 1.0 with spare cells
     - frozen RTL
     - 0x53454712
   * - B1
     - B0 with a metal-only change
     - frozen RTL with B1's patch
     - 0x53454722
   * - C0
     - placed and routed anew on release 1.0's outline and pins, with
       spare cells
     - frozen RTL with B1's and C0's patches
     - 0x53454732

Faults of earlier revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below is corrected in C0. The subsections that follow give the
cause and the fix.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Present in
   * - ``smp_rst_n`` falls just before the ``clk_fab`` edge that registers
       an OKAY
     - an ERROR without its first cycle, an OKAY with zero read data, or
       an ERROR in a later data phase (Responses at the edge of a sample
       reset)
     - releases 1.0 and 1.1, B0
   * - a sample reset released while ``clk_smp`` is stopped
     - the first transfer after the ERROR window gets no response until
       the next sample or fabric reset
     - releases 1.0 and 1.1, B0
   * - a fabric reset drops an access that the sample domain has started,
       or a sample reset cuts a transfer, and ``clk_smp`` stops before that
       domain has seen ``req`` low
     - the next transfer is answered OKAY by the abandoned access (the wrong
       read data, or a lost write), or gets no response
     - releases 1.0 and 1.1, B0, B1 of releases 1.2 and 1.3
   * - a fabric reset drops a transfer whose ``req`` the request
       synchronizer has taken, and ``clk_smp`` stops before an access starts
     - when ``clk_smp`` runs, an access on the slave's held buses is
       performed without ``ack``. If it starts in the cycle after the next
       transfer is accepted, it has that transfer's address and direction
       and the dropped write data (The request after a reset)
     - releases 1.0 and 1.1, B0, and B1 of releases 1.2, 1.3 and 1.4

Responses at the edge of a sample reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 and B0 the fabric-domain copy of the sample reset
(``smp_held``) asserts asynchronously and enters three decisions of the
slave directly: ``raise``, ``respond_okay`` and ``respond_error``. At the
``clk_fab`` edge that registers an OKAY, these decisions set five groups of
flops. If the fall of ``smp_rst_n`` reaches them within the spread of their
data-path delays, each flop takes either the decision without the reset or
the one with it. Without the reset ``pending`` and ``req`` fall,
``ahb_hreadyout`` rises and ``ahb_hrdata`` takes the read data. With it
``pending``, ``req`` and ``ahb_hresp`` are high, ``ahb_hreadyout`` is low
and ``ahb_hrdata`` is 0, which is the first ERROR cycle. The 32 mixes give
the responses below. ``req`` makes no difference in any row.

.. list-table::
   :header-rows: 1

   * - Flops that take the decision with the reset
     - Mixes
     - Bus after the edge
     - Result
   * - none, or ``req`` alone
     - 2
     - OKAY with the read data
     - correct, the reset counts as later
   * - ``ahb_hreadyout`` and ``ahb_hresp``
     - 8
     - two-cycle ERROR
     - correct
   * - ``ahb_hreadyout`` and ``pending`` without ``ahb_hresp``
     - 4
     - one wait state, then a two-cycle ERROR
     - correct, one cycle late
   * - ``ahb_hresp`` without ``ahb_hreadyout``
     - 8
     - ``ahb_hreadyout`` and ``ahb_hresp`` high with no first ERROR cycle
     - AHB-Lite violation
   * - ``ahb_hreadyout`` without ``pending`` and ``ahb_hresp``
     - 4
     - one wait state, then OKAY with ``ahb_hrdata`` 0
     - wrong read data
   * - ``pending`` without ``ahb_hreadyout`` and ``ahb_hresp``
     - 4
     - OKAY, then a two-cycle ERROR in the next data phase
     - AHB-Lite violation in an IDLE data phase of this slave, otherwise an
       early ERROR for its next transfer
   * - some bits of ``ahb_hrdata`` only
     - 2
     - OKAY with those bits 0
     - wrong read data

For a write ``ahb_hrdata`` is 0 in both decisions, and a late OKAY is
correct because the write was performed, so only the two violations of
AHB-Lite remain. At any other edge the reset reaches only ``ahb_hresp`` or
``req``, and the transfer gets ERROR at that edge or at the next one.

B1 and C0 register the assertion once in ``clk_fab`` (``smp_held_q``) and
give the responses ``held``, which is high while ``smp_held`` and
``smp_held_q`` are both high. ``held`` therefore rises one edge after
``smp_held`` and falls with it, so the end of the ERROR window stays at the
same edge. ``respond_okay`` and ``respond_error`` use ``held``. ``raise``
keeps ``smp_held``, which only ``req`` samples. If ``raise`` used ``held``,
a write accepted less than one ``clk_fab`` cycle before a sample reset of a
few nanoseconds would raise ``req`` after the sample domain had left that
reset, and would be performed there while the bus answers ERROR.

One flop is enough. Its output reaches the five groups of flops with about
3.4 ns of slack at SS (3.446 ns from the synchronizer output on the recovered
layout of run 16), and that slack is the time left to it to resolve. A second flop would delay the
ERROR by another edge and gain nothing that matters at that resolution time.
``smp_held_q`` has no reset. It copies ``smp_held`` at every ``clk_fab`` edge,
including the edge that samples ``ahb_hresetn`` low, and the fabric reset
holds the flops that read ``held`` until then.

In the cycle after the window ends, ``smp_held_q`` is still high while
``smp_held`` is low, so a new sample reset in that cycle reaches ``held``
asynchronously. No transfer can register an OKAY at the next edge, because
``req`` is low or the first ERROR cycle is on, so only ``ahb_hresp`` and
``req`` can differ, and the transfer gets ERROR at that edge or at the next.

A sample reset while clk_smp is stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 and B0 the fabric synchronizer takes ``smp_rst_n`` itself. It
releases two ``clk_fab`` edges after the port rises, whether or not
``clk_smp`` has run, while the sample domain leaves reset only at its second
``clk_smp`` edge. When the sample reset is released while ``clk_smp`` is
stopped, the next transfer raises ``req`` into a sample domain that is still
in reset. Once ``clk_smp`` starts, that domain resets, sees ``req`` already
high, and takes it for an access cut by the reset. It waits for ``req`` to
fall, which does not happen, so the transfer gets no response and
``ahb_hreadyout`` stays low until the next sample or fabric reset.

B1 and C0 take the input of the fabric synchronizer from the output of the
sample synchronizer (``rst_n``), which adds no cell to the RTL. The fall
still reaches ``smp_held`` at once through the reset pins of both
synchronizers. The release waits until the sample domain has left reset,
so transfers get ERROR for as long as that domain is held, with or without
``clk_smp``.

ERROR window
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.0 and B0
     - B1 and C0
   * - ``smp_rst_n`` falls
     - Every response registered from the first ``clk_fab`` edge after the
       fall is ERROR. A fall just before an OKAY edge gives the mixed
       responses above.
     - A response registered at the first ``clk_fab`` edge after the fall
       is not affected, so an access that the sample domain had acknowledged
       ends with OKAY. Every response registered from the second edge is
       ERROR, or from the third edge when the fall reaches ``smp_held_q``
       within its setup time of the first.
   * - ``req`` during the reset
     - not raised from the first ``clk_fab`` edge after the fall
     - as in B0
   * - end of the window
     - A transfer accepted at the first ``clk_fab`` edge after
       ``smp_rst_n`` rises gets ERROR, and one accepted at the second edge
       is served.
     - A transfer accepted at the first ``clk_fab`` edge after the sample
       domain leaves reset gets ERROR, and one accepted at the second edge
       is served.
   * - end with ``clk_smp`` running
     - second ``clk_fab`` edge after the rise
     - The sample domain leaves reset at the second ``clk_smp`` edge after
       the rise, 1 to 2 ns later. The window ends at the same edge as in B0,
       or one edge later when that ``clk_smp`` edge comes after the first
       ``clk_fab`` edge after the rise.
   * - reset released while ``clk_smp`` is stopped
     - The first transfer after the window gets no response.
     - Every transfer gets ERROR until ``clk_smp`` has run two edges, and
       the window then ends as above.

Condition on clk_smp
~~~~~~~~~~~~~~~~~~~~

The sample domain performs every access, so a transfer made while
``clk_smp`` is stopped outside a sample reset waits until ``clk_smp`` runs.
In C0 it is then served, after a reset of either domain too. Earlier
revisions serve it correctly only if ``clk_smp`` runs as follows:

- release 1.0 and B0: ``clk_smp`` has run two edges since ``smp_rst_n``
  rose before the transfer is made;
- release 1.0, B0 and B1 of releases 1.2 and 1.3: ``clk_smp`` runs while a
  reset of either domain meets a transfer, until the sample domain has seen
  ``req`` low;
- B1 of release 1.4: ``clk_smp`` runs while a fabric reset meets a
  transfer.

Otherwise the next transfer can be answered by an abandoned access, get no
response, or follow a stray access (Faults of earlier revisions).

The request after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_req_sync`` keeps its value while ``clk_smp`` is stopped, so no wait that
``clk_fab`` alone ends can show that the sample domain has let go of the
last request. In release 1.0, B0 and B1 of releases 1.2 and 1.3, the slave
raises the next ``req`` after a fabric reset once four ``clk_fab`` edges
have passed and the synchronized ``ack`` is low, and after a sample reset
once ``smp_held`` is low. Two cases go wrong:

- A fabric reset drops a transfer whose access the sample domain has taken,
  and ``clk_smp`` stops before that access raises ``ack``. The domain never
  sees ``req`` fall, so ``dropped`` stays low, and when ``clk_smp`` runs
  again the abandoned access raises ``ack`` while the next ``req`` is high.
  The slave takes it for the next transfer. A read returns the abandoned
  access's data and a write is lost, both with OKAY.
- A sample reset cuts a transfer, and ``clk_smp`` stops between the edge
  that leaves reset and a few edges after the cut ``req`` falls. The next
  ``req`` rises before the domain has seen ``req`` low, ``req_seen_low``
  never sets, and the transfer gets no response until the next reset.

In B1 of release 1.4 and in C0, ``raise`` also needs ``idle_seen``, the
regbank's ``req_seen_low`` (``idle``) synchronized into ``clk_fab``.
``req_seen_low`` is high once the sample domain has seen ``req`` low since
its last access or reset, so an access that a fabric reset abandons after
it has started completes in the sample domain with ``dropped`` set and no
``ack`` before the next ``req`` can reach it. In normal operation it rises
at the ``clk_smp`` edge at which ``ack`` falls. After a sample reset with
``req`` low it rises at the first edge out of reset, one ``clk_smp`` edge
after ``rst_n``, which the fabric synchronizer takes to release
``smp_held``. The first flop of ``idle``'s synchronizer therefore samples
on the falling edge of ``clk_fab``. Because a ``clk_smp`` period is at
most half a ``clk_fab`` period, ``idle_seen`` then rises no later than
``smp_held`` falls at every phase of the two clocks, and the cycle counts
of :doc:`interface` and the ERROR window hold. The second flop has half a
``clk_fab`` period to resolve. After a sample reset that cuts a transfer,
the next request waits until the domain has seen the cut ``req`` low, which
can add one cycle to a transfer accepted at the edge that ends the ERROR.

A third case goes wrong in every revision before C0. A fabric reset drops
a transfer after ``u_req_sync`` has taken its ``req`` in one or both flops,
and ``clk_smp`` stops before an access starts. ``req_seen_low`` was set
before that ``req`` rose and stays set, so even B1 of release 1.4 raises the
next ``req``. The slave loads the next transfer's address, direction and
size at the edge that accepts it and its write data one edge later. When
``clk_smp`` runs, the held request starts an access on whatever the buses
then hold, and ``dropped`` holds, so that access is performed without
``ack`` ahead of the next transfer. Started between those two edges, it
takes the new address and direction with the dropped write data.

C0 clears the request synchronizer during a fabric reset. ``u_req_sync``
is a ``seg_sync_clear``, two flops with an asynchronous active-low clear,
and its clear is the slave's ``settle[0]`` (``req_clear_n``), ORed in the
register bank with ``scan_en`` so that it stays off while the chains shift.
``settle[0]`` is a flop output and cannot glitch. It is low from the first
``clk_fab`` edge that samples ``ahb_hresetn`` low until the first edge that
samples it high. ``req`` is low from that first edge until four edges after
the release, so the end of the clear meets a low input at both flops. A
request dropped by a fabric reset therefore cannot stay in the
synchronizer while ``clk_smp`` is stopped.

The clear can assert at any point of a ``clk_smp`` cycle, also just before
an edge at which ``start`` would rise. In B1 ``start`` loads the held
command registers (``cmd_write``, ``cmd_addr``, ``cmd_wdata`` and
``cmd_size_ok``), and with the clear an access started at that edge could
take part of a command. In C0 they load at every ``clk_smp`` edge while
no access is in progress (``!decode & !execute & !waiting & !ack``) and
hold from the edge that starts one. They take the same value at the same
edge as when ``start`` loaded them, so no cycle count changes, and the
cleared synchronizer output reaches none of them (Verification, Reset
crossing of the netlist).

Crossings and scan in B1 and C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset pins of the fabric synchronizer are driven from the ``clk_smp``
flop ``u_smp_reset.rst_out_n`` instead of the port. That crossing starts at a
``clk_smp`` register and is bounded by the 1.0 ns maximum delay from
``clk_smp`` to ``clk_fab``, as is the crossing from ``req_seen_low`` into
the first flop of ``idle``'s synchronizer. In B1 that synchronizer is two
spare ``DFFHQNx1`` cells (``idle_meta`` and ``idle_seen``), the first
clocked through an inverter. In C0 it is the wrapper ``seg_sync_fall``
(``u_idle_sync``), whose first flop synthesis maps to ``DFFLQx4``.

C0 adds a reset crossing from ``clk_fab`` into ``clk_smp``: ``settle[0]``
drives the asynchronous clear of both flops of ``u_req_sync``. Its release
needs no timing, because it meets a low ``req`` and low outputs at both
flops. Its assertion empties the synchronizer at once, and the cleared
output holds ``decode`` and ``ack`` low and is sampled by ``req_seen_low``
alone. Sign-off's crossing check takes ``settle[0]`` as a reset crossing and
``u_req_sync`` as the synchronizer of ``req`` that it clears. Which of these
flops are left out of the scan chains is given under Scan.

Metal-only change
~~~~~~~~~~~~~~~~~

B1 is made on B0's recovered database by ``eco/metal.py``, which changes
only connections: it takes free spares (every input on the cluster's tie net
and no load), moves their inputs from the tie net to the logic, and moves
the loads named below to the spares' outputs. No cell is added, moved,
resized or swapped, and the fill stays. Each spare is taken from the cluster
nearest to the logic it serves.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Connections
   * - ``smp_held_q`` and ``held``
     - ``DFFHQNx1``, ``INVx1``, ``AND2x2``
     - The flop samples ``smp_held`` on the ``clk_fab`` leaf nearest to it,
       its ``QN`` is inverted, and the AND gate forms ``held``. The three
       loads of ``smp_held`` in ``respond_okay`` and ``respond_error`` move
       to ``held``. The load that also reads ``settle[3]`` is ``raise`` and
       keeps ``smp_held``.
   * - fabric synchronizer from ``rst_n``
     - ``INVx4``
     - The sample synchronizer's output flop gives ``rst`` on its ``QN``.
       The inverter beside it gives ``rst_n``, which the reset pins of both
       flops of ``u_smp_reset_fab`` take in place of the buffered port.
   * - ``idle_meta`` and ``idle_seen`` at ``raise``
     - 2 ``DFFHQNx1``, 3 ``INVx1``, ``OR2x2``
     - Beside ``u_ack_sync`` two flops synchronize ``req_seen_low``, the
       first clocked through an inverter on ``u_ack_sync``'s clock net, the
       second on that net, each ``QN`` inverted into the next D as the
       synthesized netlist does. An inverter beside ``req_seen_low`` gives
       its true value. An ``OR2`` of ``smp_held`` and the second flop's
       ``QN`` replaces ``smp_held`` at ``raise``.
   * - ``ID`` version 2
     - 3 ``NAND2x1``, 3 ``NOR2x1``, 3 ``OR2x2``, ``INVx1``, ``OAI21x1``
     - Beside the buffered copies of the ``QN`` outputs of ``cmd_addr[6:2]``
       and ``execute``, the spares form ``execute`` with word 0 and its
       complement. At ``ack_rdata[4]`` they widen the hold term of its D gate
       to ``(QN | load) & (!complete | word0)``, which loads 0 when an ``ID``
       read completes, and at ``ack_rdata[5]`` an ``OAI21`` after its D gate
       sets the bit at such a read. Every other load is unchanged.

The load select is found by structure: ``ack_rdata[4]`` holds through an
``AOI21`` on ``!complete`` and ``ack_rdata[5]`` through an ``OAI21`` on
``complete``, and both selects come from an ``OA22`` and ``OAI22`` pair on
the same four inputs. The script stops if any of this differs. The read
path into ``ack_rdata[4]`` and the flops' own outputs of ``cmd_addr`` and
``execute`` have 9 to 40 ps at SS, so the change leaves them alone. It uses
the hold term, with 246 and 800 ps, and buffered copies of the outputs,
with 27 to 475 ps, and the gate that reads ``cmd_addr[4]`` stands beside
that copy's buffer.

The touched nets lose their wires and are routed again in B0's whole
database. Global routing gives them guides on M2 to M6. Every other net
keeps its wires and has no guide, which the detailed router leaves as it
is, so the new wires are checked against all others, corner-to-corner
spacing included. A held net whose wire blocks a new one in a way that the
router cannot clear is named in ``eco/b1_released_nets.txt`` and routed
with the change (``_13836_`` and ``_20807_``, which held a short against the
new reset net). The clock nets with a non-default rule lose the rule for
that session only. Read back with it, they showed 248 spacing faults to the
rails on M1 and M2, which B0's own routing did not report, and the router
rewrote the wires of all 98. The cells, the fill and every supply shape are
those of B0. Nets that get a new load lose their old wires on M5 and M6
too, so the fix cuts the masks of M1 (new pin vias' pads) to M6 and V1 to
V5 again, and V6 and every layer above stay as taped out.
``eco/metal_compare.py`` checks all of this against B0, and the run record
of the change lists the spares, the nets and the layers.
