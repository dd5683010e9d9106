=========================
Lungwort-TAS release 1.0
=========================

Release 1.0 of ``tas`` is the layout built from a clean checkout at commit
cd93fbd in run t8. Both levels pass the sign-off command (SIGNOFF PASS for
``tas_tile`` and ``tas``) and its release bars, and the project's own checks
pass on the same layouts. Later commits leave every input of its stages as it
was, so ``make`` rebuilds none of them, and release 1.1 (below) is built on its
databases.

Rebuild
=======

From a checkout of the release commit, with ``build/`` empty:

.. code-block:: sh

   make signoff

It builds both levels to GDS, runs the sign-off command on each, the project's
checks, and writes and reads back the hand-off views in ``build/handoff/``. On
15 cores it took 32 minutes in run t8. ``make tas-handoff`` alone rewrites the
views from the routed databases.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - GDS
     - ``tas.gds``, with the tile layout merged in and the SRAM cell empty
   * - LEF
     - ``tas.lef``
   * - Netlists
     - ``tas.v`` and ``tas_tile.v``, after routing
   * - Timing models
     - ``tas_slow.lib`` (SS, 0.63 V, 100 C), ``tas_typical.lib`` (TT, 0.7 V,
       25 C) and ``tas_fast.lib`` (FF, 0.77 V, 0 C), mode ``func``
   * - Parasitics
     - ``tas_slow.spef``, ``tas_typical.spef``, ``tas_fast.spef`` and
       ``tas_tile.spef`` for each tile instance
   * - Constraints
     - ``tas_func.sdc`` and ``tas_shift.sdc``, resolved on the routed layout

The Lungwort-TAS integration notes give the outline, pins, clocks, resets,
scan chains, power and the SRAM's place in the macro.

Limitations
===========

- The SRAM ``fakeram_256x128`` has a typical-only timing view (0.7 V, 25 C),
  derated by 10% at SS and FF, so timing, power and IR drop through it are
  estimates. The worst setup slack into an SRAM is +99.5 ps at SS and the worst
  hold slack +22.0 ps at FF.
- The SRAM has no layout in the kit. Its cell is empty in the GDS, and the chip
  team must place the real memory there.
- ASAP7 has no LVS deck. The sign-off command traces the GDS's metal and vias to
  the cells' pins and extracts no devices.
- The sign-off command's DRC deck checks a sample of the die's windows in each
  run, and does not judge 14 rule classes at the top (11 in the tile) that stock
  blocks break too. Run t8 records the windows of each further draw.
- The mutant check passes its quotas with four survivors in the tile's draw and
  two in the top's. Each is shown in run m1 to change no port under any input
  that the specification allows.
- The sign-off command settles 531 of the tile's 6,574 compare points by random
  cycles. The project's own proof of the routed tile netlist against the RTL
  covers every point with ``scan_en`` low.

Open items
==========

None. There is no ``signoff/pending`` and no ``tb/pending``.

Release 1.1
===========

Release 1.1 is ECO 1: the register ``SNR_OFFSET`` at 0xC0 and a register stage
that adds it to the effective SNR, with the decision one cycle later (533 cycles
idle, 539 in the sustained workload, 541 at worst). The interface document and
the specification, section ECO 1, give the change. It was applied as a
functional ECO to the routed top of release 1.0, and run e1 records it. The
tiles, SRAMs, pins, outline and grid are those of release 1.0.

Views
-----

``make eco1-handoff`` writes the views into ``build/handoff_eco1/`` from the ECO
database, with the same files and corners as release 1.0, and
``make eco1-handoff-check`` reads each back. ``tas.lef``, ``tas_tile.v`` and
``tas_tile.spef`` are those of release 1.0 byte for byte. ``tas.gds``, ``tas.v``,
the top's Liberty and SPEF at each corner and the resolved SDC of each mode are
new.

Sign-off
--------

``tas_eco1`` has its own configuration, ``signoff/tas_eco1.toml``, with the
locked limits of the top, the patched RTL and testbench, the database of release
1.0 as its frozen start (ports, pins, pin order, outline and placement, the 47
removed gates excepted) and the ECO's goals. On the layout of run e1 it passed
whole (SIGNOFF PASS, 30 checks) and with ``--release``. The project's checks
(flat timing with the 32-lane accumulator table, scan shift through every
chain, the four-state run, the targets) and the proof of the ECO netlist against
the patched RTL passed on it. One ``make signoff`` from an empty build at commit
35f5e8f built release 1.0, applied ECO 1 and ran all of these again in one run
(6,220 s): SIGNOFF PASS on ``tas_tile``, ``tas`` and ``tas_eco1`` with every
recorded figure unchanged, and ``--release`` passed on that layout too (run e1).

Limitations
-----------

Those of release 1.0 stand, and:

- The ECO's mutant draw in the clean build of run e1 left a survivor that earlier
  draws did not hold, tile 6's key compare held at 1; run m1 traces it by reading
  the RTL to change no port, and no proof was run for it.
- The proof of the ECO netlist runs with the checker's rule on clock control
  off, so glitches and crossings are left to the sign-off command's crossing
  check and to the testbench.
- Chains 0 and 3 of the top are 8 and 31 flops longer, and chain 3 now shifts
  out inverted (integration notes, Scan).

Open items
----------

None. There is no ``signoff/pending``.
