==========================================================
s1: placed study of release 2.0 at 833.3 ps, both levels
==========================================================

The folded RTL of release 1.1 was taken through the flow of release 1.1 with only the
period changed to 833.3 ps (commit c746aaa): every figure that the constraints and the
tile's port budgets derive from the period followed it, and the floorplan, scan, clock
gates, OCV and uncertainty were those of release 1.1. The tile was built to its final
stage and its views written, and the top was built to the clock tree stage on them. Slacks
below are at the slow corner from the flow's own estimates (placement parasitics, the
clock tree built), so they are not sign-off figures. The reference column is release 1.0's
layout of run t8 at the same stage and 892.8 ps; the function is that of release 1.1 but
the timing of these classes did not change with ECO 1, which touched only the decision
strip.

Tile
====

The tile's setup repair on the placed tile closed with +29.4 ps at ideal clocks, but
swapped 30.7% of the cells to SLVT, and the placed stage stopped at its check of the 28%
cap. With that check taken out for the study only, the tile went on to +12.5 ps after
routing with 26.2% SLVT. Every class of the tile kept its slack against release 1.0,
because the repair worked harder on the same logic:

.. list-table:: Worst setup slack of each class in the tile after the clock tree (ps)
   :header-rows: 1

   * - Class
     - Release 1.0, 892.8 ps
     - Study, 833.3 ps
     - Worst path at 833.3 ps
   * - rotators
     - +15.8
     - +17.1
     - lane 2, ``u_rotator2.stage1_fine`` to ``out_i[12]``
   * - accumulator loop
     - +46.1
     - +25.7
     - lane 0, ``sum[1]`` to ``sum[26]``
   * - rest of the lane pipeline
     - +14.0
     - +17.1
     - as the rotators
   * - tile best
     - +58.4
     - +64.0
     - lane 1 ``sum[12]`` to ``best_hyp[0]``
   * - ``west_*`` inputs
     - +91.5
     - +93.0
     - ``west_best_sum[14]`` to ``east_best_hyp[0]``
   * - ``east_*`` outputs
     - +11.1
     - +13.1
     - ``east_best_sum[4]`` against its 668.3 ps budget

The tile needs no change of RTL or floorplan. It needs its SLVT back under the cap at
placement, which the repair can give when it spends the slack beyond its target on power.

Top
===

The top missed by 53.0 ps after the clock tree in the stage's own report (TNS -169 ps).
A timing session of its own on the saved database, with the parasitics estimated again,
reads -72.7 ps and 16 failing endpoints, and the table below comes from that session:

.. list-table:: Worst setup slack of each class in the top after the clock tree (ps)
   :header-rows: 1

   * - Class
     - Release 1.0, 892.8 ps
     - Study, 833.3 ps
     - Worst path at 833.3 ps
   * - tag queue
     - +63.2
     - -72.7
     - ``req_tag[7]`` to ``u_tag_queue.tag_stage0[7]``
   * - handshake cone (``est_ready``, ``waiting``)
     - +26.5
     - -52.9
     - ``est_slot[2]`` to ``u_sequencer.waiting``
   * - ingest
     - +10.7
     - -35.3
     - ``est_valid`` to ``u_ingest.est_ready``
   * - conversion
     - +31.5
     - -36.9
     - ``u_snr_convert.prefix_c[1]`` to ``out_snr[0]``
   * - row merge
     - +89.9
     - +38.6
     - ``u_tile7/east_best_hyp[1]`` to ``u_row_merge.south_selected``
   * - launch into the tiles
     - +78.8
     - +36.8
     - ``scan_in[4]`` to ``u_tile4/scan_in[0]``
   * - read mux and launch register
     - +166.3
     - +86.9
     - ``u_sequencer.pair_slot[0]`` to ``u_read_mux.pair_data[44]``
   * - offset stage
     - (release 1.1 only)
     - +77.7
     - the offset write from the bridge's holding register
   * - outputs ``dec_*``
     - +248.7
     - +159.7
     - ``u_snr_offset.out_snr[6]``
   * - bridge, core half
     - not read
     - +242.3
     -
   * - crossings, at one core period
     - not read
     - +76.2
     - ``u_bridge.u_fabric.hold_addr[2]`` to ``u_definitions.cfg_rdata[8]``

The worst path is not in the logic. The whole tag queue was fenced into the east strip, so
the request tag, which arrives 360 ps after the clock, crossed the block to its first
register in the same cycle: about 420 ps of buffered wire, where release 1.0 had 63 ps to
spare::

    req_tag[6] (in)                                        893.70
    max_length3562/Y (BUFx6f_ASAP7_75t_SL)                 937.35
    ... eight more buffers along the middle channel ...
    rebuffer252/Y (BUFx12f_ASAP7_75t_SL)                  1274.04
    u_tag_queue.tag_stage0[6]$_DFF_P_/D                   1297.65
    slack (VIOLATED)                                        -67.61

The handshake cone, the ingest and the conversion each lost about 60 ps, the change of
period. Their paths are the ones that release 1.0 closed with the least to spare, and the
repair, faced with a miss of 8% of the period on the tag, spent less on them than it does
on a near miss. Each of them is also a candidate for a change of RTL: the handshake cone
runs from the late ``est_slot`` through the pending decode, the start condition and the
slot compares (eight to ten cells after the input), and each conversion stage is a table
lookup followed by three 28-bit compares (about 18 cells).

Port paths lose twice on this clock tree. The input and output budgets count from the mean
clock arrival of the block's registers (about 485 ps), with the 5% late derate on that
latency and the early derate on the capturing register's, so a port path gives about 48 ps
to the derates before any logic. This is as in release 1.0, but it was 5% of 892.8 ps and
is now 6% of 833.3 ps.

What each class needs
=====================

.. list-table::
   :header-rows: 1

   * - Class
     - Needs
     - Taken up in
   * - tile SLVT at placement
     - power recovery after the placed repair
     - run s2
   * - tag queue
     - its first stage at the request pins, its second in the sequencer strip (floorplan)
     - run s2
   * - handshake cone, ingest, conversion
     - about 40 to 60 ps: either the repair's full effort once the tag path is gone, or a
       restructure of the RTL inside the unit (the cone's late slot compares at the end,
       a table lookup one stage ahead in the conversion)
     - run s2 (placement alone closed them)
   * - row merge, launch, read mux, offset stage, outputs, bridge
     - nothing
     -
   * - clock tree insertion (port paths)
     - nothing at this stage; a shorter tree would return about 10 ps a port path for every
       100 ps of insertion
     -
