========================================================
e1: ECO 1 on the routed top of release 1.0 (release 1.1)
========================================================

ECO 1 adds ``SNR_OFFSET`` at 0xC0 and a register stage that adds it to the effective SNR, as a
functional ECO on the routed top of release 1.0 (run t8). The first two attempts did not close
(run e1, attempts 1 and 2). This record is the layout that closed, built at
commit af6284a by ``make eco1-final`` in the working build on the databases of run t8, and
signed off there; and the single ``make signoff`` from an empty build at commit 35f5e8f that
built both releases again and gave the same figures (the last section).

Cause and plan
==============

The patched RTL (``eco/rtl.patch``) keeps ``SNR_OFFSET`` in two copies that every write loads
at the same edge: one beside the definitions, which the bus reads back, and one in the offset
stage beside the add. Only the write crosses the block, and the interface's rule (a decision
uses the writes that landed at or before edge F+531) stands. The plan found 74 changed
endpoints and 169 new cells (39 scan flops, 130 gates) and reused 44 released nets::

    changed endpoints: 74
    new cells: 169 (39 registers)
    released nets reused: 44
    registers moved to a new cone: 12
    output ports with a new driver: 23

The ECO stage removed the 47 gates that the new cones replace, placed the 90 cells of the
offset stage in the east strip (as members of its placement region, 10 um east of the tiles
and level with the middle channel), kept every gate that also feeds the west in the west,
gave 10 released west nets a buffer of their own for their new east loads, spread the new
registers over 10 clock leaves, and joined them to two chains. The first route of the 318
touched nets left 9 violations, which the second call cleared. The repair then inserted 141
buffers in 106 nets and resized 83 new cells, 3 released cells that its legalization had
shifted by a site were put back, and the second route of 237 nets closed at once::

    eco: 90 new cells for the east strip
    eco: 10 released nets buffered for the east strip
    eco: the new registers take 10 clock leaves
    eco: 8 registers in the chain after u_definitions.written_def\[7\]$_DFFE_PP_, ...
    eco: 31 registers in the chain after u_snr_convert.coarse_c\[6\]$_DFF_P_, ...
    eco: 318 nets routed again
    eco: 9 routing violations after call 1
    eco: 0 routing violations after call 2
    eco: 3 released cells put back where they were
    eco: 237 nets routed again
    eco: 0 routing violations after call 1
    eco: 320 cells in the layout that release 1.0 does not hold

.. image:: pictures/e1_top_routed.png
   :width: 100%

The picture shows the routed ECO layout with the 320 added cells circled: the offset stage at
the east end of the middle channel, the read-back copy and the write buffers in the sequencer
strip, the decode of 0xC0 in the bridge's corner, and the repair buffers of the crossing nets
along the channel.

Verdicts
========

``signoff run signoff/tas_eco1.toml --record`` on this layout::

    SIGNOFF PASS tas_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

and then ``signoff run signoff/tas_eco1.toml --release`` with its own ``--out``, on the same
layout::

    SIGNOFF PASS tas_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of the reports::

    frozen     PASS 6 of 6 (ports, pins, pin_order, outline, placement); placement: frozen.except allows 47 changes
    goals      cells_moved 0 (at most 0), cells_removed 47 (at most 47), cells_added 320 (at most 469)
               nets_rerouted = 1227, with no bound
               24 (at least 24), 539 (at most 544), 88480 (at most 88481)
    slack      setup/func/SS 18.742 ps, est_slot[2] to u_ingest.est_ready
               hold/func/FF 4.853 ps, u_definitions.entry[2].value[3] to u_definitions.entry[13].value[3]/SI
               output_hold/func/FF 54.438 ps, u_snr_offset.out_tag[1] to dec_tag[1]
    clocks     PASS 16 of 16
    power      157.8 mW on the run test=workload, mode func, corner TT
    ir         0.91843 % (at most 1.5), 6.43 mV at u_sram2.u_macro (74.186, 163.104)
               0.90271 % (at most 1.5), 6.32 mV at core_clk_u_sram2_u_macro (83.943, 204.66)
    drc        note: the deck ran on 185 of the die's 924 windows; --seed draws others
               note: 153158 markers lie in 14 rules that stock blocks break too, and are not judged
    equiv      PASS 6 of 6; rtl PASS 6 of 6 (compared only with scan_en = 0)
    mutants    PASS 2 of 2; survivors in u_tag_queue.count and a tile's reset, as in release 1.0

The project's checks on the ECO layout (``make eco1-checks``), with the tile of release 1.0::

    flat setup func slow: top           6.72 ps  est_slot[2] to u_ingest.est_ready
    flat setup func slow: u_tile0      18.18 ps  (every tile alike)
    flat hold func fast: top            5.70 ps  u_definitions.entry[1].value[12] to u_definitions.entry[11].value[15]/SI
    accumulator loop: 32 lanes timed, worst 46.77 ps, best 85.47 ps
    scan_shift tas: PASS, 9 chains
    xcheck: PASS
    check_targets: PASS

Worst flat setup paths through the changed logic (func, slow corner)::

    36.39  u_snr_convert.out_snr[1] -> u_snr_offset.out_snr[4]/D     (the add and its limit)
    52.87  u_bridge.u_core.cfg_valid -> u_snr_offset.offset[7]/D      (the write, across the block)

The proof of the ECO netlist against the patched RTL (``make eco1-equiv``, scan outputs taken
off, ``scan_en`` at 0) ends with the verdict equivalent and exit status 0. The same job on a
copy of the netlist with one new NOR2 gate (``eco1__11622_``) swapped for an OR2 ends with the
verdict not equivalent and exit status 1.

Scan chains
===========

The scan shift check flushes every chain of the ECO netlist. The 8 flops of the read-back copy
joined chain 0 and the 31 flops of the offset stage chain 3::

    chain 0: flush 2379, length 2379, 256 of 256 pattern bits right, inverted
    chain 3: flush 2407, length 2407, 256 of 256 pattern bits right, inverted

Chain 0 grew from 2,371 flops and still shifts out inverted. Chain 3 grew from 2,376 and now
shifts out inverted. The other seven chains are as in release 1.0.

Hand-off views
==============

``make eco1-handoff`` wrote the views into ``build/handoff_eco1/`` from the ECO database, and
``make eco1-handoff-check`` read each back::

    handoff files: PASS, 13 views in build/handoff_eco1
    handoff netlist func: 259 signal pins of the LEF match the ports of the netlist, supplies VDD and VSS
    handoff liberty: PASS
    handoff timing: PASS
    handoff_check: PASS

Against the views of release 1.0, ``tas.lef``, ``tas_tile.v`` and ``tas_tile.spef`` are the
same byte for byte. ``tas.gds``, ``tas.v``, the Liberty and SPEF of the top at each corner and
both resolved SDC files differ.

Against run t8
==============

Slow corner for setup, fast corner for hold, sign-off's extraction unless marked flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (t8)
     - ECO 1 (e1)
   * - setup, func, SS
     - +19.4 ps
     - +18.7 ps
   * - hold, func and shift, FF
     - +4.8 ps
     - +4.9 ps
   * - setup, shift, SS
     - -
     - +4,580 ps
   * - flat setup, top
     - +5.65 ps
     - +6.72 ps
   * - flat hold, top
     - +5.74 ps
     - +5.70 ps
   * - worst path through the changed logic (flat setup)
     - -
     - +36.39 ps (the add)
   * - placed cells of the top
     - 11,405
     - 11,678 (320 added, 47 removed)
   * - cell area of the top
     - 1,573.69 um2
     - 1,607.43 um2
   * - wire length of the top
     - 239,194 um
     - 248,693 um
   * - power, workload
     - 157.7 mW
     - 157.8 mW
   * - static drop, VDD and VSS
     - 0.92%, 0.90%
     - 0.92%, 0.90%
   * - request to decision, workload
     - 538 cycles
     - 539 cycles
   * - throughput
     - 24.0
     - 24.0
   * - ECO figures
     - -
     - 0 moved, 47 removed, 320 added, 1,227 nets rerouted

Further DRC draws
=================

Two draws of the DRC deck beyond the whole run's, each a run restricted to drc with its own
``--seed`` and ``--out``. Every draw passed, with no violation in the rules that the deck
judges.

.. table::

   ====  =============  =========================================
   Seed  Windows        Markers in rules that stock blocks break
   ====  =============  =========================================
   1     185 of 924     153,158 in 14 rules (the whole run)
   2     185 of 924     151,244 in 14 rules
   3     185 of 924     153,413 in 14 rules
   ====  =============  =========================================

How far the draws overlap was not worked out.

Rebuild on the clean build of run t8
====================================

The ECO targets were run again (``make eco1-final``) in a fresh clone at commit af6284a whose
``build/`` is the clean build of run t8. The patched copy, its synthesis, the plan, the ECO
stage, fill and final stage took 19 minutes beside other runs, and the ECO stage's DEF and the
final DEF, netlist, SPEF and GDS are the same byte for byte as those of the layout signed off
above, so the sign-off command was not run on them a second time.

One make signoff from an empty build
====================================

At commit 35f5e8f (the ECO's inputs as at af6284a), in a fresh clone with ``build/`` a link to
a new, empty folder, one ``make signoff`` on 15 cores with the layout's 8 threads built release
1.0, signed off both levels, ran the project's checks and the hand-off views, then applied
ECO 1 to the routed top, signed it off and ran its checks, proof and hand-off views. It ended
with exit status 0 after 6,220 s. The machine had been replaced since the layout above was
signed off; the first such run stopped at the ECO plan for a missing Python package
(run e1, attempt 3).

Verdicts, in the order that make ran them::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS / scan_shift: PASS / xcheck: PASS / check_targets: PASS   (release 1.0)
    handoff_check: PASS                                                         (release 1.0)
    SIGNOFF PASS tas_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    flat_timing: PASS / scan_shift: PASS / xcheck: PASS / check_targets: PASS   (ECO 1)
    proof: equivalent, exit status 0                                            (ECO proof)
    handoff_check: PASS                                                         (ECO 1)

Excerpts of the ECO's sign-off report in this build::

    frozen     PASS 6 of 6 items; placement: frozen.except allows 47 changes
    goals      PASS 6 of 6 items; nets_rerouted = 1227, with no bound
    mutants    PASS 2 of 2 items; survivors 8, 24 and 95
    drc        PASS 3 of 3 items; the deck ran on 185 of the die's 924 windows

This build's mutant draw differs from that of the working build. Survivors 8 and 95 are the
tag queue count and the tile reset of release 1.0; survivor 24, tile 6's key compare held at 1,
is new to the draw and is traced in run m1 (Later draws) to change no port.

Every figure that the sign-off command recorded for ``tas_tile``, ``tas`` and ``tas_eco1``
(``runs/signoff.csv``) came out the same to the digits recorded: 15, 16 and 16 figures, among
them setup +23.8, +19.4 and +18.7 ps, hold +11.7, +4.8 and +4.9 ps, and workload power 9.91,
157.7 and 157.8 mW. The ECO stage printed the same lines as above (169 cells planned, 47
removed, 318 and 237 nets routed again, 320 added), and the ECO checks gave the same flat
figures (top setup +6.72 ps, hold +5.70 ps, accumulator loop 46.77 to 85.47 ps). The working
build in which the layout above was signed off did not survive the change of machine, so its
files could not be compared byte for byte; the first 16 hex digits of the SHA-256 of this
build's ECO outputs are kept here for later rebuilds::

    c7640488b32b5b2a  build/tas_eco1/1_synth.v
    99e18adbd6e7ba04  build/tas_eco1/plan.txt
    bfceda262caa913e  build/tas_eco1/1_edit.def
    3c5e5b409e192b5c  build/tas_eco1/final.def
    2b87cc998ab52135  build/tas_eco1/final.v
    799518d3f63bb001  build/tas_eco1/final.spef
    41c3f70b012d3900  build/tas_eco1/final.gds
    573791f2af413bf0  build/handoff_eco1/tas.lef  (and build/handoff/tas.lef)

Release 1.0's synthesized netlists, final DEF, netlist, SPEF and GDS of both levels, the
tile's views and the hand-off views were the same byte for byte as those of the build of
attempt 3, the run before on this machine; only logs differed.

Then ``signoff run signoff/tas_eco1.toml --release`` with its own ``--out``, on the layout of
this build::

    SIGNOFF PASS tas_eco1: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: Wall time of each stage (make signoff, commit 35f5e8f), from the times of the files written

   =================================================  ========
   Stage                                              Time (s)
   =================================================  ========
   tile synthesis                                     11
   tile setup to final stage                          118
   tile GDS and picture                               19
   tile views, three corners                          29
   top synthesis                                      4
   top setup, floorplan, macros, scan, pins, grid     15
   top placement                                      27
   top clock tree                                     18
   top routing                                        86
   top ECO                                            640
   top fill, final, GDS and picture                   45
   sign-off, tile                                     919
   sign-off, top                                      1,253
   checks, release 1.0                                93
   hand-off views and read-back, release 1.0          144
   ECO: patched copy, synthesis, plan                 35
   ECO stage: edit, route, repair, route              1,054
   ECO fill, final, GDS and picture                   40
   sign-off, ECO                                      1,437
   checks, ECO                                        93
   proof of the ECO netlist                           27
   hand-off views and read-back, ECO                  113
   =================================================  ========

Sign-off took 3,609 s of the 6,220; both sign-off runs of release 1.0 took longer than in run
t8 (639 and 700 s) on this machine.
