==================================================
q1: ECO 2 on the kept build of release 2.1 (run p2)
==================================================

ECO 2 limits ``dec_snr`` to 254 as a metal-only fix on the routed top of release 2.1
(Lungwort-TAS specification, section ECO 2). Its stages ran on a copy of the build of run p2,
whose ``tas/final.def``, ``tas/final.gds`` and ``tas_tile/final.gds`` passed the base check
against the SHA-256 sums of run p2 (``make eco2-base``). The whole ECO, from the edit to the
GDS, takes about a minute.

Plan
====

``make eco2-query`` read the cone of every bit of ``u_snr_offset.out_snr`` from the routed
database of release 2.1. Synthesis had merged the limit, the hold on ``in_valid`` and the
synchronous reset into one gate per bit (``INVx1`` after an ``AO221x1`` for bits 1 to 7, a
``NOR2x1`` for bit 0), so no net carries the limited value ahead of the hold, and the fix
includes ``in_valid``. The connections (``flow/tas_eco2/plan.txt``), the list of spares in use
and the goals (``cells_*`` at most 0) were written before the first ECO run. The first plan
had 19 nets and took the group's free ``TIEHIx1`` for the ``oai21``'s ``B`` input.

Attempt 1, with the group's free tie cell, failed the goals check and has its own record,
`q1 attempt 1 <q1_attempt1.rst>`_. The plan that follows has 18 nets and no tie cell.

Attempt 2
=========

The edit checked the driver and every load of the nine nets that the plan reads, connected 26
pins and destroyed the wires of 18 nets. The scratch session held 14,792 nets as special
wiring and routed the 18 on M2 to M4 in 7 s with no violation. The splice checked the other
15,266 nets, the components, pins and special nets against release 2.1, and wrote the DEF that
the final stage then wrote back byte for byte::

    ECO 2 route: 14792 nets held as special wiring, 18 to route
    splice: 18 nets routed, 15284 nets of release 2.1 checked
    splice: wire of the ECO's nets 13.0 um in release 2.1, 137.6 um after

The router reported no violation at the end of its detailed route, and its wiring check on the
spliced database found no open, dead end or ring.

.. table:: The changed register's bits, flow's extraction (``make eco2-endpoints``), ps

   ====  ====================  ====================  ===================  ===================
   Bit   Setup SS, release     Setup SS, ECO         Hold FF, release     Hold FF, ECO
   ====  ====================  ====================  ===================  ===================
   0     +241.97               +113.44               +45.49               +66.67
   1     +218.34               +198.34               +47.62               +56.38
   2     +218.24               +199.19               +65.17               +73.84
   3     +219.03               +201.53               +47.04               +54.16
   4     +218.05               +199.06               +47.49               +55.22
   5     +218.88               +201.84               +49.61               +56.06
   6     +218.22               +198.78               +47.26               +55.45
   7     +219.52               +199.71               +47.09               +55.62
   ====  ====================  ====================  ===================  ===================

The worst path into bit 0 starts at the core reset synchronizer, as in release 2.1, and now
ends through the spares::

     8   10.8   41.3   54.8  660.7 ^ rebuffer1213/Y (BUFx5_ASAP7_75t_R)
     ...
     8    5.3   35.9   39.7  946.4 ^ _11603_/Y (AO21x2_ASAP7_75t_SL)
     2    3.7   46.8   38.1  984.5 ^ _11615_/Y (AO221x1_ASAP7_75t_SL)
     1    0.6   21.9   26.4 1011.0 v spare_middle_5_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     1    1.1   21.1   47.1 1058.1 v spare_middle_5_ao22/Y (AO22x1_ASAP7_75t_R)
     1    2.4   46.1   31.6 1089.7 ^ spare_middle_5_aoi21/Y (AOI21x1_ASAP7_75t_R)
                             113.4   slack (MET)

Bit 0 lost 128.5 ps, of which the three spare gates' stages take 105 ps and the wires the
rest, against the 135 ps that the reach rule foretold for three levels and a spare about
11 um off the path.

Record run
==========

``signoff run signoff/tas_eco2.toml --record`` on this layout, with the patched RTL,
testbench and model, wrote the 16 rows of ``tas_eco2`` to ``runs/signoff.csv``::

    PASS  frozen       18 of 18 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 315 s
    PASS  bench        16 of 16 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 342 s
    figures: ... power_mw=169.93 period_ns=0.8333 setup_slack_ns=0.021225 hold_slack_ns=0.00855 ...
    SIGNOFF PASS tas_eco2: 31 passed; not applicable: antenna, rebuilt, record

The goals read ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0
and ``nets_rerouted`` 18. The mutant check passed with survivors 7, 9, 24 and 95. Survivor 9
holds ``u_snr_offset.out_hyp[5]`` at 1 while ``in_valid`` is low, which changes ``dec_hyp``
only in cycles without ``dec_valid``, where the interface gives it no value. It lies in the
module that the fix changes but not in the new limit, and no test was added for it, since a
test would have to ask for more than the interface specifies. The others are survivors of
release 2.1 (run m1). No mutant of the draw lands on the new limit; the two fault entries
stand in for that, and eight hand mutants of the limit in the simulator were each caught.

Checks and trials
=================

On this layout, before the clean build: ``make eco2-checks`` (flat timing, scan shift through
4 tile and 9 top chains with the lengths and polarities of release 2.1, the four-state run and
the targets with the spares in use counted apart) passed once the target check passed the list
of spares in use to the floorplan check; its first run missed on the eight spares. ``make
eco2-equiv`` reported the ECO netlist equivalent to the patched RTL and ``make
eco2-equiv-base`` release 2.1's netlist not equivalent, as required. Outside CI, ``make
eco2-tie-trial`` moved ``spare_middle_5_xor2/A`` off its tie net in a copy of the ECO's DEF
and the floorplan check failed on it (``faults: spare_middle_5_xor2/A on _00001_``), and
``make eco2-layers-trial`` added a box on M1 and one on M3 to a copy of the GDS, and the layer
comparison failed on M1 alone. ``make eco2-plan-trial`` gave the edit a plan that names
another driver for bit 0's next state, and the edit stopped::

    ECO 2 edit: _06430_ is driven by {_11606_/Y NOR2x1_ASAP7_75t_L}, not by _11605_/Y NOR2x1_ASAP7_75t_L

The testbench of release 2.2 fails on the RTL of release 2.1 in the simulator: in the tests
vectors, collisions, core_reset, extremes and offset, the check against code 255 fires.
