================================================================
p1: spare cells in both levels, the scheme and four top layouts
================================================================

Release 2.1 is release 2.0 (run s3) with spare cells in both levels. This run records what
decided the scheme of the spare flops, the plan of the groups, and the layouts that led to
the one that run p2 built from a clean checkout. The RTL, the testbench, the constraints and
the outline are those of release 2.0; every layout below is built by ``make`` in a kept
build, each level from global placement on.

Order of the work
=================

The scheme of the spare flops was tried first, on the routed tile of release 2.0, before the
specification's section Spare cells was written. The section (commit d21388b) was written
after that trial and after the first tile layout with spares (attempt a below) had been
placed; the mix, the count of the tile's groups and the flop scheme did not change after
it. The top's groups changed twice, each from a read of the routed top (attempts b and c),
and the section was amended each time (commits 1956dfc and 7c32f9a).

Scheme trial
============

Two spare groups were added to the routed tile of release 2.0 in a scratch clone by a
script that sources the flow's spare procedure, routes the new nets incrementally and
fills again, and the whole tile sign-off was run on the result.

- A spare flop with its clock pin tied low is an unclocked register: the router's own
  end-of-stage constraint check stopped on it, as the flow's constraint check would. A tied
  clock was therefore dropped.
- With the clock pin on a leaf net of the ``core_clk`` tree and ``D``, ``SE`` and ``SI``
  tied low, the tile passed the sign-off command whole (SIGNOFF PASS, 28 checks), the
  clocks, constrained and structure checks among them.

A clock gate held off in functional mode was not tried, for the three hazards that the
specification gives. The scheme of the specification follows: spare flops off the chains,
on the free-running clock of their domain.

Checks of the spare rules
=========================

The project's checks name the spares by their prefix and count them apart (commits
f1270f6 to 64cce83). Each new rule was seen to fail once on a bad input, outside CI:

- On routed databases of release 2.0 with spare groups added in a scratch build: a spare
  with a floating input, a top region with one group deleted (``middle_3``), a spare flop
  stitched into a chain, a functional flop taken off its chain, and a spare flop without a
  clock each failed the floorplan check on the item named; the flow's constraint check
  failed on the spare flop without a clock; the scan shift simulation with a spare flop
  stitched into a chain failed on the count of flops in the chain.
- On the placed DEFs of attempt b, ``make spare-trials`` broke seven rules one at a time (a
  floating spare input, a spare flop's ``D`` floating, a spare flop without a clock, a spare
  output and a free tie-high on a net of the design, a top region without one of its groups,
  a lane without its groups). The floorplan check failed on the item named every time::

      ok    floating input             tile: MISS  tile spare pins  ... faults: spare_lane0_0_nand2_0/A floating
      ok    spare flop without clock   tile: MISS  tile spare pins  ... faults: spare_best_1_flop_0/CLK on no net, off the core_clk tree
      ok    spare output on a net      top: MISS  top spare pins   ... faults: spare_channel_3_inv/Y drives _00001_
      ok    region without a group     top: MISS  top spares middle  5 of 6 groups: nand2 10/12, ...
      ok    lane without its groups    tile: MISS  tile spares lane1  0 of 3 groups: ...
      spare_trials: PASS, every trial failed the check as expected

The first scan shift and four-state runs on the routed netlists with spares failed: a tie
cell whose output is open is written without pins, and the empty module that the checks make
for such cells (the taps) replaced its model. The checks now keep the model of every cell
that the models define (commit 73e626a).

The tile
========

The tile's 14 groups (three over the cells of each lane, two over the best-hypothesis
compare) are the same in every attempt, and its layout is byte for byte the same in all of
them and in run p2. Figures of the flow's own extraction, slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (s3)
     - Release 2.1
   * - placed: cells, SLVT, setup
     - 24,747, 20.0%, +7.6 ps
     - 24,974, 27.6%, +25.3 ps
   * - tree: cells, SLVT, setup, hold
     - 24,956, 22.5%, +13.1, +8.3 ps
     - 25,142, 24.9%, +11.2, +8.8 ps
   * - global route: overflow after the first routes
     - 142 tracks on 111 edges
     - 128 tracks on 103 edges
   * - global route: overflow at the end
     - none
     - none
   * - routed: cells, cell area, SLVT
     - 25,572, 3,327.3 um2, 22.0%
     - 25,749 (25,553 functional, 196 spare), 3,344.5 um2, 24.4%
   * - routed: setup, hold
     - +15.81, +6.75 ps
     - +15.75, +6.61 ps

The placed repair gave less slack back for power this time (27.6% SLVT against 20.0%), a
change of the repair's path that the 196 spares set off, not a spare cell itself (no spare
is SLVT); the placed stage's check holds it under the 28% cap, and the routed tile ends at
24.4%. As in release 2.0, the routed tile's stages buffer the input ``rst_n``, which the placed
repair leaves without a buffer. Its sign-off in attempt a: SIGNOFF PASS tas_tile, 28 checks, setup +23.8
ps, hold +12.6 ps, 11.13 mW.

The tile's groups sit at the medians of three parts of equal cell count along each lane, so
the lanes' dense middle pulls the third group of each lane to y = 72 to 75 um, and the
tile's northmost 17 um holds 37 lane endpoints above 100 ps that no group reaches. A
variant that put each group in the middle of three parts of equal length (its groups moved
by up to 3 um, to y = 75 to 78 um) stopped at the placed stage's check with 28.1% SLVT, over
the cap, in a scratch clone: the spares' places change the path of the placed repair, which
decides the SLVT share. The tile of attempt a was kept; the specification's reach figures
and the table below are of it.

The top
=======

.. list-table:: Four top layouts on the same tile (flow's extraction, slow corner)
   :header-rows: 1

   * - Attempt, commit
     - Groups
     - Routed setup (flow)
     - Cells, SLVT
     - Endpoints within reach of a group
   * - a, 66be599
     - 26, the middle channel's six over its cells
     - +11.1 ps
     - 12,829, 13.1%
     - not read
   * - b, 1956dfc
     - 26, the middle channel's six spread along it
     - +16.8 ps
     - 13,076, 10.7%
     - 68.4% of the top's
   * - c, 7c32f9a
     - 35: 14 in the SRAM channels, five spread along the sequencer strip
     - +13.9 ps
     - 12,481, 15.9%
     - 93.8% of the top's
   * - d, a7a2623
     - 35, the input strip's three out of the ingest registers; limits repaired after the
       ECO route
     - +13.1 ps
     - 13,142, 12.6%
     - 88.3% of the top's

Attempt a placed every region's groups over the cells that global placement put in it. The
spare picture showed five of the middle channel's six groups within 25 um of its east
mouth, over the offset stage and beside the east strip's own five, and none along the
channel's 230 um further west. Its worst path, ``u_tile3/east_best_hyp[1]`` to
``u_row_merge.south_selected``, kept its arrival (1,152.3 against 1,151.7 ps in s3) but its
capture clock came 16.5 ps earlier, with more flops on the tree's east leaves. The top's
sign-off passed every check but the record check, which compares with the figures of
release 2.0 (cell area 1,738.5 against 1,644 um2, wire length 251,760 against 258,890 um):
setup +26.1 ps, hold +10.5 ps, 169.74 mW.

Attempt b spread the middle channel's groups along it. ``make slack-classes`` then gave the
share of each class's endpoints within reach of the nearest group (a gate at 20 ps, 7 ps
for each um, 5 ps kept): the bridge's core half 13%, whose 23 registers sit at the north end
of the sequencer strip 65 um from the nearest of its four groups, and the SRAM inputs 30%,
whose pins line the channels over 84 um with two groups in each channel.

Attempt c spreads five groups along the sequencer strip and puts three along each SRAM row
of both channels, with the two between the rows. The shares rose to 100% and 96.6%, and to
93.8% over all top endpoints:

.. list-table:: Share of endpoints within reach of a group, attempt c (flat, flow's extraction; the tile's rows hold for every attempt)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst, 10%, median (ps)
     - Within reach
   * - tile accumulator loop
     - 112
     - 53.62, 85.86, 161.03
     - 96.4%
   * - tile lane pipeline
     - 1,780
     - 17.40, 44.93, 194.81
     - 74.1%
   * - tile best-hypothesis compare
     - 36
     - 17.70, 39.69, 62.19
     - 63.9%
   * - tile port paths
     - 172
     - 152.25, 169.15, 278.45
     - 99.4%
   * - top read mux
     - 520
     - 187.33, 259.08, 314.33
     - 99.8%
   * - top ingest
     - 233
     - 20.01, 30.10, 192.85
     - 57.5%
   * - top SRAM inputs
     - 912
     - 76.53, 171.31, 225.11
     - 96.6%
   * - top sequencer and definitions
     - 920
     - 25.41, 262.82, 317.46
     - 96.4%
   * - top tag queue
     - 45
     - 104.85, 216.13, 316.02
     - 88.9%
   * - top bridge, core half
     - 23
     - 264.39, 294.59, 345.34
     - 100%
   * - top bridge, fabric half
     - 62
     - 458.98, 481.49, 1,011.90
     - 100%
   * - top row merge
     - 75
     - 20.33, 377.25, 403.39
     - 98.7%
   * - top SNR conversion
     - 107
     - 68.41, 273.76, 542.60
     - 100%
   * - top offset stage
     - 31
     - 167.51, 173.50, 263.22
     - 100%
   * - top output ports
     - 52
     - 59.48, 113.46, 158.12
     - 71.2%

The endpoints out of reach are those whose slack leaves under a few um: the tile's lane
pipeline and compare endpoints under about 60 ps, the ingest registers between 20 and 60
ps, and output ports whose logic lies at the far edge from their group. The specification
names them among the paths that need new base layers for a fix.

At global route the top had no edge without a free track in either attempt, as in release
2.0: 470 edges (attempt b) and 461 (s3) exceeded the adjusted capacity, each with free
tracks. Both routed with no router violation; attempt c's ECO route took eight minutes to
clear its last two M4 spacing markers.

A ``make signoff`` from a clean checkout at 1956dfc gave the tile and top DEFs of attempt b
byte for byte; it was stopped during the tile's sign-off when attempt c was started.
Attempt c's whole sign-off of the top (with ``--record``) failed two checks. The electrical
check found 9 pins over the SS slew limit (worst 365.4 ps against 320 ps), all on nets of
weak ``u_definitions`` flops in the crowded middle of the sequencer strip that the ECO stage
had routed again; the flow's final report listed the same pins, while the ECO stage's own
repair, on the extraction before its route, saw none. The levels check found no run of the
tile's own at its default folder, because that run had been given another ``--out``, and
the top's power then left the tiles out (80.9 mW): those figures were not kept. Its setup
was +13.9 ps, with ``est_valid`` to ``u_ingest.ingest_tone[5]`` the worst path: in every
layout with spares so far the top's worst path had fallen on the ingest registers or their
handshake cone, where two of the input strip's three groups sat in the middle of the ingest's
cells under their pins (+46.1 ps in release 2.0).

Attempt d puts the input strip's groups just south and north of the ingest's cells and at
the strip's north end, and the ECO stage now extracts after its route and, where a limit is
broken, repairs on the extracted wires and routes the touched nets again. In its ECO stage
that found 5 pins over the limit and routed 203 nets again; the final report lists none.
The ingest's worst flat slack rose from +20.0 to +29.6 ps (tenth percentile +30.1 to +59.8
ps); the top's worst flat path is now the row merge from ``u_tile7`` (+14.2 ps). With its
groups out of the ingest's cells, 33% of the ingest endpoints are within reach of a group
(57.5% in attempt c), and 88.3% of all top endpoints:

.. list-table:: Share of top endpoints within reach of a group, attempt d
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst, 10%, median (ps)
     - Within reach
   * - read mux
     - 520
     - 124.52, 223.19, 285.36
     - 93.8%
   * - ingest
     - 233
     - 29.61, 59.81, 144.23
     - 33.0%
   * - SRAM inputs
     - 912
     - 50.25, 138.76, 206.16
     - 89.6%
   * - sequencer and definitions
     - 920
     - 22.95, 204.11, 250.64
     - 94.5%
   * - tag queue
     - 45
     - 195.76, 224.91, 312.25
     - 100%
   * - bridge, core half
     - 23
     - 176.98, 210.86, 329.83
     - 91.3%
   * - bridge, fabric half
     - 62
     - 408.79, 477.65, 1,016.00
     - 100%
   * - row merge
     - 75
     - 14.23, 334.96, 439.51
     - 96.0%
   * - SNR conversion
     - 107
     - 57.52, 187.57, 543.96
     - 100%
   * - offset stage
     - 31
     - 125.88, 131.87, 162.88
     - 100%
   * - output ports
     - 52
     - 70.80, 118.26, 169.72
     - 80.8%

The tile's shares are those of the table above, since the tile did not change.

Attempt d is the layout of release 2.1: run p2 built it again from a clean checkout, with
the same DEFs byte for byte.

Pictures
========

``runs/pictures/p1_top_spares.png`` and ``runs/pictures/p1_tile_spares.png`` are ``make
spare-pictures`` of attempt d: standard cells grey, macros outlined, spare cells red and
each group ringed and named.
