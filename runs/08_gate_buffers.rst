Clock-gate buffers and the first run with the rtl proof passing
================================================================

The frozen RTL from synthesis to GDS and the whole sign-off run, in a build
folder of its own at 8 threads. The flow was that of commit ec9f2c6 with the
edits later committed as c3f43fc in the work tree, among them a buffer at the
centre of each clock gate's bank, buffers on clock wires over 60 um, the
sram clock buffers three levels above their leaf and a hold margin of 10 ps.
The stages took 50 minutes.

Sign-off lines:

.. code-block:: text

   FAIL  electrical   7 of 15 items passed
           fail capacitance/func/SS: 1 pins over; worst _50688_/Y 23.12 fF (at most 23.04)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.000793 ns (at least 0), u_xtalk_tables.write_data_q[7]_reg/QN to
             u_xtalk_tables.gen_table[2].u_table.u_ram/wd_in[7]; 1 of 19051 endpoints miss

The ``rtl`` proof passed for the first time, since synthesis now maps the
register arrays word by word, and the clock-pin slew and data-pin slew misses
of run 07 were gone. Those checks failed only on their pending rows, which
had nothing left to hold.

One gate missed its capacitance limit by 0.4% at every corner. Timing repair
resizes and swaps flavours without the electrical margins, and this gate was
last touched by it. The electrical repair now runs once more after timing
repair at global route. The hold miss at the table sram's write data was
0.8 ps, on the one sram input whose path the router lengthened least.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - placement
     - 48,761
     - +31.9
     - -0.1
   * - clock tree
     - 51,803
     - +20.7
     - +9.9
   * - global route
     - 52,142
     - +20.4
     - +10.0
   * - final, flow's own timing
     - 52,142
     - +29.2
     - -0.8

Global route had no overflow, detailed routing ended with 0 violations, and
sign-off gave 8,078.2 um2 of cell area.
