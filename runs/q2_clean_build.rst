=====================================================================
q2: first clean build of release 2.2, stopped at the hand-off LEF
=====================================================================

A fresh clone at commit da9f147, with ``build/`` linked to a new, empty folder, ran one
``make signoff`` on 15 cores with 8 layout threads, beside CI, the release run and the DRC
draws of run q1 on the kept build. It exited 2 after 8,265 s, at its last step::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff_check: PASS
    splice: 18 nets routed, 15284 nets of release 2.1 checked
    SIGNOFF PASS tas_eco2: 32 passed; not applicable: antenna, rebuilt
    eco2_scan_chains: PASS, 9 chains of the top with release 2.1's lengths and polarities
    equivalence: equivalent, as required
    equivalence: not equivalent, as required
    gds_layers: PASS, 50 layers compared, 6 differ, all of them allowed (84 s)
    handoff_check: PASS
    handoff lef: FAIL, differs from release 2.1

The rebuilt release 2.1 matched run p2 (``tas/final.def`` 5bb1233b57fc8cd3, ``tas/final.gds``
bdf239f7d26cced5, ``tas_tile/final.gds`` 27375c1b37d541cf), and the ECO's DEF, GDS, netlist and
parasitics were byte for byte those of run q1's kept build (``tas_eco2/final.def``
29892b50d2f4123f, ``final.gds`` 7fda87992fc6b1f2).

The ECO's hand-off LEF held the same pins and shapes as release 2.1's but listed ``VDD`` and
``VSS`` first. A DEF lists the supply pins ahead of the signal pins, and the routed database of
the ECO is read from its spliced DEF, so its supply pins came first, while the database of
release 2.1 made them after the signal pins at the grid stage. The abstract is written in the
database's order. The ECO's database now makes the two supply pins again after reading the DEF
(commit 7239b2a). Its DEF, GDS, netlist and parasitics stay byte for byte the same, and the LEF
written from it on the kept build is release 2.1's (573791f2af413bf0). Run q3 is the clean
build at that commit.
