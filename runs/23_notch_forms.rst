Forms of the L for the four-channel trial
========================================

In ``seg_quad`` the DAC retiming block ``seg_dac_retime`` sits in the notch
of each channel, inside the 215.136 by 176.040 um bounding box of
``seg_channel``. The released abstract gives the L by obstructions alone,
and its ``SIZE`` is that bounding box. Before the top's floorplan, the
smallest case was built to learn which form of the L the tools accept: one
B1 abstract and one stand-in in a die of the bounding box and a 10.368 by
10.800 um margin, with two clock buffers.

Stand-in views
--------------

``flow/quad/dac_views.py`` reads the notch (x 143.424 to 215.136, y 88.020
to 176.040) and the notch-edge pins from the block abstract, and writes the
stand-in's LEF and one Liberty file for each corner. The body is the notch
less 1.0 um on every side, 69.712 by 86.020 um, placed at block-relative
(144.424, 89.020) in the block's orientation. Every ``dac_data`` pin faces
the block's pin of the same bit across the 1 um gap on the same M4 or M5
track. ``dac_marker`` moves up one M4 track, to y 89.052, because the
block's pin at 89.004 lies under the stand-in's south edge. The placed case
found all 256 sample-bus pairs straight in R0, MY, MX and R180.

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget (ps)
     - Wire (ps)
     - Skew (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``dac_data``
     - 350
     - 20
     - 30
     - 300
     - -30
   * - ``dac_marker``
     - 500
     - 20
     - 30
     - 450
     - -30

The generator stops when setup plus wire and skew exceeds the budget, or
when hold plus skew is above 0 ps. With the wire set to 60 ps it stopped
with ``setup of dac_data (300 ps) is looser than the block's 350 ps
budget``, and with a block pin moved off its track it stopped with ``block
pin dac_data[127] is off the M4 track grid``. OpenSTA read the three Liberty
files without a warning, and OpenROAD read the LEF after the technology LEF.

Forms tried
-----------

Each form was built by ``NOTCH_FORM=FORM openroad -exit
flow/quad/notch_case.tcl`` and judged by ``signoff run
tests/cases/notch/notch_case.toml -D form=FORM --only macros --out
build/notch/signoff_FORM``.

``released``
   The B1 abstract as handed over.
``overlap_lef``
   A copy of the abstract with the L as two rectangles on ``OVERLAP``, and
   a technology LEF of the project's own that defines only that layer,
   read after the kit's.
``overlap``
   The same abstract over the kit's technology LEF with its overlap layer
   enabled. The kit ships that layer commented out, so the case writes the
   edited technology file into its build folder.
``polygon``
   As ``overlap``, with the L as one ``POLYGON``.

OpenROAD reads a second technology LEF into an existing technology without
creating its layers, and gives no message for it. The abstract then loses
its overlap shapes::

   [INFO ODB-0227] LEF file: build/notch/overlap_lef/overlap.lef
   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

The polygon is kept as a polygon and also split into the same two
rectangles, so ``overlap`` and ``polygon`` behave alike.

Each case probes the placement three times. The stand-in placed in the
notch, then moved 2 um west into the L, and then a ``BUFx4`` placed in the
notch's 1 um halo, off the L but inside the bounding box, followed by
``detailed_placement``.

.. list-table::
   :header-rows: 1

   * - Form
     - Placer, buffer in the halo
     - ``check_placement``
     - Sign-off ``macros:overlap``
     - Verdict
   * - ``released``
     - moved out of the bounding box to y 186.840
     - clean with the stand-in in the notch and also 2 um into the L.
       The buffer fails (``u_clk_dac overlaps u_ch0``)
     - fail, ``u_ch0 and u_dac0``
     - bounding box only
   * - ``overlap_lef``
     - as ``released``
     - as ``released``
     - fail, ``u_ch0 and u_dac0``
     - overlap layer lost
   * - ``overlap``
     - kept in the halo
     - clean, and clean with the stand-in 2 um into the L
     - fail, ``u_ch0 and u_dac0`` and ``u_ch0 and u_clk_dac``
     - the L for OpenROAD
   * - ``polygon``
     - kept in the halo
     - as ``overlap``
     - as ``overlap``
     - the L for OpenROAD

``check_placement`` never compares two macros, so its clean result says
nothing of the pair. It reads the overlap layer for standard cells only.
Global placement counted the block's whole bounding box as fixed area in
every form (``Fixed instances area: 43900.497 um^2``) and diverged with only
two movable cells (``GPL-0305``), so it gave no result here.

The sign-off command's placement survey takes each instance's bounding box
and no overlap shape. It reports the stand-in in every form, and with the
overlap layer also the buffer that OpenROAD had legally placed in the
halo. It reads the bounding box where the abstract gives the L, so the
item is a ``tool:`` row, and ``flow/quad/check_notch.py`` stands in for it.

Notch check
-----------

``openroad -python flow/quad/check_notch.py DATABASE`` (or a DEF followed
by its LEFs) pairs ``u_chN`` with ``u_dacN``, places the 71.712 by 88.020 um
notch at the north-east corner of each block's master, and fails when a
shape of the stand-in leaves the notch or a shape of the block enters it.
It passed on all four forms and on ``polygon`` in MY, MX and R180. On the
stand-in moved 2 um west it failed::

   check_notch: FAIL u_dac0 body (152.792, 99.820) (222.504, 185.840) leaves the notch (153.792, 98.820) (225.504, 186.840) of u_ch0
   check_notch: 1 pairs, FAIL

With an abstract whose M3 obstruction reached 2 um into the notch, it
failed on ``u_ch0 OBS on M3 ... lies in its notch``.

Outcome
-------

The released abstract is kept for the trial. The overlap layer helps only
OpenROAD's standard-cell placement in the 1 um halo, where no cell belongs,
and it needs a technology file that the kit does not provide. A chip team
that wants the L to be read by its placer must add
``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` to its own technology LEF,
ahead of the routing layers, and not as a separate file. The abstract then
carries the L on that layer. The sign-off command's ``macros:overlap``
item stays open as a ``tool:`` row in every form, with the notch check in
its place.

Every form also failed ``macros:supply/seg_dac_retime`` (``its LEF has no
pin with USE POWER``), because the stand-in of this case had no supply
pins. The stand-in was then given VDD and VSS pins on M9 that continue the
block's M9 straps over the notch, and the top's straps lie on them (run
record 24). Its obstructions were also widened to the whole body on every
layer but M9, and its clock and output pins moved 2 um in from the corners,
since with windows one spacing wide around each pin the top's router found
no access point for ``clk_smp`` (``DRT-0073``).

Not run: global placement with enough cells to converge, routing of the
sample bus across the gap, and any check of the top itself.
