Compact floorplan and the clk_smp tree
======================================

The compact derivative (``VARIANT=compact``) starts from the netlist of
release 1.0, copied from ``build/back/run13``, on the outline of 150.984 by
192.240 um that the specification derives (Floorplan, Compact derivative).
Every run used 8 threads unless noted. The two floorplans were judged at
placement and at the clock tree stage, and the kept one at global route
with two clock trees on the same placement.

Floorplan attempt 1
-------------------

Commit f1487a9 kept an 8 um host strip on the west edge beside the west
table column, a 26 um channel, and the AHB-Lite pins along the whole west
edge. Placement met setup with room to spare.

.. code-block:: text

   utilization: 74.1% of 21976 um2 core
   setup at ss: worst slack 54.1 ps, TNS 0.0 ps, 0 failing endpoints
   hold at ff: worst slack 0.0 ps, TNS 0.0 ps, 0 failing endpoints

The clock tree stage then stopped in legalization:

.. code-block:: text

   [INFO RSZ-0046] Found 1371 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2744 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  u_regbank.cmd_wdata\[2\]_reg
   [INFO DPL-0035]  u_ahb_slave.req_wdata\[2\]_reg
   [ERROR DPL-0036] Detailed placement failed.

The six registers are host registers of the strip, which the bus pins'
buffers and the host logic had filled. The tree itself was poor as well.
Its ``clk_smp`` skew at SS was 126.5 ps (262.7 to 389.1 ps), twice that of
1.0, and the ``frame_sync`` capture flop sat 57.3 ps from the mean, over the
50 ps that port registers may stray. Twice the hold buffers of 1.0 (1,634)
came from that skew.

Floorplan attempt 2
-------------------

Commit 49be659 puts the west column at the west edge, moves the host logic
and the bus pins to the top of the arm, and widens the channel to 30 um.
Placement gave +62.8 ps at 73.9% (48,684 cells), and the clock tree stage
legalized.

The clk_smp tree
----------------

On the placement of attempt 2, the tree of 1.0 (``CLOCK_TREE=stock``) and
a region tree (``CLOCK_TREE=region``, commit 03f4da6) were each built and
globally routed. The region tree splits the ``clk_smp`` sinks into the arm
above the notch's south edge (3,744 sinks), the bar east of the table
columns (2,617) and the rest of the bar (1,731). Each part gets a BUFx12f
root at the centre of its sinks, and the tree builder builds one tree below
each root. The parts came out within 17 ps of each other, under the 30 ps
step of a balancing buffer, so none was delayed.

``make tree-study`` ran the region tree at 6 threads. Its clock tree stage
then came out the same as the main build's at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless noted
     - Tree of 1.0
     - Region tree
   * - ``clk_smp`` insertion, mean
     - 322.8 ps
     - 267.7 ps
   * - ``clk_smp`` skew
     - 99.3 ps
     - 50.5 ps
   * - Skew at FF
     - 73.2 ps
     - 34.2 ps
   * - Port register farthest from the mean
     - 38.8 ps
     - 26.4 ps
   * - Clock pin slew at TT, worst
     - 30.1 ps
     - 30.1 ps
   * - Hold buffers at the clock tree stage
     - 2,481 (1,297 endpoints)
     - 1,158 (1,076 endpoints)
   * - Cells after the clock tree stage
     - 52,392
     - 51,021
   * - Setup and hold after the clock tree stage
     - +25.2 ps, +5.7 ps
     - +34.0 ps, +10.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Cells after global route
     - 55,480
     - 51,525
   * - Setup and hold after global route
     - -60.4 ps (10 endpoints), +10.0 ps
     - +16.1 ps, +10.0 ps
   * - Time of the global route stage
     - 88 minutes at 6 threads
     - 14 minutes at 8 threads

By part of the L, after global route, in ps at SS (``runs/compact/``
holds both lists of the 20 worst paths with these tables):

.. code-block:: text

   tree of 1.0
   part      sinks     mean earliest   latest   spread
   east       3030    331.4    270.3    372.7    102.5
   arm        3744    328.3    310.8    351.0     40.1
   west       1953    354.0    278.1    384.1    106.0
   gated       659    320.8    270.3    339.8     69.5

   region tree
   part      sinks     mean earliest   latest   spread
   east       3030    266.0    253.9    291.3     37.4
   arm        3744    268.9    260.1    275.4     15.3
   west       1953    263.9    245.1    276.2     31.2
   gated       659    273.7    245.1    291.3     46.2

The tree of 1.0 spreads the bar's registers over more than 100 ps, in both
the east part and the west part. Setup, +25.2 ps after its clock tree
stage, was -60.4 ps after global route and its repairs, and the cause was
not traced further. Its 20 worst paths after global route start at
``gen_group[2].u_group.gen_lane[6].u_lane.crosstalk_q2[5]_reg`` (-60.4 ps,
with a 27 ps late launch), the frame sync into the pattern SRAM (-5.8 ps,
91 ps of skew) and the register bank's read mux (-4.5 ps, 33 ps of skew).

The 20 worst setup paths after global route with the region tree all but
one start at ``u_regbank.cfg_jit_shift[1]_reg``, a register behind a clock
gate, whose clock arrives at 286.6 ps, and end in the jitter delay line,
clocked at 247 to 254 ps. The 33 to 40 ps between them is the whole cost of
the tree on those paths. The worst, at +16.1 ps, is a host read path inside
the register bank with 8 ps of skew.

.. code-block:: text

      slack   launch  capture     skew  path
       16.1    261.0    253.0     -8.0  u_regbank.cmd_addr[6]_reg/QN -> u_regbank.ack_rdata[1]_reg/D
       18.4    286.6    247.6    -39.0  u_regbank.cfg_jit_shift[1]_reg/QN -> u_jitter.delay_q[0][2]_reg/D
       19.3    286.6    250.1    -36.5  u_regbank.cfg_jit_shift[1]_reg/QN -> u_jitter.delay_q[2][2]_reg/D

The region tree is kept (commit bdef23c). It halves the skew, takes 55 ps
off the insertion delay and needs half the hold buffers, which leaves room
in the full arm. The late gated banks are left as they are.

Floorplan check
---------------

``flow/check_floorplan.py`` with ``VARIANT=compact`` passes on the compact
placement and fails on the routed database of 1.0:

.. code-block:: text

   outline 215.136 by 176.040 um, notch 71.712 by 88.020 um, utilization 54.3% of 30720 um2
   FAIL die width 215.136 um differs from the frozen 150.984 um
   FAIL die height 176.040 um differs from the frozen 192.240 um
   FAIL utilization 54.3% is outside 68.0% to 80.0%
   floorplan check: 3 failures
