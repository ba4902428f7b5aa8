First placement at PDJ_HISTORY = 3
===================================

The first full-size run took the complete RTL (commit 866090b, 32 lanes, five
table SRAMs, the pattern SRAM) through synthesis, the L floorplan and
placement at 1.0 GHz. Its purpose was to count cells at synthesis and at
placement and to set ``PDJ_HISTORY`` from the placed count.

The run's logs were overwritten by the next run. The figures below were
copied from its stage reports while it was current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 49,523 instances with the 6 macros, 6,952 um2 of standard cells
   * - Cells after placement
     - 48,978 standard cells, 4,432 taps and endcaps
   * - Hold buffers at placement
     - 387, mostly on the table SRAMs' ``wd_in`` pins
   * - Outline
     - 215.136 by 176.040 um, notch 71.712 by 88.020 um
   * - Utilization over the L
     - 50.2% synthesized, 50.6% placed
   * - Setup at SS
     - +84.8 ps, no failing endpoint
   * - Vt shares
     - SLVT 17.0%, LVT 23.8%, RVT 59.3%

The placed count was 1,978 cells over the planned 47,000. Synthesizing the
same RTL with ``PDJ_HISTORY`` at 2 and at 4 gave 42,225 and 46,732 cells
against 43,867 at 3 (Yosys with ABC on the RVT SS Liberty, outside the
flow), so one step of the parameter moves about 1,600 to 2,900 cells. The
clock tree, the scan hold buffers and the repair after routing all add
cells later. ``PDJ_HISTORY`` was therefore set to 2, which the next run
measured.
