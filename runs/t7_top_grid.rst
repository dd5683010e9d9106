==============================================
t7: top grid with M5 at half pitch, signed off
==============================================

Run t6 left the top's static drop open: 1.69% on VDD and 2.01% on VSS against the top's
1.5% share. The worst points were the register tree's buffers at the east end of the
north-west SRAM channel (x about 97 um), where the cell rails of each row reached up to 9 um
from the one M5 strap of their rail in the 16.2 um channel. The M5 straps there are the
only feed of the rails: over the SRAMs M5 belongs to the macro grid, and M6 runs at 10.8 um.

The M5 straps of the block grid now run at 5.4 um, half the pitch of M7 (commit 0ab2521);
nothing else changed. The pin keep-outs on the north and south edges follow the straps. The
top was rebuilt from synthesis to GDS with the tile of run t5 (about 7 minutes on 8
threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - t7
   * - static drop, VDD (top's share 1.5%)
     - 1.69%
     - 0.92%, at an SRAM in the north-west
   * - static drop, VSS
     - 2.01%
     - 0.90%, at an SRAM's clock pin
   * - setup WNS at SS (sign-off, tile by its view)
     - +41.4 ps
     - +19.4 ps, ``est_slot[2]`` to ``u_ingest.est_ready`` against the port budget
   * - hold at FF (sign-off)
     - +6.7 ps
     - +4.8 ps, a shift path between definition registers
   * - cell area of the top's own logic
     - 1,541 um2
     - 1,574 um2
   * - wire length
     - 234,122 um
     - 239,194 um
   * - power in the sustained workload
     - 157.6 mW
     - 157.7 mW

Setup is 22 ps lower because the added straps take M5 tracks in the SRAM channels and the
input paths into ``u_ingest`` route longer; the flow's own final report read +9.7 ps.

The whole sign-off run of the top on this layout, with its figures recorded in
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 450 s
    PASS  ir           2 of 2 items passed, 509 s
      pass drop/VDD: 0.91829 % (at most 1.5), 6.43 mV at u_sram2.u_macro (74.186, 163.104)
      pass drop/VSS: 0.90214 % (at most 1.5), 6.32 mV at core_clk_u_sram2_u_macro (83.943, 204.66)
    PASS  mutants      2 of 2 items passed, 833 s
    PASS  drc          3 of 3 items passed, 854 s
      note: the deck ran on 185 of the die's 924 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tas: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks (``make checks``) passed on the new top with the tile of run t5::

    flat setup func slow: u_tile0      18.18 ps  ...u_rotator2.stage1_i[1] to ...u_rotator2.out_q[12]
    flat setup func slow: top           5.65 ps  est_slot[2] to u_ingest.est_ready
    flat hold func fast: top           5.74 ps  u_definitions.entry[1].value[12] to u_definitions.entry[11].value[15]
    accumulator loop: 32 lanes timed, worst 46.77 ps, best 85.47 ps
    scan_shift tas: PASS, 9 chains
    clock top core_clk           insertion 409.6 to 497.1 ps, skew 87.4 ps (slow corner, no derate)
    check_targets: PASS

The accumulator loop slacks are those of run t6 (+46.77, +65.09, +85.47 and +55.54 ps for
lanes 0 to 3, equal in all eight tiles), since the loop lies inside the unchanged tile. The
flat timing reads the flow's own extraction, which is more pessimistic than the sign-off
command's (+5.65 against +19.4 ps on the same input path). The clock figures of the project's
check are without derate and include the SRAM clock pins on the register tree; the sign-off
command's port skew is at most 7.5 ps.

The drop, power, and timing through the SRAMs remain estimates, because the SRAM has a
typical-only view and no layout of its own. The DRC deck ran on a sample of the windows.

Release runs
============

With this commit's layouts, ``signoff run --release`` on the tile and then on the top::

    SIGNOFF PASS tas_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the tile's run the rtl check notes that 531 of its 6,574 compare points rest on 20,000
random cycles, not on a proof. The project's own equivalence check of the routed tile netlist
against the RTL (``make tile-equiv-final``, now part of ``make checks``) proves all of them
with ``scan_en`` low, in 15 s; with one XOR2 cell of the netlist swapped for an XNOR2 it
reports the netlists as not equivalent and fails.

The DRC deck of the sign-off command samples windows. Further draws on the same layouts, each
in a run restricted to drc, passed as well: the tile with seeds 2 and 3 (36 of its 70 windows
each), and the top with seed 2 (185 of its 924 windows).

Repeatability
=============

A clean build in the continuous integration gave a tile whose repair stage differed from
the signed-off one, from the same global placement. The first guess, the thread count (the
CI ran with 6, the signed-off build with 8), was wrong: the stage repeated exactly with
either count when it was asked for directly, and the thread count is now fixed at 8 anyway
(commit f315fd3). The cause was that the CI asks for the tile through its timing views,
whose settings make passes on to every target it asks for, and the views' setting that takes
the drivers off the tile's constraints reached the tile's own stages. The views' settings,
and those of the top's hand-off views, are now private to them; the CI's order of requests
then gives the signed-off tile and the same top synthesis.

Both levels were also rebuilt from synthesis in place: the final DEF and netlist of each
level and the tile's LEF and Liberty views came out identical to those signed off. The GDS
files differed only in their time stamps, which they no longer carry, so the same layout
now gives the same bytes (commit 5602caf). The release runs were repeated on those GDS
files, with the same verdicts.

.. image:: pictures/t7_top_routed.png
   :width: 600
