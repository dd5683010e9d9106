======================
Lungwort-TAS releases
======================

Each release is built from its own commit. Release 2.0 takes the SNR offset of
release 1.1 into the RTL and moves the core clock to 1,200 MHz, with the same
outline, pins and port timing in cycles as release 1.1. Release 2.1 is release
2.0 with spare cells in both levels, and release 2.2 is release 2.1 with a
metal-only fix built from those spares (ECO 2).

=======  =========  ===  ======================================
Release  Commit     Run  Core clock
=======  =========  ===  ======================================
1.0      cd93fbd    t8   1,120 MHz
1.1      35f5e8f    e1   1,120 MHz, ECO 1 on the layout of 1.0
2.0      64dd92f    s3   1,200 MHz, ECO 1 in the RTL
2.1      093e5c4    p2   1,200 MHz, spare cells in both levels
2.2      7239b2a    q3   1,200 MHz, ECO 2 on the layout of 2.1
=======  =========  ===  ======================================

Releases 1.0 and 1.1 are rebuilt from a checkout of their commit in a clone
that stands alone, with ``build/`` empty, by ``make signoff``. Their testbench
is that of release 1.0, so beside the locked testbench of release 2.0 the
sign-off command's lock check fails on two files, while in a clone that stands
alone that check does not apply. Runs t8 and e1 hold the figures and the file
hashes to compare a rebuild with. Release 2.0 is rebuilt the same way from its
commit, and run s3 holds its figures and hashes. Release 2.1 is rebuilt the same
way from its commit, with run p2; release 2.2's ``make signoff`` rebuilds it
first and compares it with run p2 before it applies ECO 2.

Release 2.2
===========

Release 2.2 limits ``dec_snr`` to 0 and 254, so that code 255, which the MAC's rate selection
reads as no estimate, never appears on a decision. With index 63 ``dec_snr`` stays 0. Every
other port, register and cycle, the latency of 539 cycles in the sustained workload and the
throughput are those of release 2.1. The fix is ECO 2, a metal-only change of the routed top
of release 2.1: eight spare gates of group ``middle_5`` clear bit 0 of the decision SNR
register's next state when ``in_valid`` and bits 7 to 1 are set (Lungwort-TAS specification,
section ECO 2). No cell was added, removed, moved or resized, 18 nets were routed again on
M2 to M4 with every other net held, and the tiles are those of release 2.1.

The RTL, model and testbench of release 2.1 stay in ``rtl/``, ``model/``, ``tb/`` and
``tests/``; ``eco/`` holds the changes as patches, which the build applies to a copy in
``build/tas_eco2/source``. The sign-off configuration ``signoff/tas_eco2.toml`` includes the
locked limits of the top, freezes the ports, pins and their order, the outline, the clock
tree, the base layers and every layer from V4 up against the routed top of release 2.1, and
holds the ECO's figures to its goals.

One ``make signoff`` from a clean checkout at commit 7239b2a (run q3) built release 2.1,
matched it with run p2 by SHA-256, applied ECO 2, and gave SIGNOFF PASS for ``tas_tile``,
``tas`` and ``tas_eco2``; the project's checks passed on the ECO layout, and its hand-off views
were written and read back. ``signoff run --release`` passed on ``tas_eco2`` on the same
layout, and three further DRC draws passed. Run q2, the first clean build, stopped at its last
step on the order of the supply pins in the ECO's hand-off LEF, which commit 7239b2a fixed.

Masks
-----

The fix changes six masks of the top: M2, M3, M4, V1, V2 and V3. Every base layer, V0, M1, V4
to V8, M5 to M9 and the tile's layout are those of release 2.1 (``make eco2-layers``, an exact
comparison of every GDS layer with release 2.1's GDS).

Rebuild
-------

From a checkout of commit 7239b2a, with ``build/`` empty, ``make signoff``. It stops before
the ECO if the rebuilt release 2.1 differs from run p2. Run q3 gives the figures and the
SHA-256 of the views to compare a rebuild with.

Views
-----

The ECO's views are written into ``build/handoff_eco2/`` as those of release 2.1 are, and
read back. ``tas.lef`` is release 2.1's byte for byte, as are the tile's netlist and
parasitics. The GDS, the top's netlist and parasitics, the timing models (by at most 1.22 ps)
and the constraints (another reference flop for the same port delays) differ; the
integration notes give the changes.

Limitations
-----------

Those of release 2.1 below stand, and:

- The RTL of release 2.2 exists only as release 2.1's with ``eco/rtl.patch``; a later release
  that changes the RTL should fold it in, as release 2.0 folded ECO 1.
- The mutant check of ``tas_eco2`` leaves survivor 9, ``u_snr_offset.out_hyp[5]`` held at 1
  while ``in_valid`` is low, which changes ``dec_hyp`` only between decisions, where the
  interface gives it no value; no test was added (run q1). No mutant of the draw lands on
  the new limit; two fault entries plant the old limit and a limit of 253, and each fails the
  bench.
- A free tie cell of a spare group counts as an added cell in the sign-off command, so a
  later fix that needs a constant has to take it from a tied gate input or a functional net.
- CI runs the coverage and mutant checks of the ECO's patched copy in place of those of the
  released top, whose RTL and testbench are frozen; the released top's last results are
  those of run p2.

Open items
----------

None. There is no ``signoff/pending``.

Release 2.1
===========

Release 2.1 is release 2.0 with spare cells designed into both levels, so that a fix of
function found after the chip's base layers are made can be a metal-only change. Nothing
else changed: the RTL, function, testbench, clocks and modes, outline, pins and pin order,
the cycle at which every port moves and the scan chains are those of release 2.0, and the
hand-off LEF is release 2.0's byte for byte. It is a drop-in for release 2.0. One ``make
signoff`` from a clean checkout at commit 093e5c4 (run p2) gave SIGNOFF PASS for
``tas_tile`` and ``tas``, the project's checks passed, and the hand-off views were written and
read back. ``signoff run --release`` passed on both levels on the same layouts.

Each tile holds 14 spare groups (196 cells, 21.6 um2) and the top's own logic 35 (525
cells, 66.9 um2): 147 groups and 2,093 cells in the macro. The Lungwort-TAS specification,
section Spare cells, gives the mix, the scheme of the spare flops, the reach of each class of
path and the places; the integration notes give the summary by region and what a metal-only
fix may change. ``make spare-table`` lists every spare and the free tracks around each group
from the routed DEFs, and ``make spare-pictures`` draws both levels with the groups marked.

Spare flops are off the scan chains and clocked by the free-running clock of their domain,
so the chains have the lengths and output polarities of release 2.0, and the chip's scan
patterns of release 2.0 still fit. A spare flop taken into use by a later fix is not tested
by the chains.

Rebuild
-------

From a checkout of commit 093e5c4, with ``build/`` empty, ``make signoff``. Run p2 gives
the figures, and the SHA-256 of the views to compare a rebuild with.

Views
-----

The files and corners are those of release 1.0 below, in ``build/handoff/``. ``tas.lef`` is
release 2.0's byte for byte. Every other view is new: the netlists and GDS hold the spare
cells, and the timing models, parasitics and constraints follow the new layouts.

Limitations
-----------

Those of release 2.0 below stand, and:

- A spare flop taken into use by a metal-only fix is off the scan chains, so no chain tests
  it; the fix's test plan has to cover it by function.
- Endpoints with under about 32 ps of flat setup slack cannot take an added gate at 833.3 ps,
  so a fix there needs new base layers: in release 2.1, 59 of the tile's lane pipeline
  endpoints and 3 of its compare's, and at the top 3 row-merge endpoints, 2 ingest registers
  and 1 of the sequencer (run p1's layout d, flow's extraction). Within
  reach of a group lie 74% of the lane pipeline's endpoints, 64% of the compare's, 33% of
  the ingest's, 81% of the output ports and 90% to 100% of every other class (run p1).
- The tile's northmost 17 um holds 37 lane endpoints above 100 ps that no spare group
  reaches (run p1).
- The top's setup margin fell from +40.6 to +21.0 ps, and the worst setup into an SRAM
  from +103.0 to +50.3 ps, which is what the real memory's input timing may use.
- The free tracks that ``make spare-table`` counts run free across a group's whole window;
  spacing to neighbouring wires is not checked.
- The bad-input trials of the scan shift check and of the flow's constraint check ran on
  databases of release 2.0 with spares added in a scratch build (run p1).

Open items
----------

None. There is no ``signoff/pending``.

Release 2.0
===========

Release 2.0 is the function of release 1.1 at 1,200 MHz. The SNR offset stage of release
1.1 is part of the RTL, ``core_clk`` is constrained at 833.3 ps instead of 892.8 ps, and the
testbench of release 1.1 is frozen. The outline, the pins and their order, the port budgets
in absolute time and the cycle at which every port moves are those of release 1.1, so the
macro is a drop-in for it. One ``make signoff`` from a clean checkout at commit 64dd92f
(run s3) gave SIGNOFF PASS for ``tas_tile`` and ``tas``, the project's checks passed, and
the hand-off views were written and read back. ``signoff run --release`` passed on both
levels on the same layouts.

The RTL did not change beyond the fold. The layout did: the tile's placed repair gives
spare slack back for power to stay under the SLVT cap, the tag queue's first two stages
are fenced along the request's path, the pins are drawn from release 1.1's LEF, and the
routed tile mends an input that lost its buffer (runs s1 and s2).

Rebuild
-------

From a checkout of commit 64dd92f, with ``build/`` empty, ``make signoff``. Run s3 gives
the figures, and the SHA-256 of the views to compare a rebuild with.

Views
-----

The files and corners are those of release 1.0 below, in ``build/handoff/``. Against
release 1.1, ``tas.lef`` has the same size, pin names, layers, shapes and order, which
``make handoff-check`` compares; run s3 lists what else differs in it. Every other view
is new.

Limitations
-----------

Those of release 1.0 below stand, with the worst setup slack into an SRAM +103.0 ps at SS
and the worst hold slack +21.7 ps at FF, and:

- The mutant draws leave four survivors in the tile and three at the top, each traced in
  run m1; the testbench is frozen, so none got a new test.
- The sign-off bench runs each test at one seed; ``make bench-seeds`` runs the crossing
  tests at 16 further seeds in the simulator.

Open items
----------

None. There is no ``signoff/pending``.

Release 1.0
===========

Release 1.0 of ``tas`` is the layout built from a clean checkout at commit
cd93fbd in run t8. Both levels pass the sign-off command (SIGNOFF PASS for
``tas_tile`` and ``tas``) and its release bars, and the project's own checks
pass on the same layouts. Release 1.1 (below) was built on its databases.

Rebuild
-------

From a checkout of the release commit, with ``build/`` empty:

.. code-block:: sh

   make signoff

It builds both levels to GDS, runs the sign-off command on each, the project's
checks, and writes and reads back the hand-off views in ``build/handoff/``. On
15 cores it took 32 minutes in run t8. ``make tas-handoff`` alone rewrites the
views from the routed databases.

Views
-----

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
-----------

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
----------

None. There is no ``signoff/pending`` and no ``tb/pending``.

Release 1.1
===========

Release 1.1 is ECO 1: the register ``SNR_OFFSET`` at 0xC0 and a register stage
that adds it to the effective SNR, with the decision one cycle later (533 cycles
idle, 539 in the sustained workload, 541 at worst). The interface document and
the section below give the change. It was applied as a functional ECO to the
routed top of release 1.0, and run e1 records it. The tiles, SRAMs, pins,
outline and grid are those of release 1.0.

How ECO 1 was applied
---------------------

ECO 1 added ``SNR_OFFSET`` and the offset stage to the routed top of release
1.0. Up to commit 1118eb1 the RTL, testbench and model changes were patches in
``eco/``, which the build applied to a copy, so that release 1.0 still built
from the same checkout. The tiles, the SRAMs, the pins, the outline and the grid
did not change, and the tile views of release 1.0 were reused. Release 2.0 takes
the change into the RTL itself.

ECO plan
~~~~~~~~

The released and the patched RTL are synthesized alike. A register input,
output port or macro input of the patched netlist whose logic differs from the
released one is an endpoint of the patch: a signature over 65,536 random
patterns tells most of them apart, and a SAT proof over the two netlists settles
every endpoint and every reused net that the signatures call equal. The cone of
each endpoint is copied from the patched netlist down to registers, ports, macro
outputs and nets that the released netlist already holds, and the logic that it
replaces is removed once it drives nothing.

.. table:: Endpoints of ECO 1

   ==========================================  =====  ========================================
   Endpoints                                   Count  Change
   ==========================================  =====  ========================================
   ``u_snr_offset`` decision registers         23     new decision register
   ``u_snr_offset.offset``                     8      copy of the offset beside the add
   ``u_definitions.snr_offset``                8      copy of the offset that the bus reads
   ``dec_valid``, ``dec_hyp``, ``dec_snr``,    23     driven by the new decision register
   ``dec_tag``
   ``u_bridge.u_core.read_data[7:0]``          8      read-back of the offset
   ``address_error``, ``address_valid``,       3      0xC0 decoded as mapped
   ``ahb_hresp`` of ``u_bridge.u_fabric``
   ``u_definitions.written_valid``             1      no update word for word 48
   ==========================================  =====  ========================================

The offset is read back through ``read_data`` of the bridge's core half, beside
the definitions' read register, whose read mux stays as it is. Put into that
mux, the patched synthesis rebuilt the mux for eight bits, and the patch grew
from 149 to 369 cells.

The patch adds 169 cells (39 scan flops and 130 gates) and removes 47 gates.
The bridge, the sequencer strip and the east strip are placement regions of the
floorplan, and the legalizer keeps out every cell that is not in a region's
group, so a new cell that lands in a region joins its group. The offset stage
and the gates that feed only it (90 cells) go to the east strip, at least 10 um
east of the tiles and level with the middle channel, because the first microns
beside the tiles carry the wires that turn out of the channel round the tiles'
corners. A gate that also feeds the west stays west, so that no path crosses
the block twice. The other new gates go to the side of the tiles nearer their
neighbours. Each new flop takes the clock leaf and the scan enable of the
nearest released flop on the same ungated clock. The 8 flops of the read-back
copy join the chain of the nearest released flop in the sequencer strip, and
the 31 flops of the offset stage that of the nearest one in the east strip.

Only the write of the offset crosses the block: the eight data bits and the
write enable, 300 to 420 um from the bridge to the offset stage. A released net
that gains a load in the east strip gets a buffer of its own beside it in the
west (10 nets), so that its route there stays as it was and only the new net
crosses. The repairs buffer the crossing nets at the slow corner's slew limit,
about one buffer for every 20 to 30 um, and the repair of setup and hold of the
new logic adds a few more. This gives the allowance of 300 repair cells below.

The first attempt (run e1, attempt 1) kept a single offset register and placed
the offset stage in the mouth of the middle channel, because the legalizer
kept the new cells out of the east strip. With the regions joined, a single
register beside the definitions routed clean but missed setup by 158 ps on the
add, whose offset then crossed the block in the same cycle, and a single
register in the east strip needed 17 crossing nets, which the router could not
fit through the mouth of the channel. The second copy keeps the interface rule
as it was, since both copies are loaded at the same edge.

ECO targets
~~~~~~~~~~~

The sign-off command judges these as goals on the ECO layout against the routed
database of release 1.0. The allowance of 300 repair cells was fixed before the
first ECO run, on the plan of 149 cells (a bound of 449), and the bound follows
the revised plan's 169 cells.

=================  ===========  ==================================================
Figure             Bound        Derivation
=================  ===========  ==================================================
``cells_moved``    at most 0    no released cell moves
``cells_removed``  at most 47   the gates of the replaced logic (fill and taps are
                                not counted)
``cells_added``    at most 469  169 cells of the patch and 300 repair cells,
                                the buffers of the released nets among them
``nets_rerouted``  recorded     the router also rewires neighbouring nets
=================  ===========  ==================================================

Views
-----

At commit 35f5e8f ``make eco1-handoff`` wrote the views into
``build/handoff_eco1/`` from the ECO database, with the same files and corners
as release 1.0, and ``make eco1-handoff-check`` read each back. ``tas.lef``, ``tas_tile.v`` and
``tas_tile.spef`` are those of release 1.0 byte for byte. ``tas.gds``, ``tas.v``,
the top's Liberty and SPEF at each corner and the resolved SDC of each mode are
new.

Sign-off
--------

``tas_eco1`` had its own configuration, ``signoff/tas_eco1.toml``, with the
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
