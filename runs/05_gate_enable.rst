Global route with scan: the clock-gate enables
==============================================

The flow with scan insertion hooked into the stages and the readback fix
(commit 0c2178c), in a build folder of its own. Scan stitching reported:

.. code-block:: text

   scan_stitch: scan flops 8566
   scan_stitch: flops per chain min 267 max 268 spread 0.37%
   scan_stitch: clock domains clk_fab 92, clk_smp 8474
   scan_stitch: lockup scan_lockup_0_91 in chain 0 after position 91 (clk_fab to clk_smp)

Stage reports:

.. code-block:: text

   3_place setup at ss: worst slack 94.5 ps, TNS 0.0 ps, 0 failing endpoints
   4_cts   setup at ss: worst slack 8.8 ps, TNS 0.0 ps, 0 failing endpoints
   4_cts   clk_smp at ss: 8476 registers, insertion 329.6 ps mean, 307.6 to 355.2, skew 47.5 ps
   5_1_grt setup at ss: worst slack 4.4 ps, TNS 0.0 ps, 0 failing endpoints
   5_1_grt      4.4  u_regbank.cmd_addr[2]_reg/QN -> u_regbank.gen_staging[3].u_gate.u_icg/ENA
   5_1_grt     51.6  u_xtalk_tables.slice_q3[0]_reg/QN -> u_xtalk_tables.table_rdata[24]_reg/D

With the clock tree built, the worst paths end at the enables of the staging
slices' clock gates. A gate sits early in the tree, so its enable has less
time than a flop's data, and the enable came from the held address through
the whole access check (map, size, state) and the slice decode in one
cycle. The readback select, now from flops, has 51.6 ps. The lanes' worst
path, the jitter delay into the total-delay registers, has 88 ps.

Commit 54034a2 registers the access check before the strobes, so every
clock-gate enable starts at flops with only the slice and table decode in
front of it, and the acknowledge moves one sample edge later together with
the register change. Global routing had no overflow (20.6% of the routing
resources in use, M2 the fullest at 31.6%).
