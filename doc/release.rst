=========================
Lungwort-TAS release 1.0
=========================

Release 1.0 of ``tas`` is the layout built from a clean checkout at commit
cd93fbd in run t8. Both levels pass the sign-off command (SIGNOFF PASS for
``tas_tile`` and ``tas``) and its release bars, and the project's own checks
pass on the same layouts. Later commits change only documents and run records,
and ``make`` rebuilds nothing from them.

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

Release 1.1, not released
=========================

Release 1.1 is ECO 1: the register ``SNR_OFFSET`` at 0xC0 and a register stage
that adds it to the effective SNR, with the decision one cycle later (533 cycles
idle, 539 in the sustained workload, 541 at worst). The interface document and
the specification, section ECO 1, give the change. Its patches in ``eco/`` pass
the sign-off command's function checks on the patched copy, but the ECO layout
does not close yet (run e1), so no view of release 1.1 is written and the views
above stay those of release 1.0.

Open items of release 1.1, each in ``signoff/pending``:

* the ECO layout: 65 routing violations at the east mouth of the middle channel
  and a setup miss on the nets that carry the offset across the die;
* every check of ``tas_eco1`` that needs that layout, the project's checks and
  proof on it, and the hand-off views written from it.
