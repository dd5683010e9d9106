==========================================
Run e1, attempt 1: ECO 1 on the routed top
==========================================

The ECO stage (``make eco1-edit``, commit 72c5879) took the routed top of release 1.0 (run t8) through the
patch of ECO 1 but did not close it. The stage stops before it saves a database, so there
is no ECO layout, and the sign-off command was run on the patched copy's function checks
only. Release 1.1 is not signed off.

What ran
--------

The plan (``build/tas_eco1/plan_report.txt``) found 66 changed endpoints and 149 new cells
(31 scan flops, 118 gates), reusing 44 nets of the released logic. The stage removed the 47
gates that the changed endpoints no longer read, placed the new cells without moving a
released cell, joined the 31 flops to the chain after ``u_snr_convert.prefix_b[3]``, and
routed the 277 touched nets with no violation. After routing, before repair:

::

   eco: 149 cells added, 31 of them registers
   eco: 47 cells removed
   eco: 112 new cells for the east strip
   eco: 0 routing violations after call 1
   worst slack max -723.89
   worst slack min 5.54

The legalizer moved 146 of the new cells, one of them by 88.4 um, because it found no free
site nearer. The repair of slew, load and setup on the new nets (released cells and nets held) inserted
235 buffers in 148 nets and could not repair every setup path. The second incremental route
of 383 nets then ended with violations after four calls, and the extraction refused the
layout for its 65 faults:

::

   eco: 65 routing violations after call 4

The violations (21 shorts, 40 end-of-line and 1 cut spacing, on M2, M4 and M6) all lie at
x 400 to 420 um, y 80 to 120 um, the east mouth of the middle channel.

.. image:: pictures/e1_attempt1_top.png
   :width: 100%

The picture shows the routed database of the attempt, with the 385 added cells circled.

Cause
-----

The east strip beyond the tiles holds no free sites, so the decision logic of release 1.0,
and with it the 112 cells of the offset stage and the offset register, sit in the east mouth
of the middle channel. That mouth also carries the tile rows' best chains and the end of the
clock trunk. The offset register is written from the bridge's holding register in the
north-west corner and read back into the bridge's read register in the west column, so 17 of
the new nets cross the die (about 300 to 420 um). Unbuffered they read -724 ps, and their
repair buffers line the middle channel and crowd its mouth. An earlier attempt that kept the
offset's inverter with the read-back in the west routed clean but missed setup by 559 ps on
the add, because the offset crossed the die twice before it.

Correction
----------

The east strip is not full. It is a placement region of the floorplan, and the legalizer
keeps out every cell that is not in the region's group, which is why the new cells landed in
the channel mouth. Attempt 2 of run e1 shows it and the layouts tried after it.

Next step
---------

The offset should cross the die in register hops, as the tag does in the tag queue. The
offset register stays with the definitions in the west, next to its write and its read-back,
and a copy of it, loaded a cycle later, sits beside the add. No new net then crosses the die
unregistered, and only eight flops and the add join the channel mouth. The rule of the
interface moves by one cycle (a decision uses the writes that landed at or before edge
F+530), and the testbench's boundary test follows it.

Sign-off of the patched copy
----------------------------

``make function-eco1`` (the lock, design, bench, coverage and mutant checks of
``signoff/tas_eco1.toml``) passed:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 318 s
   figures: bench_hypothesis_tones_per_cycle=24 bench_request_latency_cycles=539 bench_ahb_wait_states_max=11

The three mutant survivors of the draw lie in logic that the ECO does not change (the tag
queue's count and two tile compares). Every layout check of ``tas_eco1`` is open and listed
in ``signoff/pending``. A whole run of the sign-off command on ``signoff/tas_eco1.toml``
then ended:

::

   SIGNOFF OPEN tas_eco1 (not signed off): 6 passed; open: gatesim, equiv, rtl, structure, crossings,
   frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
   clocks, electrical, sdc, constrained, exceptions, levels, goals, record; not applicable: rebuilt, faults

The CI run from a clean clone at commit a607814, with an empty home, passed in 944 s.

.. list-table:: Before and after, slow corner, router's extraction
   :header-rows: 1

   * - Figure
     - Release 1.0 (run t8)
     - ECO 1, attempt 1
   * - cells of the top
     - 11,405
     - 11,743 (149 added, 235 repair and 1 hold buffer, 47 removed)
   * - setup, core clock
     - +5.7 ps (flat timing)
     - not met (-723.9 ps before repair; not extracted after)
   * - hold
     - +5.7 ps (flat timing)
     - +5.5 ps before repair
   * - routing violations
     - 0
     - 65
   * - request to decision, sustained workload
     - 538 cycles
     - 539 cycles (simulation)
   * - throughput
     - 24.0
     - 24.0 (simulation)
