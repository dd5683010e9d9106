=================================================================
q3: release 2.2 from a clean checkout, ECO 2 on release 2.1
=================================================================

A fresh clone at commit 7239b2a, with ``build/`` linked to a new, empty folder, ran one
``make signoff`` on 15 cores with 8 layout threads. It exited 0 after 5,560 s (92.7 minutes)::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    scan_shift: PASS
    xcheck: PASS
    check_targets: PASS
    bench_seeds: PASS
    handoff_check: PASS
    ECO 2 route: 14792 nets held as special wiring, 18 to route
    splice: 18 nets routed, 15284 nets of release 2.1 checked
    splice: wire of the ECO's nets 13.0 um in release 2.1, 137.6 um after
    SIGNOFF PASS tas_eco2: 32 passed; not applicable: antenna, rebuilt
    flat_timing: PASS
    scan_shift: PASS
    xcheck: PASS
    check_targets: PASS
    eco2_scan_chains: PASS, 9 chains of the top with release 2.1's lengths and polarities
    equivalence: equivalent, as required
    equivalence: not equivalent, as required
    gds_layers: PASS, 50 layers compared, 6 differ, all of them allowed (102 s)
    eco2_picture: build/tas_eco2/final.png and build/tas_eco2/final_area.png, 8 spares in use and 18 rerouted nets marked
    handoff_check: PASS
    handoff lef: PASS, the LEF of release 2.1

The rebuilt release 2.1 matched run p2 before the ECO (``make eco2-base``)::

    build/tas/final.def: OK
    build/tas/final.gds: OK
    build/tas_tile/final.gds: OK

Its figures are those of run p2. The ECO's DEF, GDS, netlist and parasitics are byte for byte
those of runs q1 and q2, and the hand-off LEF written from the ECO's database is release 2.1's.

.. table:: SHA-256 prefixes of the outputs

   ================================  ================
   File                              SHA-256, first 16
   ================================  ================
   ``tas/final.def``                 5bb1233b57fc8cd3
   ``tas/final.gds``                 bdf239f7d26cced5
   ``tas_tile/final.gds``            27375c1b37d541cf
   ``tas_eco2/final.def``            29892b50d2f4123f
   ``tas_eco2/final.gds``            7fda87992fc6b1f2
   ``tas_eco2/final.v``              17c356fbd48cc5d5
   ``tas_eco2/final.spef``           72c186c2ef310e46
   ``handoff_eco2/tas.lef``          573791f2af413bf0
   ``handoff_eco2/tas_slow.lib``     568915eb0fd773d0
   ``handoff_eco2/tas_fast.lib``     1faf6f96b4e84685
   ``handoff_eco2/tas_func.sdc``     84456e6a531beba6
   ================================  ================

Cause and plan
==============

The MAC's rate selection reads ``dec_snr`` code 255 as no estimate, so release 2.2 limits
``dec_snr`` to 254. The fix is ECO 2, a metal-only change of the routed top of release 2.1
that the specification's section ECO 2 plans from the routed netlist: eight spares of group
``middle_5`` clear bit 0 of the decision SNR register's next state when ``in_valid`` and bits 7
to 1 are set. Run q1 records the plan, its failed first form with a spare tie cell, and the
runs on the kept build.

.. table:: ECO figures against the goals fixed before the first ECO run

   ==================  ========  ======
   Figure              Goal      Result
   ==================  ========  ======
   ``cells_added``     at most 0 0
   ``cells_removed``   at most 0 0
   ``cells_moved``     at most 0 0
   ``cells_resized``   at most 0 0
   ``nets_rerouted``   at most 18 18
   ==================  ========  ======

The frozen check passed its 18 items against the routed top of release 2.1: ports, pins, pin
order, outline, clock tree, base layers, and the wires, vias and fill of V4 to V9, M5 to M9 and
the pad layer.

Before and after
================

.. table:: Sign-off figures of the top, release 2.1 (run p2) and release 2.2 (this run)

   ===============================  ===========  ===========
   Figure                           Release 2.1  Release 2.2
   ===============================  ===========  ===========
   setup, func, SS (ps)             +21.04       +21.23
   setup, func, TT (ps)             +149.59      +149.61
   setup, func, FF (ps)             +207.38      +207.33
   setup, shift, SS (ps)            +4,725.39    +4,725.89
   hold, func, SS (ps)              +32.40       +32.91
   hold, func, TT (ps)              +20.69       +20.69
   hold, func and shift, FF (ps)    +8.55        +8.55
   wire length (um)                 253,589.6    253,714.2
   wire length M2, M3, M4 (um)      17,282.0,    17,297.3,
                                    42,164.5,    42,192.6,
                                    55,763.4     55,844.7
   wire length M5 to M7 (um)        the same     the same
   workload power at TT (mW)        169.930      169.930
   static IR drop (% of VDD)        1.003        1.003
   clock skew, core_clk (ps)        34.46        34.46
   ===============================  ===========  ===========

The changed register's bits in the flow's extraction (``make eco2-endpoints``) and the worst
path into bit 0 before and after are in run q1; this run gave the same figures. Bit 0 went from
+241.97 to +113.44 ps of setup at SS and from +45.49 to +66.67 ps of hold at FF; bits 1 to 7
from +218.05 to +219.52 ps to +198.34 to +201.84 ps of setup. The ECO's 18 nets hold 137.6 um
of wire, against 13.0 um of the nine functional nets and the tie net in release 2.1.

.. table:: Spares in use (group ``middle_5``)

   ===================================  ==========================
   Instance                             Output net
   ===================================  ==========================
   ``spare_middle_5_nand2_0``           ``eco2_valid_bit1_n``
   ``spare_middle_5_nand2_1``           ``eco2_bit2_bit3_n``
   ``spare_middle_5_nor2_0``            ``eco2_low_ones``
   ``spare_middle_5_nor2_1``            ``eco2_bit4_bit5``
   ``spare_middle_5_oai21``             ``eco2_bit6_bit7_valid``
   ``spare_middle_5_ao22``              ``eco2_high_ones``
   ``spare_middle_5_inv``               ``eco2_bit0_n``
   ``spare_middle_5_aoi21``             ``eco2_bit0``
   ===================================  ==========================

Masks
=====

``make eco2-layers`` compares every layer of the ECO's GDS with release 2.1's GDS, whose SHA-256
it first checks against run p2; every cell below the top is the same, and the top's own shapes
differ on six layers, all of them the plan's::

    layer   name      kit layer         shapes_base  shapes_changed  top_shapes_-/+  instances_-/+  xor_polygons  xor_um2  differs  allowed
    19/0    M1        M1 drawing        5866900      5866908         0/0             17/25          0             0.0000   no       no
    20/0    M2        M2 drawing        2745398      2745473         29/53           28/79          52            0.3757   yes      yes
    21/0    V1        V1 drawing        8086560      8086568         0/0             17/25          42            0.0136   yes      yes
    25/0    V2        V2 drawing        987968       988011          0/0             11/54          65            0.0211   yes      yes
    30/0    M3        M3 drawing        1896509      1896662         10/64           15/114         64            0.5740   yes      yes
    35/0    V3        V3 drawing        341555       341611          0/0             4/60           64            0.0276   yes      yes
    40/0    M4        M4 drawing        668778       668863          4/33            4/60           31            2.0346   yes      yes
    45/0    V4        V4 drawing        213351       213351          0/0             0/0            0             0.0000   no       no
    gds_layers: PASS, 50 layers compared, 6 differ, all of them allowed (102 s)

The masks that the chip team orders for release 2.2 are therefore M2, M3, M4, V1, V2 and V3. M1
gains via instances whose M1 enclosures lie inside the pins, so its shapes merge to the same
mask.

Release run and further DRC draws
=================================

On the kept build of run q1, whose ECO DEF and GDS are byte for byte this build's, ``signoff
run signoff/tas_eco2.toml --release --out build/signoff/tas_eco2_release``::

    SIGNOFF PASS tas_eco2: 32 passed; not applicable: antenna, rebuilt

The release run ran at commit da9f147, before the change of 7239b2a, which reorders the
database's supply pins and changes no file that the sign-off command reads. Further draws of
the DRC deck, each restricted to drc with its own ``--seed`` and ``--out``:

.. table::

   ====  ===============  ==========================================  ========
   Seed  Windows          Markers in rules that stock blocks break    Time (s)
   ====  ===============  ==========================================  ========
   1     185 of 924       154,354 in 14 rules (release run)           2,279
   2     185 of 924       151,079 in 14 rules                         2,222
   3     185 of 924       154,884 in 14 rules                         2,234
   4     185 of 924       153,456 in 14 rules                         1,986
   ====  ===============  ==========================================  ========

Every draw passed. The window at x 381.5 to 399.3 um, y 98.6 to 106.9 um, which holds every
spare in use, the register and the ECO's wires, was among the drawn windows of each draw, read
from the windows' layouts in each run's folder.

Checks
======

The project's checks of release 2.1 ran as in run p2, with the proof of the routed tile
netlist equivalent, and the crossing tests at further seeds passed. On the ECO layout: flat
timing gave the tile +17.40 ps and the top +14.27 ps of setup (+14.23 ps in release 2.1), hold
+12.91 and +6.78 ps, and the accumulator loop +53.62 to +73.97 ps in all 32 lanes as in
release 2.1. The scan shift passed through 4 tile and 9 top chains with release 2.1's lengths
and polarities, the four-state run passed on the patched RTL and on the ECO netlist, and the
targets passed with the floorplan check counting the 8 spares in use apart (``top spares in
use: 8, 8 of them driving a net``) and every other spare on its tie net. The project's proof
found the ECO netlist equivalent to the patched RTL and release 2.1's netlist not equivalent to
it. The hand-off views were written and read back, and the LEF is release 2.1's.

Picture
=======

``runs/pictures/q3_top_eco2.png`` is the routed top with the spares in use marked and the
rerouted nets drawn, with an inset of the fix; ``runs/pictures/q3_eco2_area.png`` shows the
area around the fix.

Not run or not checked
======================

- The release run and the three further DRC draws ran on the kept build of run q1, not in
  this build's folder; the ECO's DEF and GDS are the same there byte for byte.
- CI (``.ci/run`` from a clean clone with an empty home) ran at commit da9f147 and passed in
  2,404 s, beside run q2, the release run and two DRC draws, which slowed it; commit 7239b2a
  changes only the ECO's routed database, which CI does not build.
- No mutant of the draw lands on the new limit; the fault entries and the hand mutants in the
  simulator of run q1 stand in for it.
- The flat timing of the checks reads the flow's extraction, as in release 2.1.
- A later commit moves the router's wiring check of the ECO's routed stage into a hook in
  ``tools/``. On the kept build of run q1 the ECO then gave the same DEF, GDS, netlist and
  parasitics byte for byte; no clean build ran at that commit.
