=============================================================
s2: release 2.0 closed at 833.3 ps by floorplan and repair
=============================================================

The study of run s1 found two causes, and this run fixes them in the layout alone. The RTL is
the folded RTL of release 1.1, unchanged.

Changes
=======

- The tile's placed repair gives the slack beyond its target back for power
  (commit 89ae71c). Its SLVT share after placement falls from 30.7% to 20.0%, under the
  28% cap that the placed stage checks.
- The tag queue's first stage is fenced beside ``req_tag`` and ``req_valid`` at the west
  edge and its second into the sequencer strip, and the rest of the queue stays in the east
  strip (commit 093d845). The push of a tag now crosses the block in the three register
  hops that the RTL gives it.
- Every signal pin of the top is drawn from a table of the LEF of release 1.1
  (commit df4de7d). Run on the netlist of release 2.0, the pin placer had moved 150 of
  the 261 pins, which breaks the drop-in. ``make handoff-check`` now compares the hand-off
  LEF with that table.
- The routed tile's ECO stage buffers an input that has lost its buffer
  (commit cae71ab). The first sign-off run of the tile, on the layout of commit 093d845,
  failed on it::

      FAIL  electrical   12 of 13 items passed, 128 s
              fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

  The placed repair had taken the buffer off ``rst_n``, as it already did without the power
  recovery. Marking the port buffers before that repair, as the top's placed stage does,
  changed the repair so much that the power recovery gave nothing back: the tile then
  reached the tree stage at 30.6% SLVT. With the recovery first and ``rst_n`` buffered at
  placement after it, the tile closed at only +1.5 ps, with the ``east_best_*`` outputs the
  worst paths. Mending the buffer on the routed tile keeps every stage before the ECO as it
  was and adds one buffer and 808 rerouted nets.

Results
=======

Slacks of the flow's own extraction at the slow corner, hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Study s1
     - s2
   * - tile, placed (ideal clocks)
     - +29.4 ps, 30.7% SLVT, stopped
     - +11.5 ps, 20.0% SLVT
   * - tile, routed
     - +12.5 ps, 26.2% SLVT (check taken out)
     - +15.8 ps, 22.0% SLVT, hold +6.8 ps
   * - top, after the tree
     - -53.0 ps, TNS -169 ps
     - +24.5 ps, hold +10.9 ps
   * - top, routed
     - not reached
     - +34.1 ps, hold +9.3 ps, no router violation
   * - flat timing, setup
     - not reached
     - tile +15.81 ps, top +34.96 ps
   * - flat timing, hold
     - not reached
     - tile +12.72 ps, top +9.66 ps
   * - accumulator loop, lanes 0 to 3
     - not reached
     - +28.87, +64.17, +68.73, +70.67 ps in every tile

With the tag path gone, the repair closed the handshake cone and the conversion without any
change of their logic. The top's worst path is now the row merge,
``u_tile7/east_best_hyp[1]`` to ``u_row_merge.south_selected``. An intermediate layout of
this run, with the pins of release 1.1 and the tile before its ``rst_n`` buffer, ended at
+14.1 ps with the same worst path, so the top's margin moves by some 20 ps with small
changes of the tile.

RTL changes prepared and not taken
==================================

Two restructures were built and proved while the placement fix was tried, each in a clone
of its own, and were then left out, because the layout closed without them and the frozen
testbench could not answer a mutant that survived in new logic.

- The conversion looks its table entries up one stage ahead: each stage selects the next
  stage's three entries for the four values of its own two bits and registers them, so a
  stage is three compares and a select. On the layout of commit 89ae71c it moved
  ``out_snr`` from -36.9 to +47.8 ps and the worst stage-c endpoint to +53.2 ps, for 120
  more flops. A sequential check (a miter of the new and the release 1.1 module, proved by
  k-induction at depth 6 with SymbiYosys) passed and failed on two broken copies; the
  equivalence checker proved it too once told the reset.
- The handshake cone decides on the late ``est_slot`` and ``req_slot`` in its last gates,
  with every register and its next state as before. On the same layout it moved
  ``u_sequencer.waiting`` from -38.8 to +36.4 ps and ``u_ingest.est_ready`` from -22.1 to
  +28.9 ps. The equivalence checker paired 293 registers by name and proved the two
  syntheses equal, and failed on a broken copy.

Both remain candidates if a later layout needs margin in those classes.

Sign-off
========

The whole sign-off runs of both levels on this layout (commit 7ce9615), with ``--record``,
which wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS tas_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        30 of 30 items passed, 118 s
    PASS  ir           2 of 2 items passed, 760 s      (0.24014 % on VDD, 0.24857 % on VSS, at most 0.5)
    PASS  goals        2 of 2 items passed, 0 s        (period_ns 0.8333, at most 0.8333)

    SIGNOFF PASS tas: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed, 247 s
    PASS  ir           2 of 2 items passed, 943 s      (1.0821 % on VDD, 1.0411 % on VSS, at most 1.5)
    PASS  drc          3 of 3 items passed, 1303 s     (185 of 924 windows)
    PASS  goals        4 of 4 items passed, 0 s

Setup at SS is +23.85 ps in the tile and +40.58 ps at the top, hold at FF +12.55 ps and
+9.42 ps. The sign-off extraction reads 8 ps more than the flow's in the tile and 6 ps
more at the top. The mutant draws left the survivors of run m1: 19, 93, 98 and 110 in the
tile, and 8, 24 and 95 at the top.
