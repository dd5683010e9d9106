==============================
t2: first placement of the top
==============================

The top's own logic was synthesized with the tiles as black boxes (three-lane tile views
from placement) and placed on the first floorplan, 397.5 by 184.1 um, from commit 5d15d4e
with the RTL of commit 4534863. Clocks were ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis cells
     - 7,366 (2,046 registers)
   * - placed cells
     - 11,400 (1,606.8 um2)
   * - SLVT share
     - 8.0%
   * - setup WNS and TNS
     - +15.7 ps, 0
   * - worst hold
     - +6.4 ps
   * - shift mode, setup and hold
     - +5.3 ns, +6.6 ps

The paths that decided the next RTL round (commit 1a0c6e4):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause and fix
   * - ``req_valid``, ``req_tag`` to the tag queue
     - -390 to -570 ps unfenced, +58 ps fenced
     - The queue is written at the west edge and read in the east strip. The push is now
       registered three times on its way east.
   * - ``u_snr_convert.needed_b[14]`` to ``entries_d[5]``
     - +15.7 ps
     - The search step compared and selected the next entries in one cycle. Entries are now
       looked up from registered prefixes before the compare.
   * - ``core_rst_n`` to ``u_definitions`` registers
     - +57 ps
     - Synthesis merged the reset bypass into the flops' reset logic, so the raw pin stayed
       a timed path. The bypass is now a kept AO22 cell.
   * - ``est_valid`` to ``u_sequencer.read_slot``
     - +54 ps
     - The read slot no longer depends on ``est_valid``.
   * - ``u_tile7/east_best_*`` to the row merge
     - +68 ps
     - The merge now registers its compare result and selects in the next stage.

Not run: clock tree, routing, sign-off.
