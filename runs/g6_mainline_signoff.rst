=====================================================================
g6: the mainline routed through the east mouth, and signed off
=====================================================================

``make signoff`` from a clean checkout at commit d070080 stopped in the top's route stage: the
detailed router left 21 violations after 15 rounds, and the extraction refused the layout for
23 nets shorted to other nets, so the stage and the run ended with exit 2 before any sign-off.
The same netlists were rebuilt here, stage by stage, with the same result to the net names.

Where and why
=============

Every violation lay between x = 411.0 and 412.0 um and y = 97.2 and 107.6 um, on M2 to M7: the
east mouth of the middle channel, where the channel meets the east strip between the two tile
rows. The tiles fill the block's height up to M6, so every wire between the east strip and
the rest of the block passes through that mouth, 10.8 um high.

Only 3 nets join the east strip to cells or pins west of x = 384 um. The others that crossed
joined the east strip's registers to logic that stood in the channel's last 27 um, which
filled up to 68% of the rows' area in slices 2.16 um wide, with 33 clock buffers at x = 408
to 412.5 um.
Counted on the route stage's wires by ``scripts/mouth_crossings.py``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets across the east mouth
     - Clock nets among them
     - Router violations
   * - release 2.2 (commit 7239b2a, rebuilt to its route stage here)
     - 504
     - 17
     - 0
   * - mainline at d070080
     - 547
     - 29
     - 21
   * - mainline with the fix below
     - 125
     - 8
     - 0

With the fix the global router reports no congestion at all; at d070080 its first pass left
an overflow of 698, the worst of it at the east mouth (34 tracks used of 26 in its worst
cells) and much of the rest in the sequencer strip.

The west mouth, where the channel meets the sequencer strip, has more than it had: 406 nets
(6 clock nets) cross x = 136.0 um with the fix, against 340 in release 2.2. It routed clean,
but it is now the busier of the two mouths.

The cause is in the fences. The netlist is flat, so a fence named by units (``u_row_merge.*``
and so on) holds their registers and clock gates alone, and the placer keeps every cell that
is not in a fence's group out of the fence. All the combinational logic of the row merge, the
conversion and the tag queue, the offset stage's output registers, and the tree buffers of
the east strip's registers were therefore placed just outside it, in the channel. Release
2.2 stood the same way and routed; the clock gates of release 2.3 added the trees behind the
east strip's gates.

Trials
======

Each was judged on the route stage from the same netlists (a few minutes from global
placement), and the picture and the congestion report were read after each:

#. A blockage over the whole channel during global placement alone: the logic came back at
   detailed placement (143 cells of logic, 146 slew buffers and 85 repair buffers in the
   channel's east end) and the clock stage put 55 buffers there; 36 violations.
#. The same over the channel's last 27 um: the logic moved to x = 371 to 382 um, west of it,
   and its wires still crossed the mouth; 16 violations.
#. Rows cut and a blockage kept over the channel's last 20.7 um: the route stage closed, but
   539 nets still crossed, over the empty stretch. The ECO stage found 152 slew misses, its
   repair also buffered 1,077 nets into or over the tiles, and the route of the 3,285 touched
   nets left 3,731 violations.
#. The third trial with the logic rule below: the route closed with 172 nets across, but the
   ECO stage's slew repair strung 13 small buffers on the reset's way to the tag queue's
   gate, and the flow's final report gave -323.6 ps of setup.
#. The logic rule below, with the whole offset stage fenced: 27 violations.
#. The logic rule with only the offset stage's output registers and gate fenced: the east
   mouth closed, and 22 violations appeared at the west mouth (x = 134 to 137 um), where the
   sequencer's fence stands the same way.
#. The sixth trial with the tree buffers joined to their fences: 7 violations, all at the
   west mouth.
#. The seventh trial with the logic rule for the sequencer's fence too: no violation at the
   route stage, and the ECO stage (33 slew misses, 447 buffers, 1,352 nets routed again)
   closed as well. This is the fix (commit 35ec5c6).

The fix
=======

``flow/tas/place.tcl``: a cell joins a fence's group when all that it drives through logic
ends at the group's registers or at the ports named (``dec_*`` for the east strip); registers,
clock gates and macros end the search. This runs for the sequencer's and the east strip's
fences before global placement (1,910 and 1,000 cells) and again for the buffers that global
placement adds (558 and 113). The offset stage's output registers and their gate are fenced
with the east strip; its offset register is not, and stands in the middle channel at x = 202
to 237 um. ``flow/tas/clock.tcl``: after the trees are built, a tree buffer whose every sink
lies in one group joins it (57 in the sequencer's, 30 in the east strip's and 8 in the
bridge's).

The flat timing
===============

On that layout the sign-off command passed every check but ``levels`` and ``record`` (the
tile's record and the top's figures had moved with release 2.3), with setup +22.9 ps and hold
+14.1 ps, and ``make checks`` passed every check but the flat timing: -2.2 ps of setup at the
slow corner on ``est_valid`` into ``u_ingest.ingest_data[60]``, seven endpoints, -8.1 ps in
all. The sign-off command counts port budgets from the mean clock arrival at the top's own
registers, the flat timing from the mean over every register, most of them in the tiles, so
the flat timing reads a port path worse by as much as the top's registers come before the
tiles'.

The clock stage balances the two means on the placement's estimates; it ended at 562.8 ps
(tile registers, the tile pin's arrival plus the view's insertion) against 567.1 ps (the top's
registers). On the extracted wires of the routed top they stood at 531.4 and 496.9 ps: the
estimates foretell the top's register tree 52 ps slower than it is, the trunk to the tile pins
31 ps. The ECO stage now measures both means on the extracted wires first, puts as many delay
buffers ahead of the early root as the difference holds of the delay buffer already there,
routes and extracts them, and then repairs (commit 1e0fc6d). Here two buffers of 20.5 ps went
ahead of ``core_clk_registers``, and the means came to 531.6 and 534.5 ps. The flow's final
report moved from +12.76 to +18.15 ps of setup, with +9.21 ps of hold, and the flat timing
passed with the top at +21.73 ps of setup and +9.21 ps of hold.

Sign-off
========

The sign-off command ran with ``--record`` on both levels of this layout in the working build,
and the figures went into ``runs/signoff.csv`` (commit dee1bfc), with the rows of the ECO-only
top of release 2.2 taken out, since the mainline has no such configuration. Then ``make
signoff`` ran from a clean clone at dee1bfc with an empty build folder: exit 0 in 1,981 s on
15 cores (33 min; CI ran beside it for the last six). Its layouts equal those of the working
build by SHA-256 (top ``final.def`` f5f45e3b448f6c76, ``final.gds`` 6ff3f92e88a8c71e, tile
``final.def`` f01423b1df6b0e14). From its output::

    SIGNOFF PASS tas_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    tas_tile: setup_slack_ns=0.022473 hold_slack_ns=0.013708 power_mw=10.491 wire_length_um=1.0088e+05
    tas:      setup_slack_ns=0.023224 hold_slack_ns=0.014083 power_mw=139.68 wire_length_um=2.1327e+05
    tas goals: power_mw 139.68 (at most 150), period_ns 0.8333, die_area_um2 88480 (at most 88481),
               bench_request_latency_cycles 539 (at most 544), bench_hypothesis_tones_per_cycle 24
    tas ir: drop/VDD 0.74243 % (at most 1.5), drop/VSS 0.67214 %; tas_tile: 0.25057 % and 0.24014 % (at most 0.5)
    tas mutants: all 27 of 30 caught (at least 85 %), control 18 of 20 (103 set aside by rule)
    flat timing: top +21.73 ps setup (func, slow), +9.21 ps hold (fast); accumulator loop 32 lanes, worst 55.35 ps
    scan_shift: PASS, 4 tile chains and 9 top chains; xcheck: PASS; gate_hold: PASS; check_targets: PASS
    bench_seeds: PASS; gating_bench: PASS; tile equivalence of the routed netlist: PASS
    idle_power: PASS, idle logic 2.609 mW (tiles 1.009, top 1.600), bound 6.000 mW
    handoff_check: PASS

The lock check compares the project with the specification's locked copies where they are
present; the clone had none beside it, so the check was not applicable there, and in the
working build it passed (3 of 3). The logic power on the workload, a target of release 2.3,
was not measured on this build, and release 2.3 is not released.

Pictures
========

``runs/pictures/g6_mouth_before.png`` is the east mouth at the route stage of d070080, and
``runs/pictures/g6_mouth_after.png`` the same window of the final layout, both drawn by
``flow/tas/picture.tcl`` (``make build/tas/final_mouth.png``; the first from the DEF that the
failed stage left, as the make rule needs the database). ``runs/pictures/g6_top_routed.png``
is the whole top.
