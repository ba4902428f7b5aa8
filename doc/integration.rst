Integration notes
=================

``seg_channel`` is hardened once and placed four times on the chip, one
instance for each DAC channel. The block is handed over from the leakage
recovery of run 13 (``7_recovered``), which swapped cells to higher-Vt
flavours of the same footprint on the routed database and moved no cell,
wire or pin. Port functions are specified in :doc:`interface`, and the
clocking and floorplan in :doc:`spec`.

The tables marked as generated are written by ``flow/integration_tables.py``
into ``doc/integration_tables.rst``, from the final DEF, the scan stitch,
the sign-off run and the hand-off views of the recovered design. The command
that made them heads that file. They are generated again, never edited, when
the design changes. The script fails on a pin that lies on no edge of the
outline, a port without a slack in some mode and corner, a row of the
sign-off reports that it cannot read, and a sign-off figure that the views'
own timing contradicts by more than 2 ps.

Hand-off views
--------------

``make views VIEW_SOURCE=7_recovered`` writes the views into ``views/`` of
the build folder, and ``make signoff`` builds them from the recovered
design. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - Layout
     - ``seg_channel.gds``
     - copy of the recovered design's GDS
   * - Abstract
     - ``seg_channel.lef``
     - ``write_abstract_lef``, cut down to the L by ``flow/abstract.py``
   * - Netlist
     - ``seg_channel.v``
     - the recovered netlist, without filler and tap cells
   * - Timing models
     - ``seg_channel_ss.lib``, ``seg_channel_tt.lib``, ``seg_channel_ff.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - Parasitics
     - ``seg_channel_ss.spef``, ``seg_channel_tt.spef``,
       ``seg_channel_ff.spef``
     - the recovered design's extraction, one copy for each corner
   * - Constraints
     - ``seg_channel.func.sdc``, ``seg_channel.shift.sdc``
     - ``write_sdc`` after the mode's constraints are read with all three
       corners loaded
   * - Timing reports
     - ``timing/MODE/CORNER/``: ``summary.rpt``, ``setup.rpt``,
       ``hold.rpt``, ``clocks.rpt``, ``electrical.rpt``, ``ports.tsv``
     - one OpenROAD session for each mode and corner

The three SPEF files are the same extraction. The kit has one rule set
(``rcx_patterns.rules``) and no corner-dependent RC, so the copies differ
only in name.

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The models come from the functional constraints
without their driving cells, since ``write_timing_model`` would otherwise
add the input driver to every arc, the clock ports included. The chip's own
drivers are therefore timed by the chip. Each model carries the insertion
delay of its clock trees as clock-tree paths of the clock pins, and its
clock-to-output arcs include it, so the chip must time the models with
propagated clocks. A timer with ideal clocks takes the insertion delay off
every clock-to-output arc. The views check that every output's
clock-to-output delay is smaller at TT than at SS and smaller at FF than at
TT.

The abstract's ``SIZE`` is the bounding box. The ASAP7 technology LEF has no
overlap layer, so the L is given by the obstructions alone. They cover the L
on every layer from the wells to M9 and leave the notch open. Pad is not
obstructed, since the block draws nothing on it and the bumps reach the M9
straps through it. The views check that the abstract's pins are those of the
DEF, that no obstruction reaches into the notch or out of the L, and that
every layer it names is in the technology LEF.

The hand-off constraints give times in ps, the time unit of the kit's
Liberty files, and name one reference register for each clock, the one
nearest the mean clock arrival at all three corners. Sign-off times one
corner in each session, so its reference register can differ by corner. The
registers of both are listed under `Port budgets`_.

In ``shift``, ``scan_en`` holds the test enable of every clock gate at 1.
With that constant, OpenSTA takes only the gate's conditional fall arc from
``CLK`` to ``GCLK`` and drops the arc of the rising edge, which leaves every
register behind a gate untimed. The sessions that write the constraints and
the timing reports therefore read copies of the sequential libraries in
which that arc has no condition (``flow/gate_liberty.tcl``), and time the
gated registers as sign-off does. Views written before run 22 left them
untimed in ``shift``, and their ``shift`` constraints named another
reference register. The timing models come from ``func``, where the test
enable is 0, and do not change.

Outline and notch
-----------------

The block is an L: a rectangle whose north-east corner, a third of the
width by half the height, is cut out for the DAC's retiming and serializer
block. The outline was derived at RTL freeze from 50% utilization over the
L (:doc:`spec`, Floorplan), and the leakage recovery keeps it.

.. include:: integration_tables.rst
   :start-after: .. part: outline
   :end-before: .. part: pins

The layout has no shape inside the notch on any layer, and the core keeps
1.08 um from every edge of the L. A chip placer that takes the block as its
``SIZE`` rectangle reports the DAC block in the notch as an overlap, which
must be allowed for that pair of instances.

Pins
----

Every signal pin is a 0.192 by 0.024 um shape on M4 on a vertical edge, or a
0.024 by 0.192 um shape on M5 on a horizontal edge, placed inside the L and
touching the edge. Positions are pin centres. Sample ``s`` of the sample bus
is ``dac_data[8s+7:8s]``, so samples 0 to 15 leave on the notch's west side
from north to south and samples 16 to 31 on its south side from west to
east, with ``dac_marker`` at the inner corner.

.. include:: integration_tables.rst
   :start-after: .. part: pins
   :end-before: .. part: budgets

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``clk_smp``
     - sample clock, the DAC clock divided by 32 (1.0 GHz)
     - tester clock ``clk_scan`` (10 ns), from the same tester channel as
       ``clk_fab``
   * - ``clk_fab``
     - fabric clock of the AHB-Lite bus (250 MHz), asynchronous to
       ``clk_smp``
     - tester clock ``clk_scan``
   * - ``smp_rst_n``
     - asynchronous, active low, asserted at any time. The block
       synchronizes it into both domains and leaves reset at the second
       ``clk_smp`` edge after it rises
     - held low while ``scan_en`` falls, so that the end of shift writes no
       SRAM
   * - ``ahb_hresetn``
     - HRESETn of the bus, released synchronously to ``clk_fab`` by the
       chip's reset controller. At power-up it must be sampled low by
       ``clk_fab`` before ``smp_rst_n`` rises, because until then the
       request of the bus handshake has no defined value
     - as in ``func``. After a shift it is sampled low before ``smp_rst_n``
       rises, as at power-up, because the shift leaves the request at a
       shifted value
   * - ``scan_en``
     - low
     - high for the whole shift

No clock is divided or generated inside the block. A reset of one domain
alone, and what the ports show during it, is specified in :doc:`interface`.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers at
each corner, not from the clock port. An input budget is the latest arrival
after the launching edge at that mean, and an output budget is the time
that the next stage needs before its capturing edge at that mean. The mean
arrival, the reference registers, the slack of every port group and the
worst slack of each mode and corner follow, from the sign-off of the
recovered design of run 13. Port setup is given at SS and port hold at FF,
the corners where each is worst.

.. include:: integration_tables.rst
   :start-after: .. part: budgets
   :end-before: .. part: drop

``scan_en`` is held constant in each mode by case analysis, so no path from
it is timed. It changes only between the modes while the tester clock is
slow, and its 40% budget is not checked.

Hold at FF is thinnest at the test bus and the AHB-Lite write data. Their
hold budget is an arrival 0 ps after the clock edge at the mean, and the
chip must not deliver them earlier.

Frame alignment
---------------

The four instances take ``frame_sync`` from the far sequencer, within
550 ps of the ``clk_smp`` edge at the mean register arrival in each
instance. A frame sync sampled at ``clk_smp`` edge 0 launches the frame's
first sample, with ``dac_marker`` high, at edge 10 in every instance,
whatever the source, table set or delay, and a frame sync in a running frame
restarts it with the same latency. Instances that sample the same
``frame_sync`` edge therefore stay aligned to the cycle. The chip must
deliver ``clk_smp`` to the four instances so that one edge samples
``frame_sync`` in all of them, and any skew of ``clk_smp`` between
instances appears unchanged between their samples at the serializers.

Supplies
--------

M8 and M9 carry only the power grid, which the chip feeds from its bumps over
the block's M9 straps. The IR-drop figure of sign-off assumes the bump
pattern below (sign-off configuration of the recovered design, ``[power]``
table), with ideal sources at the feed points, each table SRAM taken at 5 mW
and the pattern SRAM at 2 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Pad
     - Feed points
   * - VDD
     - x = 25 + 50i, y = 25 + 50j
     - 16 um
     - five points 4 um apart on each VDD strap under the pad, or on the
       nearest one where none is under it
   * - VSS
     - x = 50 + 50i, y = 50 + 50j
     - 16 um
     - as for VDD, on the VSS straps

Bumps over the notch feed the DAC block and are left out.

.. include:: integration_tables.rst
   :start-after: .. part: drop
   :end-before: .. part: chains

The limit of 3% on each rail covers the drop from the bump feed points to
the cells, and the block's share of it is the drop in the table above. The
drop of the chip's supply up to the bumps adds to it, so the chip's analysis
must hold the sum of the two within the chip's own budget.

Scan
----

The 32 chains are loaded and unloaded at once over the chip's 32-bit test
bus. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Every scan flop
is ``SDFHx1``, whose output is inverted, so a chain of odd length returns
its input inverted. The scan stitch writes the order of every flop
(``reports/scan_chains.txt`` of the build), which goes to the tester with
the netlist.

.. include:: integration_tables.rst
   :start-after: .. part: chains
   :end-before: .. part: end

Chain 0 starts with the 92 ``clk_fab`` flops and passes to the ``clk_smp``
tree through the lockup latch ``scan_lockup_0_91`` (``DLLx1``, transparent
while ``clk_scan`` is low) after its 92nd flop. Both clock pins take the one
tester clock in shift.

Estimates
---------

The SRAMs (``fakeram7_64x256`` and ``fakeram_256x64``) have a typical
timing and power view only. Their arcs are used at every corner with twice
the derate of the standard cells. These figures therefore rest on the
typical view and are estimates:

- the setup and hold slack of every path that starts or ends at an SRAM pin,
  at SS and FF
- the SRAMs' share of leakage and power
- the SRAM power in the IR-drop analysis, which is the 5 mW and 2 mW taken
  above and no figure of the SRAM views

No port path passes through an SRAM (the script fails on one), and no worst
path of a mode and corner does, so the port slacks, the worst slacks and the
timing models' arcs are not estimates.

What was run
------------

The views of run 13 were built by ``make views VIEW_SOURCE=7_recovered``
(15 minutes at 3 threads). The model check passed on 323 outputs at SS, TT
and FF, and the abstract check found the 419 pins of the DEF and 38
obstructions on the L. The abstract was read back by OpenROAD over the
technology LEF without a warning, and the functional constraints were read
back on the recovered database with its parasitics, where ``check_setup``
was clean and the worst slacks were those of sign-off. The GDS was
checked to hold no shape inside the notch. The sign-off of the recovered
design of run 13 passed every check but ``record``, which had no rows for
the recovered configuration yet, and a second run with ``--record`` gave
SIGNOFF PASS. ``make signoff`` generates the tables again from its own build
and compares them with the committed ones.

The views of release 1.0 and the compact derivative were read by no
chip-level tool. B1's were read by the four-channel trial (`Four-channel
integration`_), whose timing compared them with flat timing of the chip.

Compact derivative
------------------

``seg_channel_compact`` is the same netlist on a smaller L (:doc:`spec`,
Floorplan, Compact derivative), for a chip that would rather spend less area
per channel. Its ports, port functions, modes, clocks, resets, port budgets,
supply rules, scan bus and frame alignment are those of the block above, and
it is handed over from its own leakage recovery (``7_recovered`` of
``build/seg_channel_compact``), with views written by the same ``make
views`` (``VARIANT=compact``). The tables below are generated by
``flow/integration_tables.py`` into ``doc/integration_tables_compact.rst``
from that build, as for the block above. They come from the signed-off
recovered database of run 15, and the release run (run 16) remade them from
its build and found them equal.

.. include:: integration_tables_compact.rst
   :start-after: .. part: outline
   :end-before: .. part: pins

The notch keeps its size, 71.712 by 88.020 um in the north-east corner, so
the DAC block fits as before. The block is 64.152 um narrower and 16.200 um
taller than the block above, and its bounding box is 8,848 um2 smaller for
each channel, 35,392 um2 for a chip of four channels.

.. include:: integration_tables_compact.rst
   :start-after: .. part: pins
   :end-before: .. part: budgets

The pins keep their edges and order. The AHB-Lite pins and ``frame_sync``
lie on the west edge above the west table column. The scan inputs and
outputs share the south edge east of the table columns, ``scan_in`` west of
``scan_out``.

.. include:: integration_tables_compact.rst
   :start-after: .. part: budgets
   :end-before: .. part: drop

The ``clk_smp`` tree of the derivative is a region tree with less insertion
delay than that of the block above, so a chip that holds both kinds of
instance must balance their clock ports separately.

The derivative's bumps follow the rules of the block above on its own
outline (sign-off configuration ``signoff/seg_channel_compact.power.toml``,
generated by ``flow/bumps.py``). Two VSS pads at y = 100 um reach 3.8 um over
the notch's south edge. Their centres lie on the block, so they feed it, and
the DAC block must keep its own bumps clear of them.

.. include:: integration_tables_compact.rst
   :start-after: .. part: drop
   :end-before: .. part: chains

.. include:: integration_tables_compact.rst
   :start-after: .. part: chains
   :end-before: .. part: end

Revisions B0 and B1
-------------------

Revision B0 is the block above with spare cells, for a chip that wants its
first fix after tape-out to be a metal-only change. Its netlist, outline,
pins, bumps, modes, clocks, resets, port budgets, supply rules and scan
chains are those of release 1.0, and it is handed over from its own leakage
recovery (``7_recovered`` of ``build/seg_channel_b0``), with views written by
``make views VARIANT=b0 VIEW_SOURCE=7_recovered``. The tables below are
generated by ``flow/integration_tables.py`` into
``doc/integration_tables_b0.rst`` from that build, the recovered database
of run 17, and its sign-off. Its tables of the outline, pins, drop, supply
straps and scan chains equal release 1.0's. Its clock arrivals and port
slacks differ from release 1.0's by the few picoseconds that the changed
placement and the hold ECO move.

.. include:: integration_tables_b0.rst
   :start-after: .. part: budgets
   :end-before: .. part: drop

Revision B1 is a metal-only change of B0's recovered database (:doc:`spec`,
Revisions). Its build is no longer part of the release, and its views and
tables are those of release 1.4 (commit 3b25a61). For the chip:

- The outline and the pins are those of B0, and every cell, filler and tap
  stands where B0 has it. The abstract is B0's with a corridor opened in
  its M9 obstruction along each supply strap, from release 1.3 on
  (`Four-channel integration`_). Sign-off's ``frozen`` check
  holds the base layers, placement, ports, pin shapes and order, and the
  outline against B0, and the project's comparison holds every supply
  shape.
- The GDS differs from B0's in the masks from M1 to M6 and from V1 to V5,
  where 44 nets are routed again. V6 and every layer above it are B0's.
- The netlist connects 21 spare cells, and the timing views are written
  again from B1's database, with ``make views VARIANT=b1``. The port
  budgets and clock arrivals below replace B0's.
- ``ID`` reads 0x53454722, and software can tell B1 from B0 and release 1.0
  (0x53454712) by its version field.
- A transfer gets ERROR while the sample domain is held in reset, with or
  without ``clk_smp``, and the ERROR window ends when that domain has left
  reset (:doc:`interface`, Reset values and windows). With release 1.0 and
  B0 the chip must run ``clk_smp`` for two edges after releasing
  ``smp_rst_n`` before it makes a transfer, or the first transfer hangs
  until the next reset. They must also keep ``clk_smp`` running while a
  reset of either domain meets a transfer, until the sample domain has seen
  ``req`` low, or the next transfer can be answered OKAY by the abandoned
  access or get no response. B1 lifts the first condition, and B1 of
  release 1.4 narrows the second to a fabric reset: ``clk_smp`` must still
  run while a fabric reset meets a transfer, or the next transfer can follow
  a stray access (:doc:`spec`, Revisions, Condition on clk_smp).
- The reset pins of the fabric-side reset synchronizer are driven from the
  sample synchronizer's output flop instead of the port. This crossing lies
  inside the block and is bounded by its own 1.0 ns maximum delay from
  ``clk_smp`` to ``clk_fab``, as is the crossing of ``idle`` into its
  synchronizer. The port ``smp_rst_n`` keeps its timing.

The tables below are generated by ``flow/integration_tables.py`` into
``doc/integration_tables_b1.rst`` from B1's routed database and the
sign-off of run 25. Its tables of the outline, pins, drop, supply straps and
scan chains equal release 1.0's.

.. include:: integration_tables_b1.rst
   :start-after: .. part: budgets
   :end-before: .. part: drop

Revision C0
-----------

Revision C0 corrects one more fault of the host handshake after a fabric
reset with ``clk_smp`` stopped (:doc:`spec`, Revisions). Its fix needs
flops that no spare cell provides, so the block is placed and routed again
on every layer. For the chip:

- None of the footprint changes. The outline, the pins and their order, and
  the bumps are those of release 1.0, B0 and B1, and the abstract opens the
  same M9 supply corridors as B1's (`Four-channel integration`_), so C0's
  views take the place of B1's in a chip built on them.
- The netlist, the GDS, the timing views, the port slacks, the clock
  arrivals and the scan order are C0's own and replace B1's.
- ``ID`` reads 0x53454732 (version 3), so software can tell C0 from every
  B1 (0x53454722) and from release 1.0 and B0 (0x53454712).
- A transfer made while ``clk_smp`` is stopped waits and is served once it
  runs, also after a reset of either domain. None of the conditions on
  ``clk_smp`` of the earlier revisions applies.
- The fabric reset now also clears the sample domain's request
  synchronizer, from a ``clk_fab`` flop inside the block. The port
  ``ahb_hresetn`` keeps its timing.

C0 is handed over from its own leakage recovery (``7_recovered`` of
``build/seg_channel_c0``), with views written by ``make views VARIANT=c0
VIEW_SOURCE=7_recovered``. The tables below are generated by
``flow/integration_tables.py`` into ``doc/integration_tables_c0.rst`` from
that build, the recovered database of run 26, and its sign-off. Its tables
of the outline, pins, supply straps and scan chain lengths equal release
1.0's. Its port budgets, clock arrivals and drop are its own.

.. include:: integration_tables_c0.rst
   :start-after: .. part: budgets
   :end-before: .. part: drop

.. include:: integration_tables_c0.rst
   :start-after: .. part: drop
   :end-before: .. part: straps

Four-channel integration
------------------------

The four-channel trial ``seg_quad`` places four instances of the block and
a DAC retiming stand-in in each notch, from the block's hand-off views
alone, and signs the result off as a level of its own (run record 24).
Releases 1.3 and 1.4 built it from B1's views, and it is rebuilt from C0's.
What it showed a chip team must do follows.

Abstract and notch
   The abstract's ``SIZE`` is the bounding box, and the L is given by
   obstructions, so the DAC block in the notch lies inside that box. A chip
   placer that must see the L needs an overlap layer: add ``LAYER OVERLAP
   TYPE OVERLAP ; END OVERLAP`` to the chip's own technology LEF (OpenROAD
   drops the layer when it comes in a second technology file) and give the
   L as two rectangles on it (run record 23). The sign-off command used here
   takes each instance's bounding box in every form, and its macro overlap
   item stays open for the four pairs. ``flow/quad/check_notch.py`` checks
   instead that no shape of the DAC block leaves the notch and no shape of
   the block enters it.

Supply straps
   B1's abstract opens a corridor in the M9 obstruction along each of its
   40 supply straps (VSS 3.08 um and VDD 6.28 um from the origin, then every
   10.8 um, 1.6 um wide, mirrored with the block), 0.4 um wider than the
   strap on each side and from edge to edge of the L
   (``flow/abstract_supply.py``), and C0's abstract is made the same way.
   The chip's M9 straps must lie on the block's, from its south edge to its
   north edge. With the released abstract a strap over a pin lies in the
   obstruction, and straps that stop at the block's edge leave every block
   cut off from the chip's grid. Abstracts of releases 1.0, 1.1 and B0 keep
   the full M9 obstruction. A chip strap may be wider than the block's,
   centred on it, up to the kit's 2.0 um for M9: it then stays in the
   corridor and 1.2 um from the other rail's strap of the pair, against
   1.0 um for wide metal. The block's M9 holds nothing but its straps.
   Each block's current runs along its straps from the nearest bump row, so
   their width sets most of the chip's drop. The trial's straps are 2.0 um
   wide, and its top's drop of VDD is 1.60% (run record 27).

Channels and tracks
   Channels between blocks are multiples of 50 um, so that the bumps of a
   mirrored neighbour land on the die's one bump lattice. With 50 um
   channels the pins of the blocks on one side of each channel then lie
   8 nm off the kit's 48 nm M4 and M5 tracks, and the router found no access
   point for some of them (``DRT-0073``). Add a track pattern for each pin
   lattice (here M4 at y offset 0.020 um and M5 at x offset 0.004 um). Keep
   the chip's M5 and M6 straps 0.35 um or more from a block edge that
   carries pins, since an M5 strap 0.12 um from the west edge left
   ``ahb_haddr[0]`` without an access point.

Clocks
   Balance the ``clk_smp`` tree at the blocks' registers: the chip's tree to
   each block's clock pin plus the block's insertion delay from its timing
   model. The DAC block's clock pin must meet the same arrival, because the
   block's output budgets count from it, and a tree builder balances it
   against the blocks' pins unless told otherwise. The sample bus allows
   the DAC block's clock about 17 ps before the block's registers and 18 ps
   after them, at every corner. Trim it at the slow and the fast corner
   together, with delay cells whose delay falls from SS to FF about as the
   block's tree does (SLVT here): an RVT delay cell's extra
   delay over LVT is three times smaller at FF than at SS, so a trim made at
   SS alone with RVT cells leaves the DAC block early at FF. Choose the
   trims on extracted parasitics, since global-route estimates make the
   long ring wires to the DAC blocks slower than they are. The trial routes
   the top once to choose them and again with them, and its DAC blocks lie
   1 to 8 ps after their blocks' registers at SS and 4 to 6 ps at FF by
   the models (run record 27). In ``shift`` the two clock pins of every block must see
   the tester clock together: delay the shorter root, which costs nothing
   in ``func``. A chip register trimmed to the blocks' registers also moves
   the hold of its own inputs, which sign-off times from the register
   nearest the mean arrival at each corner alone. With C0's models the
   top's frame-sync flop needs delay on its input at FF, and its hold varies
   by a few ps from one route to the next, so the trial puts two RVT delay
   cells on its input before the final route (run records 26 and 27).

Scan
   Chain ``k`` of the chip runs through the four blocks in turn. Put a
   lockup latch (``DLLx1``, transparent while its clock is low) on every hop
   from one block to the next and from a top flop into a block, on the
   sending side. It adds no bit to the chain.

Budgets
   The chip's port budgets must leave room for its wires. In the trial the
   test bus and the host ports lie 190 to 240 um from the pins of the
   blocks, whose interfaces face the die's centre, and at SS that wire is a
   large part of the 10% of the period (test bus) and 400 ps (host bus)
   that separate the chip's budgets from the block's. A chip flow that
   times the blocks by their models sees 1.9 ns of slack on the host
   outputs and leaves them alone, though the block's 1,800 ps budget leaves
   the response path about 330 ps at SS. The trial holds each block pin to
   its own budget less 25 ps in the model and puts the top's cells on the
   failing paths in SLVT. The south blocks' host outputs then need
   1,787 ps, and the test bus into the first block 545 ps against 400
   (run record 27).
