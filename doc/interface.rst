seg_channel interface
=====================

This document gives what is seen at the ports and registers of
``seg_channel``, fully enough to verify the block from. Function, pipeline
and number formats are in :doc:`spec`.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Function
   * - ``clk_smp``
     - in
     - 1
     -
     -
     - south
     - sample clock, 1.0 GHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - max delay 1.0 ns
     - south
     - sample-domain reset, active low
   * - ``frame_sync``
     - in
     - 1
     - ``clk_smp``
     - input 550 ps
     - west
     - starts or restarts a frame
   * - ``dac_data``
     - out
     - 256
     - ``clk_smp``
     - output 350 ps
     - notch
     - 32 samples, sample ``s`` in bits ``8s+7:8s``
   * - ``dac_marker``
     - out
     - 1
     - ``clk_smp``
     - output 500 ps
     - notch corner
     - high with the first sample of each frame
   * - ``clk_fab``
     - in
     - 1
     -
     -
     - west
     - fabric clock, 250 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ``clk_fab``
     - input 1.6 ns
     - west
     - fabric reset, active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``clk_fab``
     - input 1.6 ns
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``clk_fab``
     - output 1.8 ns
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - 40% of the period
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32
     - both
     - 40% of the period
     - south
     - scan chains; ``scan_out`` is tied low in the RTL

Register map
------------

All registers are 32 bits wide, on ``clk_smp``, and reached by 32-bit
transfers at word-aligned addresses. Fields not listed read 0 and ignore
writes. Every write is idempotent.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Takes effect
   * - 0x0000
     - ``ID``
     - RO
     - [31:8] 0x534547, [7:4] version (1 in release 1.0 and B0, 2 in B1,
       3 in C0), [3:0] ``PDJ_HISTORY``
     - 0x53454732 in C0, 0x53454722 in B1, 0x53454712 in release 1.0 and B0
     -
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``: write 1 to arm from STOPPED, 0 to stop. Reads 1 while
       ARMED or RUNNING
     - 0
     - at once
   * - 0x0008
     - ``STATUS``
     - RO
     - [1:0] ``STATE``: 0 STOPPED, 1 ARMED, 2 RUNNING
     - 0
     -
   * - 0x000C
     - ``SOURCE``
     - RW
     - [1:0] victim source: 0 PRBS7, 1 PRBS15, 2 PRBS31, 3 user pattern
     - 0
     - next frame start
   * - 0x0010
     - ``PATTERN_LAST``
     - RW, write in STOPPED only
     - [13:0] user pattern length minus one
     - 0
     - next arm
   * - 0x0014
     - ``VICTIM_SEED``
     - RW
     - [30:0] seed
     - 0
     - next frame start
   * - 0x0018
     - ``AGGRESSOR_SEED``
     - RW
     - [30:0] seed
     - 0
     - next frame start
   * - 0x001C
     - ``JITTER_SEED``
     - RW
     - [30:0] seed
     - 0
     - next frame start
   * - 0x0020
     - ``LEVELS``
     - RW
     - [11:0] ``LEVEL_HI``, [27:16] ``LEVEL_LO``, both signed
     - 0
     - one cycle boundary
   * - 0x0024
     - ``JITTER``
     - RW
     - [7:0] ``JIT_OFFSET`` (unsigned), [11:8] ``JIT_SHIFT``
     - 0
     - one cycle boundary
   * - 0x0028
     - ``TABLE_SET``
     - RW
     - [1:0] ``SET``
     - 0
     - one cycle boundary
   * - 0x0040 + 4w, w = 0 to 7
     - ``TAPS0`` to ``TAPS7``
     - RW
     - byte ``b`` holds the signed tap ``c[4w+b]``
     - 0
     - one cycle boundary
   * - 0x0060 + 4w, w < 2^PDJ_HISTORY / 4
     - ``PDJ0`` (one word at ``PDJ_HISTORY`` = 2)
     - RW
     - byte ``b`` holds the signed entry ``P[4w+b]``
     - 0
     - one cycle boundary
   * - 0x1000 + 0x800g + 32a + 4k
     - table ``g`` (0 to 4), word ``a`` (0 to 63), slice ``k`` (0 to 7)
     - RW, STOPPED only
     - bits ``32k+31:32k`` of the word: terms of samples ``4k`` to ``4k+3``
     - not reset
     - slice 7 commits the word
   * - 0x4000 + 8a + 4k
     - pattern word ``a`` (0 to 255), slice ``k`` (0 to 1)
     - RW, STOPPED only
     - pattern bits ``64a+32k+31`` to ``64a+32k``
     - not reset
     - slice 1 commits the word

Any other address answers ERROR, and so does a transfer whose ``ahb_hsize``
is not 2 (32 bits), a write to ``ID`` or ``STATUS``, a write to
``PATTERN_LAST`` outside STOPPED, and any access to an SRAM outside STOPPED.
A refused write changes nothing.

SRAM access
-----------

A write to slice ``k`` below the last slice of an SRAM word stores the data
in slice ``k`` of the staging register, whatever the word address. The write
to the last slice (7 for a table, 1 for the pattern) writes the whole word:
the staged slices below it and the written data in the last slice, at the
word address of that last write. The last slice's data goes straight to the
SRAM and is not staged. Slices are written in any order before the last one,
and stay staged after a commit until they are written again. The staging
register holds slices 0 to 6, is shared by all six SRAMs (pattern slice 0 is
staging slice 0), and is cleared by the sample reset.

A read of any slice reads the whole word from the SRAM and returns the slice.
The read data is captured after the macro's read, so a read right after a
write to the same word returns the new word.

Bus transfers
-------------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at a ``clk_fab`` edge, outside reset. IDLE and
BUSY transfers get a zero-wait OKAY. During the data phase
``ahb_hreadyout`` is low until the sample domain has answered. OKAY ends
with one cycle of ``ahb_hreadyout`` high and ``ahb_hresp`` low, and ERROR
with the two-cycle response of AHB-Lite (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). ``ahb_hrdata`` is valid in the last
cycle of an OKAY read and is 0 otherwise.

``req`` rises at the first ``clk_fab`` edge after the address phase. The
sample domain decodes the access in the cycle after the edge that first sees
``req`` high (the third ``clk_smp`` edge after ``req`` rises), and registers
the decision at the next edge. It raises ``ack``
two edges after that first edge for a register access, five for a pattern
read, seven for a table read, and 7 to 13 for an arm write from STOPPED (the
prefetch of word 0 takes longer for patterns under 33 bits). The slave
registers the response at the third ``clk_fab`` edge after ``ack`` rises.
Counted from the ``clk_fab`` edge that accepts the transfer to the edge at
which the master sees ``ahb_hreadyout`` high, a register access or SRAM write
takes six ``clk_fab`` cycles, an SRAM read six or seven, an arm write from
STOPPED seven to nine, and an ERROR from the sample domain seven. A transfer
accepted at the edge that ends the previous transfer, or at the next edge,
can take one cycle more, because its request waits until the previous
``ack`` has been seen low, and in C0 and B1 of release 1.4 until the sample
domain has seen ``req`` low (at the same ``clk_smp`` edge, or after a
transfer cut by a sample reset). In a sample reset's ERROR window the first
ERROR cycle is registered at the first ``clk_fab`` edge after the address
phase.
Outside its data phases the slave holds ``ahb_hreadyout`` high and
``ahb_hresp`` low.

A register write reaches the samples at one cycle boundary. The register
changes at the ``clk_smp`` edge that raises ``ack``. Counted from that edge
to the edge that launches the first cycle computed with the new value, a write to ``TABLE_SET`` or
a tap shows in ``dac_data`` nine edges later, and a write to ``LEVELS``,
``JITTER`` or ``P`` seven edges later. ``STATE`` changes one ``clk_smp``
edge before the ``ack`` of an arm from STOPPED and one edge after the
``ack`` of a stop, so ``dac_data`` is 0 from the second edge after a stop's
``ack``.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host SRAM access in STOPPED
     - performed; the datapath does not use the SRAMs
   * - Host SRAM access in ARMED or RUNNING
     - ERROR, nothing written, the datapath's reads unchanged
   * - Arm write (``CTRL.ENABLE`` = 1) in STOPPED
     - word 0 of the pattern is read and registered, then the channel is
       ARMED, then the transfer completes with OKAY
   * - Arm write in ARMED or RUNNING
     - OKAY, no change
   * - Stop write in any state
     - STOPPED one ``clk_smp`` edge after its ``ack``, pipeline cleared, OKAY
   * - Frame sync in STOPPED, or while arming
     - ignored
   * - Frame sync in ARMED
     - frame starts, RUNNING
   * - Frame sync in RUNNING, also back to back
     - each one restarts the frame with the same latency
   * - Frame sync in the cycle in which a stop takes effect
     - ignored, STOPPED
   * - Frame sync sampled at the edge at which ARMED is entered
     - starts the frame; one sampled earlier is ignored. The host sees ARMED
       only through the arm write's OKAY, some ``clk_fab`` cycles later
   * - ``TABLE_SET`` written while RUNNING
     - every sample of one cycle uses the new set, and every later cycle
   * - Level, tap, jitter or ``P`` register written while RUNNING
     - takes effect whole at one cycle boundary
   * - Seed or ``SOURCE`` written while ARMED or RUNNING
     - used from the next frame start
   * - Sample reset during a transfer
     - The transfer ends with ERROR, and may already have been performed (an
       SRAM commit just before the reset is kept). The access is never
       repeated after the release. In B1 and C0 a response registered at the
       first ``clk_fab`` edge after the fall is not affected, and a transfer
       accepted up to the first ``clk_fab`` edge after the sample domain
       leaves reset ends with ERROR. In release 1.0 and B0 a transfer
       accepted up to the first ``clk_fab`` edge after ``smp_rst_n`` rises
       ends with ERROR.
   * - Transfer while ``clk_smp`` is stopped
     - Waits until ``clk_smp`` runs, and is then served, also after a reset
       of either domain that met a transfer. Transfers get ERROR while the
       sample domain is held in reset. Every revision before C0 can serve
       such a transfer wrongly or not at all (:doc:`spec`, Revisions, Faults
       of earlier revisions).
   * - Sample reset during a staged SRAM write
     - staged slices are cleared; a later commit writes zeros below the
       committed slice
   * - Fabric reset during a transfer
     - The transfer is dropped without a response. An access that the
       sample domain had started completes there without ``ack``. In C0 a
       request that had started no access is discarded, with ``clk_smp``
       stopped too, so no access is performed with parts of two transfers.
       The first transfer after the release is served. Its request waits
       until four ``clk_fab`` edges after the release and until ``ack`` is
       seen low, and in C0 and B1 of release 1.4 until the sample domain has
       seen ``req`` low, with ``clk_smp`` stopped too.
   * - ``scan_en`` high, or sample reset asserted
     - no SRAM write

Reset values and windows
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Window
   * - ``smp_rst_n`` falls
     - at the first ``clk_smp`` edge after it: ``dac_data`` = 0,
       ``dac_marker`` = 0, STOPPED, registers at reset values
   * - ``smp_rst_n`` rises
     - the sample domain leaves reset at the second ``clk_smp`` edge after it
   * - ERROR window of the slave, release 1.0 and B0
     - every response registered from the first ``clk_fab`` edge after
       ``smp_rst_n`` falls is ERROR; a transfer accepted at the first edge
       after it rises gets ERROR, one accepted at the second edge is served
   * - ERROR window of the slave, B1 and C0
     - a response registered at the first ``clk_fab`` edge after
       ``smp_rst_n`` falls is not affected; every response registered from
       the second edge is ERROR, or from the third when the fall meets the
       first edge within the setup time of ``smp_held_q``; a transfer
       accepted at the first ``clk_fab`` edge after the sample domain leaves
       reset gets ERROR, one accepted at the second edge is served
   * - ``ahb_hresetn`` sampled low
     - from that ``clk_fab`` edge: ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0,
       nothing accepted, and in C0 the sample domain's request synchronizer
       cleared until the edge that samples the release
   * - ``ahb_hresetn`` sampled high again
     - a transfer at that edge is accepted; its request waits four
       ``clk_fab`` edges, and in C0 and B1 of release 1.4 until the sample
       domain has seen ``req`` low
