====
Runs
====

Each row is one run of the flow that decided something. The mutant survivors and the tests
that answer them are in `m1 <m1_mutant_survivors.rst>`_, the power breakdown of release 2.2 is
in `g0 <g0_power_breakdown.rst>`_, the idle power of release 2.2 is in
`i1 <i1_idle_baseline.rst>`_, the clock structure of the gated top and the first measured savings are in
`g2 <g2_top_clock_stage.rst>`_, the gated tile's layout is in `g3 <g3_tile_gated_layout.rst>`_,
the first routed block with clock gates and its idle power are in `g4 <g4_first_gated_block.rst>`_,
the mainline's build that stopped at the top's ECO route is in `g5 <g5_mainline_build.rst>`_,
the east mouth of the middle channel, its fix and the mainline's clean build and sign-off are
in `g6 <g6_mainline_signoff.rst>`_,
and the clock gate enables cut short by a cycle, with the tests
that fail on each, are in `g1 <g1_gate_trials.rst>`_. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty, hold at the fast
corner. Before the clock tree the clocks are ideal. Area is standard-cell area without
taps. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 16 8 8 8 8 6 10 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - t1
     - tas_tile
     - 1a0c6e4
     - clock tree, 3 lanes
     - -3.3
     - -16.9
     - +10.0
     - -
     - -
     - 2,449
     - `t1 <t1_tile_three_lanes.rst>`_
   * - t2
     - tas
     - 5d15d4e
     - placement
     - +15.7
     - 0
     - +6.4
     - -
     - -
     - 1,607
     - `t2 <t2_top_first_placement.rst>`_
   * - t3
     - tas_tile
     - 833ccb7
     - clock tree, 4 lanes
     - +11.1
     - 0
     - +10.0
     - -
     - -
     - 3,185
     - `t3 <t3_tile_four_lanes.rst>`_
   * - t4
     - tas
     - 833ccb7
     - placement
     - +60.9
     - 0
     - -
     - -
     - -
     - 1,445
     - `t4 <t4_top_four_lane_views.rst>`_
   * - t5
     - tas_tile
     - e726237
     - routed, sign-off
     - +23.8
     - 0
     - +11.7
     - 0
     - 0
     - 3,231
     - `t5 <t5_tile_routed.rst>`_
   * - t6
     - tas
     - d4e54ad
     - routed, sign-off
     - +41.4
     - 0
     - +6.7
     - 0
     - 0
     - 1,541
     - `t6 <t6_top_routed.rst>`_
   * - t7
     - tas
     - 0ab2521
     - routed, sign-off
     - +19.4
     - 0
     - +4.8
     - 0
     - 0
     - 1,574
     - `t7 <t7_top_grid.rst>`_
   * - t8
     - tas_tile and tas
     - cd93fbd
     - clean build, sign-off, release 1.0
     - +23.8 and +19.4
     - 0
     - +11.7 and +4.8
     - 0
     - 0
     - 3,231 and 1,574
     - `t8 <t8_clean_build.rst>`_
   * - e1
     - tas, ECO 1
     - 72c5879
     - ECO stage, not closed
     - -723.9 before repair
     - -
     - +5.5 before repair
     - -
     - 65
     - -
     - `e1, attempt 1 <e1_attempt1.rst>`_
   * - e1
     - tas, ECO 1
     - edits on 27fafe4, not committed
     - ECO stage, seven layouts tried
     - -158.5 at best
     - -
     - -
     - -
     - 0 to over 600
     - -
     - `e1, attempt 2 <e1_attempt2.rst>`_
   * - e1
     - tas, ECO 1
     - af6284a
     - sign-off, release 1.1
     - +18.7
     - 0
     - +4.9
     - 0
     - 0
     - 1,607
     - `e1 <e1_eco1.rst>`_
   * - e1
     - tas_tile, tas and tas, ECO 1
     - 7455225
     - clean build, stopped at the ECO plan
     - +23.8, +19.4 and -
     - 0
     - +11.7, +4.8 and -
     - 0
     - 0
     - 3,231, 1,574 and -
     - `e1, attempt 3 <e1_attempt3.rst>`_
   * - e1
     - tas_tile, tas and tas, ECO 1
     - 35f5e8f
     - clean build of both releases, sign-off
     - +23.8, +19.4 and +18.7
     - 0
     - +11.7, +4.8 and +4.9
     - 0
     - 0
     - 3,231, 1,574 and 1,607
     - `e1 <e1_eco1.rst>`_
   * - s1
     - tas_tile and tas
     - c746aaa and 89ae71c
     - study at 833.3 ps: tile routed with its placed SLVT check off, top after the tree
     - +12.5 and -53.0
     - 0 and -169
     - +7.2 and +10.0
     - -
     - -
     - 3,314 and 1,512
     - `s1 <s1_study_833ps.rst>`_
   * - s2
     - tas_tile and tas
     - 7ce9615
     - sign-off, 833.3 ps
     - +23.9 and +40.6
     - 0
     - +12.5 and +9.4
     - 0
     - 0
     - 3,327 and 1,644
     - `s2 <s2_closing_833ps.rst>`_
   * - s3
     - tas_tile and tas
     - 64dd92f
     - clean build, sign-off, release 2.0
     - +23.9 and +40.6
     - 0
     - +12.5 and +9.4
     - 0
     - 0
     - 3,327 and 1,644
     - `s3 <s3_clean_build.rst>`_
   * - p1
     - tas_tile and tas
     - 66be599 to a7a2623
     - spare cells: tile routed, four top layouts routed (flow's figures), two top sign-offs
     - +15.8 and +11.1 to +16.8
     - 0
     - +6.6 and +6.8 (d), +10.3 (a)
     - 0
     - 0
     - 3,344 and 1,726 to 1,772
     - `p1 <p1_spare_layouts.rst>`_
   * - p2
     - tas_tile and tas
     - 093e5c4
     - clean build, sign-off, release 2.1
     - +23.8 and +21.0
     - 0
     - +12.6 and +8.6
     - 0
     - 0
     - 3,344 and 1,772
     - `p2 <p2_clean_build.rst>`_
   * - q1
     - tas (ECO 2)
     - f037e97 to da9f147
     - ECO 2 on the kept build of release 2.1: two plans, record run
     - +21.2
     - 0
     - +8.6
     - 0
     - 0
     - 1,772
     - `q1 <q1_eco2_plan.rst>`_
   * - q2
     - tas_tile, tas, tas (ECO 2)
     - da9f147
     - clean build of release 2.2, stopped at the hand-off LEF's pin order
     - +23.8, +21.0 and +21.2
     - 0
     - +12.6, +8.6 and +8.6
     - 0
     - 0
     - 3,344, 1,772 and 1,772
     - `q2 <q2_clean_build.rst>`_
   * - q3
     - tas_tile, tas, tas (ECO 2)
     - 7239b2a
     - clean build, sign-off, release 2.2
     - +23.8, +21.0 and +21.2
     - 0
     - +12.6, +8.6 and +8.6
     - 0
     - 0
     - 3,344, 1,772 and 1,772
     - `q3 <q3_clean_build.rst>`_
   * - g6
     - tas_tile, tas
     - dee1bfc
     - clean build and sign-off of the mainline (release 2.3 in progress)
     - +22.5 and +23.2
     - 0
     - +13.7 and +14.1
     - 0
     - 0
     - 3,329 and 1,742
     - `g6 <g6_mainline_signoff.rst>`_
