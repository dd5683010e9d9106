=============================
m1: mutant survivors
=============================

The sign-off command's mutant check passed its quotas at both levels from the first
testbench (commits ebd12bf and 7ce7676), with eleven survivors in all. Each survivor was
traced to what it changes at the ports of ``tas``, and a test was added wherever an input
sequence that the specification allows can show it (commit 752e22c).

.. list-table::
   :header-rows: 1

   * - Level
     - Bar
     - Before
     - After
   * - tas
     - all drawn
     - 28 of 30
     - 29 of 30
   * - tas
     - control logic
     - 16 of 20
     - 19 of 20
   * - tas_tile
     - all drawn
     - 28 of 30
     - 29 of 30
   * - tas_tile
     - control logic
     - 17 of 20
     - 17 of 20

Survivors now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
   * - ``u_row_merge.north_sum_held[2]`` stuck at 0
     - cases whose winning sum is exactly 256 E[j] + 4, once from each row (``+test=vectors``)
   * - the bridge's acknowledge hold term inverted
     - every OKAY definition access held to the interface's wait-state bounds
   * - the raw core reset used in place of its synchronized copy on the bus side
     - the bus side's view of a core reset checked at the first bus edges after the core
       logic changes (``+test=core_reset``)
   * - ``u_tile7.upd_valid`` inverted
     - a definition write to tile 7 before a core reset must be gone after it
       (``+test=lifecycle``)
   * - ``power_padded[28]`` inverted in the lane's fraction select
     - 52 flat-channel probes, each of which returns the tone's table index exactly
       (``+test=vectors``)

Survivors that change no port under any input the specification allows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - tag queue count, bit 1 stuck at 0
     - With two entries the stuck bit still gives the right pops and head entry. It would
       differ only on a third push with two entries queued, which the ready rule never
       allows.
   * - ``u_tile2.upd_valid`` reset lost
     - During reset the register copies tile 1's output, which is already reset, so it is
       clear after one cycle, and the tile stays in reset for at least 16.
   * - bit 3 of the lane's log sum stuck at 0
     - The term added next is zero in bits 0 to 6 and only bits 18 to 8 of the result are
       used, so no carry can reach them.
   * - ``tone_valid && usable`` stuck at 1 in a lane, and the west register's
       ``tone_valid`` stuck at 1
     - Start, first and last come only with a valid tone, and the idle lanes' masks can
       never be written. The lane accumulates values between requests that are cleared
       on the first tone of the next pass, before any sum is read.
   * - a lane's stage-valid reset lost
     - The eight-stage shift register drains within eight cycles because its input is low
       during reset, and the tile is held in reset for at least 16.

The vectors run grew from 22 to 76 cases, and all eleven runs take about 2.7 s.
