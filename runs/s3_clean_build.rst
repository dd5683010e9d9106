=============================================================
s3: release 2.0 from a clean checkout, signed off at 833.3 ps
=============================================================

A fresh clone at commit 64dd92f, with ``build/`` linked to a new, empty folder, ran one
``make signoff`` on 15 cores with 8 layout threads. It exited 0 after 2,805 s (46.8
minutes)::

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
which run s2 wrote. The final DEF, netlist and GDS of both levels and every hand-off view are
byte for byte those of run s2, which was built in place stage by stage, so the figures of
run s2 are those of this build.

.. table:: SHA-256 prefixes of the outputs (runs s2 and s3 alike)

   ========================  ================
   File                      SHA-256, first 16
   ========================  ================
   ``tas_tile/final.def``    dc51c3ab76fb5ace
   ``tas_tile/final.gds``    3dc5547f50444f42
   ``tas/final.def``         e3c4f4f8ca16fce7
   ``tas/final.gds``         20c0d3746688d256
   ``handoff/tas.lef``       573791f2af413bf0
   ``handoff/tas.v``         6cf06ce922e830f2
   ``handoff/tas_tile.v``    7e9757d341c3b4e3
   ``handoff/tas_slow.lib``  bd5d50f72fa793ce
   ``handoff/tas_fast.lib``  3364a3d1a549858f
   ``handoff/tas_func.sdc``  efdb5eb737cbb465
   ========================  ================

The pictures ``runs/pictures/s3_top_routed.png`` and ``runs/pictures/s3_tile_routed.png`` are
the flow's pictures of the routed top and tile of this build, the tile's scaled to 600
pixels wide.

Release runs and further DRC draws
==================================

On the layouts of this build, ``signoff run --release``, each level with its own ``--out``::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Further draws of the DRC deck, each a run restricted to drc with its own ``--seed`` and
``--out``. Every draw passed, with no violation in the rules that the deck judges. The
whole runs of this build drew with the default seed (tile 36 of 70 windows, top 185 of 924).

.. table::

   ==========  ====  =================  =========================================
   Level       Seed  Windows            Markers in rules that stock blocks break
   ==========  ====  =================  =========================================
   tas_tile    2     36 of 70           11,331 in 11 rules
   tas_tile    3     36 of 70           11,513 in 11 rules
   tas_tile    4     36 of 70           11,340 in 11 rules
   tas         2     185 of 924         150,642 in 14 rules
   tas         3     185 of 924         153,657 in 14 rules
   tas         4     185 of 924         153,133 in 14 rules
   ==========  ====  =================  =========================================

A top draw took 918 to 967 s and a tile draw 236 to 285 s. How far the draws overlap was
not worked out.

CI
==

``.ci/run`` from a clean clone at commit 0ace816, with an empty home, passed in 21 minutes
(1,230 s): the model test, the generated files, the lock, design, bench (at 833.3 ps, the
offset run at 831.8 ps), coverage and mutant checks of both levels, the tile through global
placement with its proof, the top placed and held to the floorplan targets, and the early
sign-off of both levels. The top's mutant draw there left survivors 8 and 95 of run m1. On
the fold alone (commit c9c9537, at 892.8 ps) it had passed in 19 minutes.

Against release 1.1
===================

The hand-off LEF of release 2.0 is the LEF of release 1.1 byte for byte (its SHA-256 prefix
is the one that run e1 gives), so its size, pin names, pin shapes, pin order, supply pins
and obstructions are all equal, and nothing else in it differs. The LEF check of
``make handoff-check`` compares the size and the signal pins with the table drawn from that
LEF. Every other view is new: the netlists, the Liberty models and the SPEF of each corner,
the resolved SDC and the GDS.

.. list-table:: Before and after (sign-off at SS and FF unless named; flow extraction for
   flat timing and the classes)
   :header-rows: 1

   * - Figure
     - Release 1.0, run t8
     - Release 1.1, run e1
     - Release 2.0, run s3
   * - core clock
     - 892.8 ps
     - 892.8 ps
     - 833.3 ps
   * - setup in ``func``, tile and top
     - +23.8, +19.4 ps
     - +23.8, +18.7 ps
     - +23.9, +40.6 ps
   * - hold in ``func``, tile and top
     - +11.7, +4.8 ps
     - +11.7, +4.9 ps
     - +12.5, +9.4 ps
   * - setup in ``shift``, tile and top
     - +4,330, +4,604 ps
     - +4,330, +4,580 ps
     - +4,392, +4,755 ps
   * - hold in ``shift``, tile and top
     - +11.7, +4.8 ps
     - +11.7, +4.9 ps
     - +12.5, +9.4 ps
   * - flat setup, tile and top
     - +18.18, +5.65 ps
     - +18.18, +6.72 ps
     - +15.81, +34.96 ps
   * - flat hold, worst
     - +5.74 ps
     - +5.70 ps
     - +9.66 ps (``hresetn`` into its synchronizer)
   * - accumulator loop, lanes 0 to 3, every tile
     - +46.77, +65.09, +85.47, +55.54 ps
     - as release 1.0
     - +28.87, +64.17, +68.73, +70.67 ps
   * - tile: lane pipeline and rotators
     - +18.2 ps
     - as release 1.0
     - +15.8 ps, ``combined_q[3]`` to ``power[27]``
   * - tile: ``east_best_*`` outputs
     - +15.6 ps
     - as release 1.0
     - +17.7 ps
   * - top: row merge
     - +9.7 ps
     - not read
     - +34.1 ps, ``u_tile7/east_best_hyp[1]`` to ``south_selected``
   * - top: handshake cone and ingest
     - +25.5 ps
     - not read
     - +46.1 ps, ``est_valid`` to ``u_ingest.ingest_data``
   * - top: conversion
     - +43.8 ps
     - not read
     - +59.0 ps
   * - top: tag queue
     - +83.4 ps
     - not read
     - +148.2 ps
   * - placed cells, tile and top
     - 24,258, 11,405
     - 24,258, 11,678
     - 25,572, 11,650
   * - SLVT, tile and top
     - 22.2%, 8.8%
     - 22.2%, 8.9%
     - 22.0%, 7.5%
   * - tile utilization
     - 58.6%
     - 58.6%
     - 60.4%
   * - wire length, tile and top
     - 102,318, 239,194 um
     - 102,318, 248,693 um
     - 102,136, 258,893 um
   * - workload power at TT
     - 157.7 mW
     - 157.8 mW
     - 169.1 mW
   * - static drop, tile
     - 0.23%
     - 0.23%
     - 0.24% VDD, 0.25% VSS
   * - static drop, top
     - 0.92% VDD, 0.90% VSS
     - 0.92% VDD, 0.90% VSS
     - 1.08% VDD, 1.04% VSS

The worst path of each class is from a timing session on the final database with the
flow's extraction; for release 1.1 only the decision strip changed, and its layout was not
read again.

Of the 11.4 mW that the workload power rose, the clock alone explains 11.2 mW: 7.1% more
cycles a second raise every dynamic part by that share, and leakage, about 1.5 mW, stays.
The tiles draw 88.4 mW against 79.3 mW, 11.5% more, because they also place 5.4% more
cells. The SRAMs are counted from their typical view and rise by 2.3%.

Accumulator loop
================

Flat timing of the whole routed macro at SS, 833.3 ps, with no timing exception on the loop
(``make flat-timing``), every lane of every tile::

    tile     lane  slack ps  launch and capture
    u_tile0     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile0     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile0     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile0     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile1     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile1     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile1     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile1     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile2     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile2     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile2     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile2     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile3     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile3     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile3     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile3     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile4     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile4     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile4     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile4     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile5     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile5     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile5     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile5     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile6     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile6     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile6     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile6     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_
    u_tile7     0     28.87  lane[0].u_lane.sum[1]$_DFFE_PP_ to lane[0].u_lane.sum[26]$_DFFE_PP_
    u_tile7     1     64.17  lane[1].u_lane.sum[1]$_DFFE_PP_ to lane[1].u_lane.sum[27]$_DFFE_PP_
    u_tile7     2     68.73  lane[2].u_lane.sum[1]$_DFFE_PP_ to lane[2].u_lane.sum[25]$_DFFE_PP_
    u_tile7     3     70.67  lane[3].u_lane.sum[0]$_DFFE_PP_ to lane[3].u_lane.sum[27]$_DFFE_PP_

Stage times
===========

.. table:: Wall time of each stage (make signoff, commit 64dd92f), from the times of the files written

   ================================================  ========
   Stage                                             Time (s)
   ================================================  ========
   tile synthesis                                    8
   tile setup to final stage                         72
   tile GDS and picture                              17
   tile views, three corners                         18
   top synthesis                                     3
   top setup, floorplan, macros, scan, pins, grid    13
   top placement                                     17
   top clock tree                                    13
   top routing                                       48
   top ECO                                           12
   top fill, final, GDS and picture                  53
   sign-off, tile                                    954
   sign-off, top                                     1,297
   checks                                            161
   hand-off views and read-back                      113
   ================================================  ========

Layout of both levels took under five minutes; sign-off took 2,251 s of the 2,805.
