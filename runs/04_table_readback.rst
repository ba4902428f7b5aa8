Global route without scan: the table readback select
====================================================

The flow through the clock tree and global routing, on the RTL of commit
da1dd85 (before scan was hooked into the stages), in a build folder of its
own. Lines from the stage reports:

.. code-block:: text

   4_cts   setup at ss: worst slack 48.9 ps, TNS 0.0 ps, 0 failing endpoints
   4_cts   hold at ff: worst slack 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   5_1_grt cells: 52195 standard cells, 4411 taps and endcaps, 6 macros
   5_1_grt setup at ss: worst slack 2.4 ps, TNS 0.0 ps, 0 failing endpoints
   5_1_grt      2.4  u_xtalk_tables.slice_q2[0]_reg/QN -> u_xtalk_tables.table_rdata[4]_reg/D
   5_1_grt     20.9  u_xtalk_tables.slice_q2[0]_reg/QN -> u_xtalk_tables.table_rdata[9]_reg/D

Global routing had no overflow. The worst path ran from the macro pins of a
table SRAM through the host's 1,280-to-32 readback select into
``table_rdata``, across both table columns, in the cycle of the macro's read.
It serves only host reads in STOPPED. Commit 0c2178c takes the select from
the table output registers, which capture every read anyway, so a host table
read acknowledges one sample edge later. The detailed route of this run was
stopped after its first iteration (1,125 violations left), since the RTL had
changed.
