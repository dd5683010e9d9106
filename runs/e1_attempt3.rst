=========================================================================
Run e1, attempt 3: make signoff from an empty build stops at the ECO plan
=========================================================================

The first single ``make signoff`` from an empty build, in a fresh clone at commit 7455225
with ``build/`` a link to a new, empty folder, on a machine that had been replaced since the
ECO layout of run e1 was signed off. It built release 1.0, whose sign-off and checks passed,
and stopped 3,553 s in, at the first step of ECO 1::

    SIGNOFF PASS tas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff_check: PASS
      File "flow/tas_eco1/plan.py", line 246, in __init__
        from pysat.solvers import Cadical153
    ModuleNotFoundError: No module named 'pysat'

Cause: the new machine lacked the Python packages python-sat (the plan's proofs) and Pillow
(the ECO picture). The README named both as needed, but nothing checked for them before the
hour of release 1.0's layout and sign-off. Both were installed from the registry, and
``make signoff`` now runs ``make prerequisites`` first, which names a missing command or
package and stops (commit 35f5e8f; seen to stop with a Python that lacks them).

Release 1.0's figures in this build were those of run t8 to the digits recorded, and its
synthesized netlists, final DEF, netlist, SPEF and GDS of both levels, tile views and
hand-off views were the same byte for byte as those of the next clean build (run e1).
