==========================================
Run e1, attempt 2: regions, layouts tried
==========================================

Attempt 1 read the east strip as full. It is not: the strip holds about 3,700 um2 of free
sites, but it is a placement region of the floorplan (``decision``, x 411.21 to 431.19 um),
like the bridge's corner and the sequencer strip, and the legalizer keeps every cell out of a
region whose group it is not in. A lone buffer set down at (425.088, 150.12) um passes
``check_placement`` and is still moved 57.9 um into the mouth of the middle channel by
``detailed_placement``. The ECO stage now adds each new cell that lands in a region to the
region's group, and the runs below all place the offset stage in the east strip.

Each line below is one run of the ECO stage (``make eco1-edit``) on the routed top of release
1.0, in the order they were made, from edits of the stage and the patch on commit 27fafe4
that were not committed as tried. The committed stage is that of run e1. Slacks are the router's, at the slow corner, after the
stage's repair where it got that far. None of these layouts was kept.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Layout
     - Route
     - Setup
     - What decided it
   * - offset register beside the definitions, add in the east strip (the RTL of attempt 1)
     - clean
     - -158.5 ps
     - The offset crosses the block in the cycle of the add: 290 ps of buffered wire, 97 ps
       of clock skew (west leaf 497 ps, east leaf 400 ps) and an 8-bit ripple add with its
       limit (560 ps). The inverter after the offset's QN was shared by the add and by the
       register's own hold mux, so that loop crossed the block twice (-94.0 ps).
   * - offset register in the east strip (the RTL of attempt 1)
     - 36 to 15 violations, 23 open nets
     - not extracted
     - 17 nets cross the block (write data, enable and read-back), and the router cannot fit
       them through the mouth of the middle channel at x 411 um, y 97 to 108 um.
   * - the same, new cells 6 um from the tiles
     - 27 to 29 violations
     - not extracted
     - stopped after two calls
   * - second copy of the offset in the offset stage, loaded by the same write
     - 95 to 62 violations
     - not extracted
     - The decode of the write was shared by both copies, so it went east with the offset
       stage, and the bridge's address, valid and write nets (released nets, 16 of them)
       crossed the block.
   * - the same, new cells 10 um from the tiles
     - 82 to 74 violations
     - not extracted
     - stopped after two calls
   * - the same, repaired on global routes before any detailed route
     - over 600 violations
     - not extracted
     - The repair on estimated wires inserted 548 buffers in 257 nets.
   * - the same, shared gates kept west, released west nets buffered in the west
     - 12 to 7 violations
     - not extracted
     - Nine nets cross. The last shorts lie at the south-east corner of ``u_tile3``, where
       the wires to new cells north of the channel turn round the tile.
   * - the same, new cells level with the channel, router seed varied by call
     - clean
     - +16.3 ps
     - the layout of run e1

The second copy keeps the interface's rule, because every write loads both copies at the same
edge. A copy loaded a cycle after the first, which attempt 1 proposed, would move the rule by a
cycle and needs a new boundary test in the testbench.

Runs of the stage that were stopped by hand left their router processes running, which wrote
into the same log until they were found and ended. The figures above are each from a log of
one process.

Sign-off of the first closed layouts
====================================

The first layout that routed clean (commit 78ed736) failed a whole run of the sign-off
command::

    FAIL  frozen       fail placement: 2 changes: rebuffer614 (was 137.592 105.84 R0, is 137.646 105.84 R0), rebuffer637 (...)
    FAIL  parasitics   fail SS: 86 of 13828 loaded nets have no or partial parasitics (unrouted or open?): ...
    ERROR power        error run: the parasitics do not fit the layout (net u_snr_offset.out_tag\[1\]$_SDFFE_PP0P_ not found)
    FAIL  goals        fail cells_moved: 2 (at most 0)
    SIGNOFF FAIL tas_eco1 (not signed off): 25 passed; failed: frozen, power, ir, parasitics, goals, record

The repair's own legalization had shifted two released buffers by one site, and the new
registers had names without escapes (DR-20). With both mended (commit 764d110), a second run
failed the clock check and was stopped after it::

    FAIL  clocks       fail slew/func/TT: 64.824 ps (at most 60), u_snr_offset.out_tag[4]$_SDFFE_PP0P_/CLK; 42 of 2023 pins over

29 of the new registers had taken one clock leaf (DR-22). Commit af6284a spreads them, and its
layout is run e1.
