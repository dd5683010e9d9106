=================================================
q1, attempt 1: a spare tie cell counts as added
=================================================

The first plan ran on the kept build of run p2 from stage scripts that were not yet
committed; the plan was changed before commit f037e97. It routed 19 nets with no violation,
and a run of the sign-off command restricted to the layout checks (frozen, goals, routing,
placement, slack, electrical, parasitics, clocks) passed all but its goals check::

    PASS  frozen       18 of 18 items passed, 189 s
    FAIL  goals        6 of 9 items passed, 0 s
            fail cells_added: 1 (at most 0)

Release 2.1 writes a free tie cell with no pins (``TIEHIx1_ASAP7_75t_L
spare_middle_5_tiehi ();``), and the command counts a cell written so as a physical cell, so
the same cell with its output wired counts as added. The ``oai21`` now takes ``in_valid``
(``_05064_``) in place of the constant: its output, ``D[6] & D[7] | ~in_valid``, is high
without ``in_valid``, which the other half of the and term clears. The plan has 18 nets and no
tie cell, and ``nets_rerouted`` is bounded at 18. The integration notes say this for later
fixes (DR-42).
