First routed run and sign-off
=============================

The first run with scan through detailed routing and the whole sign-off, on
the RTL of commit 0c2178c (before the register-bank and second readback
changes), in a build folder of its own with 8 threads. Scan swap and stitch
ran in the flow, and the flow's SDC left ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placement
     - 47,941
     - +63.6
     - 0.0
     - utilization 53.0%
   * - clock tree, ``scan_en`` timed
     - 52,268
     - -14.6
     - +4.7
     - ``scan_en`` to every SE pin failed at 1 GHz
   * - clock tree, ``scan_en`` not timed
     - 51,747
     - +8.8
     - +1.6
     - 2,663 hold buffers
   * - global route
     - 52,218
     - +4.4
     - +4.6
     - no overflow
   * - detailed route
     -
     -
     -
     - 0 violations after 6 iterations, 38 min, 19 GB
   * - final, extracted
     - 52,218
     - -10.1
     - -11.7
     - SLVT 17.0%, LVT 25.5%, RVT 57.4%

The sign-off run took 9 minutes and failed. LVS, DRC (stock rules only),
IR drop with the bump sources, routing, clocks, power, equivalence, gate-level
simulation, placement and grid passed. What failed, and the fix in the next
run:

- Setup in ``func`` at SS, -10.1 ps, at a staging clock-gate enable: the
  gate's clock pin is 166 ps ahead of the registers. Commit 54034a2 had
  already registered the access check before the strobes.
- Hold in ``func`` at FF, -11.7 ps on the table SRAMs' ``wd_in``: the SRAMs
  were clocked 25 to 50 ps after their registers. Each SRAM clock pin now
  gets its own buffer, fed two levels above the nearest leaf buffer.
- Hold in ``shift``, -228 ps at the request synchronizer and -135 ps at the
  ``ahb_hrdata`` outputs: one clock drives both pins in shift, and the
  ``clk_fab`` tree (83 ps) was 245 ps ahead of the ``clk_smp`` tree (330
  ps). The ``clk_fab`` tree is now delayed by a buffer chain to the
  ``clk_smp`` mean at SS, and the flow's SDC repairs hold on the crossings.
- Electrical: 17 SE pins at 328 ps of slew against 320 on the ``scan_en``
  tree, and 16 ports without a buffer. Ports now get buffers at placement.
- Crossings: the configuration named nets that the final netlist no longer
  has; the entries now name the register instances.
- Structure: ``ahb_htrans[0]`` is unread, since the slave accepts a transfer
  on ``ahb_htrans[1]``; it is listed with that reason.
- RTL: the layout was older than the RTL.
