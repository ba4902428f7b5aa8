Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``tests/four_state.sh``
     - a copy of the RTL whose sequencer state register has no reset
     - ``FOUR-STATE FAIL: 192 of 200 cycles with an unknown output``, exit 1
   * - ``tests/four_state.sh``
     - a copy of the RTL whose valid and marker chains have no reset
     - passed: the 32-cycle reset shifts zeros through both chains, so the
       check cannot see a flop that a long reset flushes
   * - ``flow/check_floorplan.py``
     - a copy of the placed database with ``frame_sync`` moved to the south
       edge
     - ``FAIL pin frame_sync is on the south edge, not the west edge``,
       make exits with an error

The second row is a weakness of the four-state check, listed here rather
than hidden. Sign-off's gate-level simulation, which starts every flop at a random
value, is the check that reaches such flops.
