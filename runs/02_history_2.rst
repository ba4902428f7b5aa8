Placement at PDJ_HISTORY = 2
============================

Commit da1dd85, ``make place`` from a clean build with 8 threads (5 min 41 s).
Lines from the flow's reports:

.. code-block:: text

   outline: W 213.840 um, H 174.960 um, notch 71.280 by 87.480 um
   area: cells 6751 um2, macros 8483 um2, core of the L 30343 um2, die of the L 31178 um2
   utilization: 50.2%
   cells: 47248 standard cells, 4411 taps and endcaps, 6 macros
   vt: SLVT 18.1%, LVT 23.7%, RVT 58.3% of standard cells
   setup at ss: worst slack 64.2 ps, TNS 0.0 ps, 0 failing endpoints
   hold at ff: worst slack 0.2 ps, TNS 0.0 ps, 0 failing endpoints

.. image:: placed.png
   :width: 480

The synthesized netlist has 47,661 instances, and the placed design holds
47,248 standard cells, 0.5% over the plan. Setup at SS is met with 64 ps
to spare before the clock tree, and 368 hold buffers, mostly on the table
SRAMs' write-data pins, clear hold at FF.

The ten worst setup paths all start at a copy of the whole-sample jitter
delay (``u_jitter.whole_q``) and end at a lane's total-delay register. About
500 ps of their 890 ps arrival is the fan-out of one register copy to eight
lanes (an ``INVx3`` and two ``BUFx3`` stages) before the lane's add and
clamp. More copies nearer each group of lanes would buy back most of it if
the clock tree takes the margin. A trial global route, outside the flow,
had no overflow and left setup at +43.3 ps.

Unchecked here: the clock tree, scan, routing, the shift mode (not timed
in the flow before scan exists), and hold with propagated clocks.
