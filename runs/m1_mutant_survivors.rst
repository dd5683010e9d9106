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

Later draws
===========

The draw changes between builds: the sign-off run of ``tas_eco1`` in the clean build of run e1
(commit 35f5e8f) drew other mutants than its run in the working build, and three of them
survived. Survivors 8 and 95 are the tag queue count and the tile reset above. Survivor 24 is
new::

    tas_tile.v:187: 'key_a < key_b' stuck at 1 in 'found_a == found_b && key_a < key_b',
    in the logic of u_tile6.beats

The report does not name the pair of candidates. In the mutated netlist the term's first
``found`` input is ``best_found && pass_stage[8]`` and its second a lane's ``live_stage[8]``,
so the mutant makes tile 6's running best beat one of its lanes whenever both are found or
both are not. This was traced by reading the RTL; no proof was run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``key_a < key_b`` stuck at 1, running best against a lane, tile 6
     - In pass 0 the running best is masked off, so the term differs only when the lane is
       not found either; a found candidate beats every one not found whatever this term
       says, so the winner changes only when no candidate is found. In pass 1, tile 6's
       lanes hold hypotheses 56 to 59, which are never usable (the lane's ``usable`` is
       ``hypothesis < 48``), so a lane is never found and the term again differs only when
       nothing is found. With nothing found the tile's best is marked not found, the next
       tile and the row merge take no sum or index from it, and the decision is index 63
       with SNR 0. The only trace is the sum and index held in tile 6's best register after
       a request in which it found nothing, which a scan unload would show and which the
       specification does not define.

No test is added for it: no input sequence that the specification allows changes a port.
