===================================================
t8: clean build of both levels, release 1.0
===================================================

Both levels were built from a clean checkout at commit cd93fbd, with ``build/`` a link to a
new, empty folder, by one ``make signoff`` on 15 cores with the layout's 8 threads. It ended
with SIGNOFF PASS for ``tas_tile`` and ``tas``, with the die-area goals of the specification
among the checks, and with the project's checks and the hand-off views passing. The make run
took 1,933 s.

A first clean build, at commit e490ae5, passed sign-off on both levels and failed in the
project's checks::

    (the flat timing session stopped: build/tas/tile/tas_tile_slow.lib could not be read, no such file)
    MISS  floorplan                    missed: FileNotFoundError: [Errno 2] No such file or directory: 'build/tas/tile/tas_tile.lef'
    check_targets: FAIL, 2 misses: floorplan, clock build/checks/clock_top.txt

The checks read the tile's LEF and slow Liberty from ``build/tas/tile``, a folder that the
flow wrote before the tile views moved to ``build/tas_tile/views``. The working build still
held an old copy there (from the day before), so every earlier run of the checks read it.
Its figures were the same as those of the current views, because the tile's clock and outline
had not changed since, but the checks did not depend on the build that they judged. They now
take the views that the flow writes (commit cd93fbd), and the old folder was deleted. The same
commit makes ``make signoff`` end with the hand-off views and their read-back.

Stages
======

.. table:: Wall time of each stage (make signoff, commit cd93fbd)

   ===============================================  ========
   Stage                                            Time (s)
   ===============================================  ========
   tile synthesis                                   7
   tile setup, floorplan, scan, pins, grid          5
   tile global placement, repair, legal placement   9
   tile clock tree                                  8
   tile global and detailed routing                 11
   tile fill, shift and setup ECOs, final           16
   tile GDS and picture                             11
   tile views, three corners                        11
   top synthesis                                    2
   top setup, floorplan, macros, scan, pins, grid   6
   top placement                                    10
   top clock tree                                   7
   top routing                                      32
   top ECO                                          303
   top fill, final, GDS and picture                 24
   sign-off, tile                                   639
   sign-off, top                                    700
   checks (flat timing, scan shift, four-state,     74
   targets, routed tile equivalence)
   hand-off views and read-back                     58
   ===============================================  ========

Verdicts
========

::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the reports::

    tas_tile goals     5899.7 (at most 5900)
    tas      goals     24 (at least 24), 538 (at most 544), 88480 (at most 88481)
    tas_tile ir        0.22757 % (at most 0.5), 1.59 mV at _26551_ (26.784, 47.25)
                       0.23329 % (at most 0.5), 1.63 mV at clkbuf_0__02138_ (14.85, 47.52)
    tas      ir        0.91829 % (at most 1.5), 6.43 mV at u_sram2.u_macro (74.186, 163.104)
                       0.90214 % (at most 1.5), 6.32 mV at core_clk_u_sram2_u_macro (83.943, 204.66)
    tas_tile drc       note: the deck ran on 36 of the die's 70 windows; --seed draws others
                       note: 11404 markers lie in 11 rules that stock blocks break too, and are not judged
    tas      drc       note: the deck ran on 185 of the die's 924 windows; --seed draws others
                       note: 152876 markers lie in 14 rules that stock blocks break too, and are not judged
    tas_tile size      22303 cells (at most 78000), buffers and ties aside; 52000 planned
    tas      size      7026 cells (at most 48000), buffers and ties aside; 32000 planned

The sign-off limits give the planned size as 52,000 cells a tile and 32,000 for the top's
own logic, twice the specification's estimates of 26,000 and 16,000. The size check bounds
the synthesized cells at 1.5 times the planned figure, and the synthesized counts would also
pass at the estimates (39,000 and 24,000).

The project's checks on the same layouts::

    flat setup func slow: u_tile0      18.18 ps  ...u_rotator2.stage1_i[1] to ...u_rotator2.out_q[12]
    flat setup func slow: top           5.65 ps  est_slot[2] to u_ingest.est_ready
    flat hold func fast: u_tile0       11.71 ps  ...fraction_stage5[2] to ...fraction_stage5[0]/SI
    flat hold func fast: top            5.74 ps  u_definitions.entry[1].value[12] to u_definitions.entry[11].value[15]/SI
    accumulator loop: 32 lanes timed, worst 46.77 ps, best 85.47 ps
    scan_shift tas_tile: PASS, 4 chains
    scan_shift tas: PASS, 9 chains
    xcheck: PASS
    ok    slvt tile                    22.2% SLVT of 24258 cells (LVT 7952, RVT 10916, SLVT 5390; at most 28%, 6792 cells)
    ok    slvt top                     8.8% SLVT of 11405 cells (LVT 1376, RVT 9022, SLVT 1007; at most 28%, 3193 cells)
    check_targets: PASS
    proof: equivalent, exit status 0    (routed tile netlist against the RTL, scan_en at 0)
    handoff_check: PASS

Against runs t5 and t7
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - t5 (tile)
     - t7 (top)
     - t8
   * - tile setup and hold (sign-off)
     - +23.8 ps, +11.7 ps
     - -
     - +23.8 ps, +11.7 ps
   * - top setup and hold (sign-off)
     - -
     - +19.4 ps, +4.8 ps
     - +19.4 ps, +4.8 ps
   * - flat setup, tile and top
     - -
     - +18.18 ps, +5.65 ps
     - +18.18 ps, +5.65 ps
   * - accumulator loop, 32 lanes
     - -
     - +46.77 to +85.47 ps
     - +46.77 to +85.47 ps
   * - static drop, tile
     - 0.23%
     - -
     - 0.23%
   * - static drop, top VDD and VSS
     - -
     - 0.92%, 0.90%
     - 0.92%, 0.90%
   * - placed cells, tile and top
     - 24,258
     - 11,405
     - 24,258, 11,405
   * - cell area, tile and top
     - 3,231.07 um2
     - 1,573.69 um2
     - 3,231.07 um2, 1,573.69 um2
   * - wire length, tile and top
     - 102,318 um
     - 239,194 um
     - 102,318 um, 239,194 um
   * - power, workload
     - 9.91 mW
     - 157.7 mW
     - 9.91 mW, 157.7 mW

No figure differs. The synthesized netlists, the final DEF and netlist of each level, the
tile's LEF and Liberty views and both GDS files are byte for byte those of the layouts signed
off in runs t5 and t7, which the last in-place rebuild of run t7 gave as well. No input of a
stage changed since then.

Release runs and further DRC draws
==================================

On the layouts of this build, ``signoff run --release``, each level with its own ``--out``::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Further draws of the DRC deck, each a run restricted to drc with its own ``--seed`` and
``--out``. Every draw passed, with no violation in the rules that the deck judges.

.. table::

   ==========  ====  =================  =========================================
   Level       Seed  Windows            Markers in rules that stock blocks break
   ==========  ====  =================  =========================================
   tas_tile    4     36 of 70           11,946 in 11 rules
   tas_tile    5     36 of 70           12,005 in 11 rules
   tas_tile    6     36 of 70           11,667 in 9 rules
   tas         3     185 of 924         152,656 in 14 rules
   tas         4     185 of 924         152,024 in 14 rules
   tas         5     185 of 924         152,205 in 14 rules
   ==========  ====  =================  =========================================

With the draws of the whole runs (the default seed) and of run t7 (tile seeds 2 and 3, top
seed 2), the tile has had six draws and the top five. The reports give the number of windows
that each draw took, and how far the draws overlap was not worked out. A top draw took 450 to 510 s.

Hand-off views
==============

``make tas-handoff`` wrote the views into ``build/handoff/`` from the databases of this build,
and ``make handoff-check`` read each of them back::

    handoff files: PASS, 13 views in build/handoff
    handoff netlist func: 259 signal pins of the LEF match the ports of the netlist, supplies VDD and VSS
    handoff netlist func: eight tiles of 24258 cells each, linked from the tile netlist
    handoff liberty slow: tas_slow, 0.63 V, 100.0 C, 259 pins against 259 ports of the netlist
    handoff liberty fast: tas_fast, 0.77 V, 0.0 C, 259 pins against 259 ports of the netlist
    handoff gds: top tas, 431.190 by 205.303 um, 392 cells
      tas_tile: placed 8 times, 8 in tas itself, 217814 shapes and 196 child cells of its own
      fakeram_256x128: placed 8 times, 8 in tas itself, 0 shapes and 0 child cells of its own
    handoff timing slow: model against the session it was written from, 896 arcs, worst -0.82 ps at dec_snr[3] late core_clk fall (limit 2.0 ps)
      setup est_* to core_clk                        232     28.63     28.63   +0.00     -0.01  est_data[62] rise
      hold ahb_* to hclk                              62     17.65     17.65   -0.00     +0.01  ahb_hwdata[9] fall
      late clock-to-output dec_* from core_clk        46    637.48    636.91   -0.57     -0.82  dec_snr[3] fall
      insertion core_clk rise latest                   1    489.51    489.51   -0.00     -0.00  core_clk rise
      every arc: 896, worst -1.03 at scan_in[1] hold_rising core_clk fall
    handoff timing fast: PASS
    handoff_check: PASS

The GDS's bounding box is 0.103 um taller than the outline, because shapes of the edge rows'
cells and the supply straps reach up to 57 nm past the north edge and 46 nm past the south
edge. The timing check compares each model with flat
timing of both netlists and their parasitics at its corner, within 5 ps an arc, and with the
session it was written from, within 2 ps. The late clock-to-output arcs read up to 1.3 ps
above that session's figure even at the points of their tables, for a reason that was not
found, which is why the second limit is not tighter.

Each part of the check was seen to fail once on a bad copy of the views in a scratch folder,
with the same layouts: a copy of ``tas_slow.lib`` in which the first value of the
``est_valid`` ``setup_rising`` table was changed from 28.63 to 38.63 gave::

    setup est_* to core_clk  232  38.63  28.63  -10.00  -10.00  est_valid rise
    miss: est_valid setup_rising core_clk rise is 28.63 ps in the flat view and 38.63 ps in the model
    handoff timing slow: FAIL, 2 misses

and the other parts failed on a GDS older than the final database, a LEF with the pin
``ahb_hsel`` renamed, an FF model with its nominal voltage set to 0.63 V, the tile's GDS in
place of the top's, a Liberty line without its colon and a figures line that could not be read.

Coverage
========

The sign-off command's coverage check, on the RTL with every test of the testbench:

.. table::

   ==========  ===================  ======================
   Level       Lines                Branches
   ==========  ===================  ======================
   tas_tile    100% (495 of 495)    100% (392 of 392)
   tas         100% (752 of 752)    99.6% (504 of 506)
   ==========  ===================  ======================

No coverage exclusion is configured. The two branches that the top's runs miss are the
``test_mode`` arms of the ready signals in ``tas_ahb_bridge_core`` (line 35) and
``tas_ahb_bridge_fabric`` (line 52). The testbench runs with ``test_mode`` low, as functional
operation requires; the scan shift check runs with it high but does not count towards
coverage. At each level the check also leaves out two points in constant functions or in code
that constants switch off.

Cell counts
===========

``make cell-units`` on the t8 netlists gives each unit its registers and the logic that feeds
them. The specification's Cells section now gives these counts and the SLVT limits derived
from them (6,792 cells in the tile, 3,193 in the top's own logic).

::

    tile                          cells    top                           cells
    lane 0                         5339    definitions                    3061
    lane 1                         5257    setup repair                   2144
    lane 3                         5247    read mux                       1362
    lane 2                         5241    hold repair                     937
    setup repair                    804    ingest                          906
    hold repair                     683    SNR conversion                  820
    tile best                       661    slew and length repair          601
    port buffers                    356    tie cells                       304
    west input register             204    AHB-Lite bridge                 281
    shared logic                    185    sequencer                       276
    east best register              161    row merge                       202
    clock tree                      108    port buffers                    198
    tie cells                        12    clock tree                      194
    placed cells                  24258    tag queue                       105
                                           reset synchronizers              13
                                           shared logic                      1
                                           placed cells                  11405

A lane places about 5,270 cells against the 8,000 or so that the estimate of 26,000 with
three lanes implies, so four lanes fill the tile 1,742 cells short. The top is 4,595 cells
short of 16,000. Its flops are mostly wide registers with little logic behind each bit (the
definitions, the ingest and the read mux hold 1,606 of its 1,984), and the buffers and clock
tree that the layout adds take 4,074 of its cells.

Accumulator loop
================

Written by ``make flat-timing`` (part of ``make checks``) into
``build/checks/accumulator_slack.txt``, from flat timing of both routed netlists at SS in
``func``, with no timing exception on the path (the check fails a lane whose path is under
one)::

    tile     lane  slack ps  launch                            capture
    u_tile0     0     46.77  u_tile0/lane[0].u_lane.sum[0]     u_tile0/lane[0].u_lane.sum[27]
    u_tile0     1     65.09  u_tile0/lane[1].u_lane.entry[0]   u_tile0/lane[1].u_lane.sum[14]
    u_tile0     2     85.47  u_tile0/lane[2].u_lane.sum[1]     u_tile0/lane[2].u_lane.sum[27]
    u_tile0     3     55.54  u_tile0/lane[3].u_lane.sum[0]     u_tile0/lane[3].u_lane.sum[14]
    u_tile1     0     46.77  u_tile1/lane[0].u_lane.sum[0]     u_tile1/lane[0].u_lane.sum[27]
    u_tile1     1     65.09  u_tile1/lane[1].u_lane.entry[0]   u_tile1/lane[1].u_lane.sum[14]
    u_tile1     2     85.47  u_tile1/lane[2].u_lane.sum[1]     u_tile1/lane[2].u_lane.sum[27]
    u_tile1     3     55.54  u_tile1/lane[3].u_lane.sum[0]     u_tile1/lane[3].u_lane.sum[14]
    u_tile2     0     46.77  u_tile2/lane[0].u_lane.sum[0]     u_tile2/lane[0].u_lane.sum[27]
    u_tile2     1     65.09  u_tile2/lane[1].u_lane.entry[0]   u_tile2/lane[1].u_lane.sum[14]
    u_tile2     2     85.47  u_tile2/lane[2].u_lane.sum[1]     u_tile2/lane[2].u_lane.sum[27]
    u_tile2     3     55.54  u_tile2/lane[3].u_lane.sum[0]     u_tile2/lane[3].u_lane.sum[14]
    u_tile3     0     46.77  u_tile3/lane[0].u_lane.sum[0]     u_tile3/lane[0].u_lane.sum[27]
    u_tile3     1     65.09  u_tile3/lane[1].u_lane.entry[0]   u_tile3/lane[1].u_lane.sum[14]
    u_tile3     2     85.47  u_tile3/lane[2].u_lane.sum[1]     u_tile3/lane[2].u_lane.sum[27]
    u_tile3     3     55.54  u_tile3/lane[3].u_lane.sum[0]     u_tile3/lane[3].u_lane.sum[14]
    u_tile4     0     46.77  u_tile4/lane[0].u_lane.sum[0]     u_tile4/lane[0].u_lane.sum[27]
    u_tile4     1     65.10  u_tile4/lane[1].u_lane.entry[0]   u_tile4/lane[1].u_lane.sum[14]
    u_tile4     2     85.47  u_tile4/lane[2].u_lane.sum[1]     u_tile4/lane[2].u_lane.sum[27]
    u_tile4     3     55.54  u_tile4/lane[3].u_lane.sum[0]     u_tile4/lane[3].u_lane.sum[14]
    u_tile5     0     46.77  u_tile5/lane[0].u_lane.sum[0]     u_tile5/lane[0].u_lane.sum[27]
    u_tile5     1     65.09  u_tile5/lane[1].u_lane.entry[0]   u_tile5/lane[1].u_lane.sum[14]
    u_tile5     2     85.47  u_tile5/lane[2].u_lane.sum[1]     u_tile5/lane[2].u_lane.sum[27]
    u_tile5     3     55.54  u_tile5/lane[3].u_lane.sum[0]     u_tile5/lane[3].u_lane.sum[14]
    u_tile6     0     46.77  u_tile6/lane[0].u_lane.sum[0]     u_tile6/lane[0].u_lane.sum[27]
    u_tile6     1     65.09  u_tile6/lane[1].u_lane.entry[0]   u_tile6/lane[1].u_lane.sum[14]
    u_tile6     2     85.47  u_tile6/lane[2].u_lane.sum[1]     u_tile6/lane[2].u_lane.sum[27]
    u_tile6     3     55.54  u_tile6/lane[3].u_lane.sum[0]     u_tile6/lane[3].u_lane.sum[14]
    u_tile7     0     46.77  u_tile7/lane[0].u_lane.sum[0]     u_tile7/lane[0].u_lane.sum[27]
    u_tile7     1     65.09  u_tile7/lane[1].u_lane.entry[0]   u_tile7/lane[1].u_lane.sum[14]
    u_tile7     2     85.47  u_tile7/lane[2].u_lane.sum[1]     u_tile7/lane[2].u_lane.sum[27]
    u_tile7     3     55.54  u_tile7/lane[3].u_lane.sum[0]     u_tile7/lane[3].u_lane.sum[14]

Margins of the top
==================

Flat timing, ten worst paths into the top's own logic, one an endpoint (``make flat-timing``,
files ``*_top_paths.txt``). Setup in ``func`` at SS::

     5.65  est_slot[2] -> u_ingest.est_ready
    10.33  u_tile3/east_best_hyp[3] -> u_row_merge.south_selected
    17.30  est_slot[2] -> u_sequencer.waiting
    43.76  u_snr_convert.prefix_c[2] -> u_snr_convert.out_snr[0]
    53.26  u_tile3/east_best_sum[1] -> u_row_merge.north_prefix_held[0]
    58.25  est_valid -> u_ingest.ingest_tone[7]
    58.37  u_snr_convert.prefix_c[0] -> u_snr_convert.out_snr[1]
    58.47  est_valid -> u_ingest.ingest_tone[5]
    63.56  req_valid -> u_tag_queue.push_stage[0]
    65.36  u_tile7/east_best_sum[5] -> u_row_merge.south_prefix_held[0]

Hold at FF, the same in ``func`` and ``shift``::

     5.74  u_definitions.entry[1].value[12] -> u_definitions.entry[11].value[15]/SI
     5.83  u_definitions.entry[2].value[3] -> u_definitions.entry[13].value[3]/SI
    13.06  u_ingest.hold_data[14] -> u_ingest.hold_data[18]/SI
    13.17  hresetn -> u_fabric_reset.u_sync.first_stage/D
    14.47  u_snr_convert.coarse_c[4] -> u_snr_convert.coarse_c[3]/SI
    14.92  ahb_hwdata[14] -> u_bridge.u_fabric.hold_data[14]/D
    15.15  u_snr_convert.coarse_c[5] -> u_snr_convert.coarse_c[2]/SI
    15.18  u_definitions.written_addr[5] -> u_definitions.entry[9].value[11]/SI
    15.51  u_row_merge.south_hyp_held[4] -> u_row_merge.north_hyp_held[2]/SI
    15.51  u_row_merge.north_sum_held[10] -> u_row_merge.north_hyp_held[1]/SI

In ``shift`` at SS the ten worst setup paths into the top have 4,578 to 4,621 ps, all from
``core_rst_n``, which ``test_mode`` takes straight to the bridge's fabric flops.

The sign-off command's timing reports of the top list the five worst paths of each path
group. Sorted together, the ten worst of them for setup in ``func`` at SS::

     19.4  est_slot[2] -> u_ingest.est_ready
     27.8  u_tile3 -> u_row_merge.south_selected
     30.7  est_slot[2] -> u_sequencer.waiting
     54.5  u_snr_convert.prefix_c[1] -> u_snr_convert.out_snr[0]
     68.0  u_snr_convert.prefix_c[0] -> u_snr_convert.out_snr[1]
    154.6  u_bridge.u_fabric.hold_data[12] -> u_definitions.entry[22].value[12]
    157.0  u_bridge.u_fabric.hold_data[11] -> u_definitions.entry[43].value[11]
    160.5  u_bridge.u_fabric.hold_data[12] -> u_definitions.entry[23].value[12]
    161.1  u_bridge.u_fabric.hold_data[12] -> u_definitions.entry[21].value[12]
    161.9  u_bridge.u_fabric.hold_data[11] -> u_definitions.entry[17].value[11]

for hold at FF, the same in ``func`` and ``shift``::

      4.8  u_definitions.entry[2].value[3] -> u_definitions.entry[13].value[3]
      5.0  u_definitions.entry[1].value[12] -> u_definitions.entry[11].value[15]
     12.7  hresetn -> u_fabric_reset.u_sync.first_stage
     13.0  u_ingest.hold_data[14] -> u_ingest.hold_data[18]
     13.8  u_snr_convert.coarse_c[4] -> u_snr_convert.coarse_c[3]
     14.3  u_definitions.written_addr[5] -> u_definitions.entry[9].value[11]
     14.6  ahb_hwdata[14] -> u_bridge.u_fabric.hold_data[14]
     15.4  ahb_haddr[2] -> u_bridge.u_fabric.address_word[0]
     16.2  ahb_hwdata[12] -> u_bridge.u_fabric.hold_data[12]
     16.4  u_bridge.u_fabric.hold_data[5] -> u_bridge.u_fabric.read_data[6]

and for setup in ``shift`` at SS, 4,603.9 to 5,195.0 ps, all from ``core_rst_n``.

Because the reports give five paths a group, their sixth to tenth worst ``core_clk`` setup
paths are not listed there; the flat list above has them. The thinnest hold margins are scan
paths between neighbouring definition registers (the shift data into ``SI``), timed in both
modes, and the thinnest setup margin is the estimate port's slot field into ``est_ready``
against its 360 ps input budget. Both are met.

.. image:: pictures/t8_top_routed.png
   :width: 600
