=================================================================
p2: release 2.1 from a clean checkout, spare cells in both levels
=================================================================

A fresh clone at commit 093e5c4, with ``build/`` linked to a new, empty folder, ran one
``make signoff`` on 15 cores with 8 layout threads. It exited 0 after 3,741 s (62.4 minutes)::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    scan_shift: PASS
    xcheck: PASS
    check_targets: PASS
    bench_seeds: PASS
    handoff lef: PASS, size and 259 signal pins as in release 1.1
    handoff_check: PASS

The proof of the routed tile netlist against the RTL (``make tile-equiv-final``) was
equivalent. Both record checks passed: every figure lies within 2% of ``runs/signoff.csv``,
which the ``--record`` runs on the kept build of commit a7a2623 wrote (run p1). The final DEF
and GDS of both levels are byte for byte those of that kept build, so run p1's attempt d is
this layout.

.. table:: SHA-256 prefixes of the outputs

   ========================  ================
   File                      SHA-256, first 16
   ========================  ================
   ``tas_tile/final.def``    a6e8f19e0c80e388
   ``tas_tile/final.gds``    27375c1b37d541cf
   ``tas/final.def``         5bb1233b57fc8cd3
   ``tas/final.gds``         bdf239f7d26cced5
   ``handoff/tas.lef``       573791f2af413bf0
   ``handoff/tas.v``         bf1477061b3d51a4
   ``handoff/tas_tile.v``    00498f17b40b2ac6
   ``handoff/tas_slow.lib``  6491af59a5735cd5
   ``handoff/tas_fast.lib``  c779079dae109bef
   ``handoff/tas_func.sdc``  3a4c45d533f3101b
   ========================  ================

The hand-off LEF is that of release 2.0 (run s3) and of release 1.1 byte for byte. The
pictures ``runs/pictures/p2_top_routed.png`` and ``runs/pictures/p2_tile_routed.png`` are the
flow's pictures of the routed top and tile of this build, the tile's scaled to 600 pixels
wide; ``runs/pictures/p1_top_spares.png`` and ``runs/pictures/p1_tile_spares.png`` mark the
spare groups of the same layouts.

Release runs and further DRC draws
==================================

On the layouts of this build, ``signoff run --release``, each level with its own ``--out``
(``build/signoff/tas_tile_release`` and ``build/signoff/tas_release``)::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Further draws of the DRC deck, each a run restricted to drc with its own ``--seed`` and
``--out``, on the same layouts. The whole runs of this build drew with the default seed.

.. table::

   ==========  ====  =================  =========================================  ========
   Level       Seed  Windows            Markers in rules that stock blocks break   Time (s)
   ==========  ====  =================  =========================================  ========
   tas_tile    2     36 of 70           11,470 in 11 rules                         1,305
   tas_tile    3     36 of 70           11,576 in 11 rules                         1,236
   tas_tile    4     36 of 70           11,376 in 11 rules                         1,083
   tas         2     185 of 924         151,075 in 14 rules                        2,908
   tas         3     185 of 924         154,880 in 14 rules                        2,285
   tas         4     185 of 924         153,452 in 14 rules                        2,481
   ==========  ====  =================  =========================================  ========

Every draw passed, with no violation in the rules that the deck judges. The draws ran in the
kept build of commit a7a2623 (run p1), whose tile and top GDS are byte for byte those of this
build (SHA-256 above), while this build's sign-off and release runs used the cores, which
is why they took two to three times as long as in run s3. How far the draws overlap was not
worked out.

Spare cells
===========

``make spare-table`` on the routed DEFs of this build (9 s for the tile, 15 s for the top): 14
groups and 196 cells (21.64 um2) in a tile, 35 groups and 525 cells (66.85 um2) at the top,
every group with all its roles, no warning. The summary by region is in the integration notes. Free tracks across each group's
window (its box grown by 5 um):

.. table:: Free tracks across a group's window, fewest and most over the groups

   =====  ===========  ===========
   Layer  Tile (14)    Top (35)
   =====  ===========  ===========
   M2     0            0 to 223
   M3     3 to 30      104 to 442
   M4     1 to 28      0 to 176
   M5     115 to 222   122 to 329
   M6     62 to 118    0 to 147
   M7     -            152 to 251
   =====  ===========  ===========

Every group has free tracks across its window on at least three layers. In a tile, M2 to
M4 are nearly full across a 15.7 um window, so a fix reaches a group by short stubs on them
and runs on M5 and M6; at the top the east strip's groups have no M6 track free across the
window and use M5 and M7. A free track here is one that no wire, via, pin, cell or macro
shape of its layer touches inside the window; spacing to the neighbours is not checked.

``make spare-trials`` on the placed DEFs of this build broke each of the floorplan check's
seven spare rules once in a copy, and the check failed on the item named every time
(``spare_trials: PASS, every trial failed the check as expected``).

``make spare-power`` at TT, default activity, clocks from the constraints:

.. table:: Power of the spare cells at TT (uW)

   =========================  =====  ========  =========  =======
   Spares                     Cells  Internal  Switching  Leakage
   =========================  =====  ========  =========  =======
   eight tiles                1,568  162.41    0.00       0.36
   top                        525    97.93     0.00       0.12
   =========================  =====  ========  =========  =======

The internal power is that of the 182 spare flops' clock pins; the spare gates' inputs are
tied, so they switch nothing. The clock tree buffers that drive the spare flops are not
counted apart. The sign-off power check, on the workload run, gives 169.93 mW for the macro
against 169.14 mW in release 2.0.

Against release 2.0
===================

.. list-table:: Before and after (sign-off at SS, TT and FF unless named; flow extraction
   for flat timing)
   :header-rows: 1

   * - Figure
     - Release 2.0, run s3
     - Release 2.1, run p2
   * - setup, ``func``, SS / TT / FF, tile
     - +23.9 / +165.6 / +213.7 ps
     - +23.8 / +170.9 / +206.6 ps
   * - setup, ``func``, SS / TT / FF, top
     - +40.6 / +164.6 / +220.7 ps
     - +21.0 / +149.6 / +207.4 ps
   * - hold, ``func``, SS / TT / FF, tile
     - +32.6 / +21.7 / +12.5 ps
     - +32.8 / +20.3 / +12.6 ps
   * - hold, ``func``, SS / TT / FF, top
     - +14.1 / +10.8 / +9.4 ps
     - +32.4 / +20.7 / +8.6 ps
   * - setup, ``shift``, SS / TT / FF, tile
     - +4,391.9 / +4,547.3 / +4,629.5 ps
     - +4,389.4 / +4,543.8 / +4,626.5 ps
   * - setup, ``shift``, SS / TT / FF, top
     - +4,755.2 / +5,125.9 / +5,330.7 ps
     - +4,725.4 / +5,092.0 / +5,297.3 ps
   * - hold, ``shift``, both levels
     - as in ``func``
     - as in ``func``
   * - flat setup at SS, tile and top
     - +15.81, +34.96 ps
     - +17.40, +14.23 ps (``u_tile7/east_best_sum[3]`` to ``u_row_merge.south_prefix_held[0]``)
   * - flat hold at FF, tile and top
     - +12.7, +9.66 ps
     - +12.91, +6.78 ps (``u_definitions`` entry to a scan input)
   * - accumulator loop, lanes 0 to 3, every tile
     - +28.87, +64.17, +68.73, +70.67 ps
     - +53.62, +73.97, +72.75, +71.65 ps
   * - placed cells, tile
     - 25,572
     - 25,749: 25,553 functional, 196 spare
   * - placed cells, top's own
     - 11,650
     - 13,142: 12,617 functional, 525 spare
   * - placed cells, macro
     - 216,226
     - 219,134: 217,041 functional, 2,093 spare
   * - SLVT share, tile and top (spares counted)
     - 22.0%, 7.5%
     - 24.4%, 12.6%
   * - tile utilization, sign-off and floorplan check
     - 60.4%, 59.8%
     - 60.7%, 60.1%
   * - wire length, tile and top
     - 102,136, 258,893 um
     - 102,057, 253,590 um
   * - global route, tile
     - first routes 142 tracks over on 111 edges; none at the end
     - first routes 128 tracks over on 103 edges; none at the end
   * - global route, top (edges over the adjusted capacity, every one with free tracks)
     - 461 edges, 584 tracks; after the route stage's repair 542, 694
     - 550 edges, 732 tracks; after the repair 737, 982
   * - workload power at TT, macro and a tile
     - 169.14, 11.05 mW
     - 169.93, 11.13 mW
   * - spares' power at TT (``make spare-power``)
     - none
     - 0.26 mW in the spare flops' clock pins, 0.48 uW leakage
   * - static drop, tile VDD and VSS
     - 0.24%, 0.25%
     - 0.26%, 0.25%
   * - static drop, top VDD and VSS
     - 1.08%, 1.04%
     - 0.99%, 1.00%
   * - ``core_clk`` insertion at SS without derates, tile
     - 153.4 to 174.3 ps, skew 20.9 ps
     - 154.4 to 174.1 ps, skew 19.7 ps
   * - ``core_clk`` insertion at SS without derates, top
     - 413.2 to 469.4 ps, skew 56.2 ps
     - 412.0 to 483.2 ps, skew 71.1 ps
   * - ``hclk`` insertion at SS without derates
     - 76.7 to 86.7 ps, skew 10.0 ps
     - 77.4 to 90.4 ps, skew 13.0 ps
   * - scan chains, tile
     - 533, 534, 533, 534 flops; inverted, direct, inverted, direct
     - the same
   * - scan chains, top
     - 0 and 4: 2,376, direct; 1, 3, 5, 7: 2,381, inverted; 2 and 6: 2,377, inverted; 8: 65, inverted
     - the same
   * - worst setup into an SRAM, and from its read data
     - +103.0, +269.7 ps
     - +50.3, +152.1 ps

Accumulator loop
================

Flat timing of the whole routed macro at SS, 833.3 ps, with no timing exception on the loop
(``make flat-timing``), every lane of every tile::

    tile     lane  slack ps  path                 launch                                   capture
    u_tile0     0     53.62  one cycle of core_clk u_tile0/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile0/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile0     1     73.97  one cycle of core_clk u_tile0/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile0/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile0     2     72.75  one cycle of core_clk u_tile0/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile0/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile0     3     71.65  one cycle of core_clk u_tile0/lane[3].u_lane.entry[0]$_DFF_P_  u_tile0/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile1     0     53.62  one cycle of core_clk u_tile1/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile1/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile1     1     73.97  one cycle of core_clk u_tile1/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile1/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile1     2     72.75  one cycle of core_clk u_tile1/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile1/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile1     3     71.65  one cycle of core_clk u_tile1/lane[3].u_lane.entry[0]$_DFF_P_  u_tile1/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile2     0     53.62  one cycle of core_clk u_tile2/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile2/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile2     1     73.97  one cycle of core_clk u_tile2/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile2/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile2     2     72.75  one cycle of core_clk u_tile2/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile2/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile2     3     71.65  one cycle of core_clk u_tile2/lane[3].u_lane.entry[0]$_DFF_P_  u_tile2/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile3     0     53.62  one cycle of core_clk u_tile3/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile3/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile3     1     73.97  one cycle of core_clk u_tile3/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile3/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile3     2     72.75  one cycle of core_clk u_tile3/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile3/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile3     3     71.65  one cycle of core_clk u_tile3/lane[3].u_lane.entry[0]$_DFF_P_  u_tile3/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile4     0     53.62  one cycle of core_clk u_tile4/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile4/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile4     1     73.97  one cycle of core_clk u_tile4/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile4/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile4     2     72.75  one cycle of core_clk u_tile4/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile4/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile4     3     71.65  one cycle of core_clk u_tile4/lane[3].u_lane.entry[0]$_DFF_P_  u_tile4/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile5     0     53.62  one cycle of core_clk u_tile5/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile5/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile5     1     73.97  one cycle of core_clk u_tile5/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile5/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile5     2     72.75  one cycle of core_clk u_tile5/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile5/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile5     3     71.65  one cycle of core_clk u_tile5/lane[3].u_lane.entry[0]$_DFF_P_  u_tile5/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile6     0     53.62  one cycle of core_clk u_tile6/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile6/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile6     1     73.97  one cycle of core_clk u_tile6/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile6/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile6     2     72.75  one cycle of core_clk u_tile6/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile6/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile6     3     71.65  one cycle of core_clk u_tile6/lane[3].u_lane.entry[0]$_DFF_P_  u_tile6/lane[3].u_lane.sum[14]$_DFFE_PP_
    u_tile7     0     53.62  one cycle of core_clk u_tile7/lane[0].u_lane.sum[0]$_DFFE_PP_  u_tile7/lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile7     1     73.97  one cycle of core_clk u_tile7/lane[1].u_lane.sum[1]$_DFFE_PP_  u_tile7/lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile7     2     72.75  one cycle of core_clk u_tile7/lane[2].u_lane.sum[1]$_DFFE_PP_  u_tile7/lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile7     3     71.65  one cycle of core_clk u_tile7/lane[3].u_lane.entry[0]$_DFF_P_  u_tile7/lane[3].u_lane.sum[14]$_DFFE_PP_

Stage times
===========

.. table:: Wall time of each stage (make signoff, commit 093e5c4), from the times of the files written

   ================================================  ========
   Stage                                             Time (s)
   ================================================  ========
   tile synthesis                                    10
   tile setup to final stage                         110
   tile GDS and picture                              20
   tile views, three corners                         23
   top synthesis                                     3
   top setup, floorplan, macros, scan, pins, grid    13
   top placement, spares included                    17
   top clock tree                                    25
   top routing                                       79
   top ECO                                           129
   top fill, final, GDS and picture                  56
   sign-off, tile                                    963
   sign-off, top                                     1,751
   checks                                            about 230
   hand-off views and read-back                      about 300
   ================================================  ========

Layout of both levels took eight minutes. The top's sign-off ran beside a CI run and three
DRC draws on another build of the same layouts, which slowed it; in run s3 it took 1,297 s.

CI
==

``.ci/run`` from a clean clone at commit 093e5c4, with an empty home, passed in 1,304 s (22
minutes): the model test, the generated files, the design, bench, coverage and mutant checks
of both levels, the tile through global placement with its proof, the top placed and held
to the floorplan check with its spare rules, and the early sign-off of both levels. Its
lock check reported nothing to compare in that clone (not applicable), as in earlier CI
runs; the lock is compared by the sign-off runs above. At
commit 4a3f361, before the last top layout changes, it had passed in 21 minutes.
