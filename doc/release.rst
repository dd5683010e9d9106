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

Release 2.3 is in progress on the mainline and is not yet signed off. It is to
recover power at 1,200 MHz as a drop-in for release 2.2, with clock gates on the
SRAM clocks, a gate at the clock root of each tile, gates on top registers that
are seldom loaded, recovery of cell sizes and thresholds, and work on the top's
clock tree. Its RTL, model and testbench start from those of release 2.2, with
ECO 2 folded in.

A release is rebuilt from a checkout of its commit in a clone that stands alone,
with an empty build folder that no other clone uses, by ``make signoff``. The
run in the table holds the figures and the file hashes to compare a rebuild
with. The testbench of releases 1.0 and 1.1 is that of release 1.0, so beside
the locked testbench of a later release the sign-off command's lock check fails,
while in a clone that stands alone that check does not apply. For release 2.2,
``make signoff`` first rebuilds release 2.1 and checks it against the SHA-256 of
run p2, then applies ECO 2 (see Release 2.2, Rebuild).

Release 2.2
===========

Release 2.2 limits ``dec_snr`` to 0 and 254, so that code 255, which the MAC's rate selection
reads as no estimate, never appears on a decision. With index 63 ``dec_snr`` stays 0 and the
offset is not applied. Every other port, register and cycle, the latency of 539 cycles in
the sustained workload and the throughput are those of release 2.1. The fix is ECO 2, a
metal-only change of the routed top of release 2.1: eight spare gates of group
``middle_5`` clear bit 0 of the decision SNR register's next state when ``in_valid`` and
bits 7 to 1 are set. No cell was added, removed, moved or resized, 18 nets were routed
again on M2 to M4 with every other net held, and the tiles are those of release 2.1.

One ``make signoff`` from a clean checkout at commit 7239b2a (run q3) built release 2.1,
matched it with run p2 by SHA-256, applied ECO 2, and gave SIGNOFF PASS for ``tas_tile``,
``tas`` and ``tas_eco2``, the top of release 2.2 in that checkout. The project's checks
passed on the ECO layout, and its hand-off views were written and read back.
``signoff run --release`` passed on ``tas_eco2`` on the same layout, and three further DRC
draws passed. Run q2, the first clean build, stopped at its last step on the order of the
supply pins in the ECO's hand-off LEF, which commit 7239b2a fixed.

How ECO 2 was applied
---------------------

The base layers of release 2.1 were taken as made, so the fix could only rewire spare cells
that release 2.1 had placed. The RTL change is one line of ``tas_snr_offset``, in which a
sum of 255 or more gives 254. Up to commit 4b61ae4 the RTL, model and testbench of release
2.1 stayed as released, and ``eco/`` held the changes as patches, which the build applied
to a copy in ``build/tas_eco2/source``. The configuration ``signoff/tas_eco2.toml`` took
the locked limits of the top, froze the ports, pins and their order, the outline, the clock
tree, the base layers and every layer from V4 up against the routed top of release 2.1, and
held the ECO's figures to its goals. Commit 4d8601f folded the patches into the RTL, model
and testbench, so the RTL of release 2.2 no longer exists only as patches, and CI again
runs the coverage and mutant checks of the top itself instead of those of the patched copy.

Logic of release 2.1
~~~~~~~~~~~~~~~~~~~~

The bits of the decision SNR register (``u_snr_offset.out_snr``) are scan flops with an
inverted output (``SDFHx1``), and synthesis merged the limit, the hold on ``in_valid`` and
the synchronous reset into one and-or gate per bit. No net of the routed netlist carries
the limited value ahead of the hold. The ``D`` net of each bit is

.. code-block:: none

   D[i] = reset ? 0 : in_valid ? limited[i] : Q[i]

so a fix on the ``D`` nets alone would clear bit 0 of a held 255, which the RTL of release
2.2 keeps while ``in_valid`` is low. The new logic therefore includes ``in_valid``:

.. code-block:: none

   D0' = D[0] & ~(in_valid & D[1] & D[2] & ... & D[7])

With ``in_valid`` low the term is 0 and every bit holds, 255 included. In reset ``D[0]`` is
0. With ``in_valid`` high ``D`` is the limited value of release 2.1, which is 255 only when
every bit is set, and then bit 0 is cleared. The fix reads these nets of the routed netlist
of release 2.1:

.. list-table:: Nets of release 2.1 that the fix reads
   :header-rows: 1
   :widths: 14 36 50

   * - Net
     - Driver
     - Value
   * - ``_06430_``
     - ``_11606_`` (``NOR2x1_ASAP7_75t_L``)
     - ``D[0]``, which loses the register to the new logic
   * - ``_05064_``
     - ``_10247_`` (``INVx1_ASAP7_75t_R``)
     - ``in_valid`` of the offset stage
   * - ``_06432_``, ``_06435_``, ``_06437_``
     - ``_11608_``, ``_11611_``, ``_11613_`` (``INVx1_ASAP7_75t_SL``)
     - ``D[1]``, ``D[2]``, ``D[3]``
   * - ``_06439_``, ``_06441_``, ``_06444_``, ``_06446_``
     - ``_11615_``, ``_11617_``, ``_11620_``, ``_11622_`` (``AO221x1_ASAP7_75t_SL``)
     - inverted ``D[4]`` to ``D[7]``, each ahead of its bit's output inverter

Spare gates
~~~~~~~~~~~

The register bits sit at x = 394 to 397 um, y = 103 to 106 um, at the east mouth of the
middle channel. Group ``middle_5`` lies 9 to 13 um west of them and group ``east_2`` 16 to
18 um east, so ``middle_5`` builds the whole fix. Release 2.1 writes a free tie cell with no
pins, so the sign-off command would count one taken into use as an added cell. The fix
therefore takes no constant. The ``ao22``'s ``B1`` and ``B2`` stay on the group's tie net,
and the ``oai21`` takes ``in_valid`` in place of a constant high. Its output is then high
without ``in_valid``, which the ``nor2_0`` half of the and term clears.

.. list-table:: Spares in use (group ``middle_5``)
   :header-rows: 1
   :widths: 24 34 26 16

   * - Instance
     - Inputs
     - Output net
     - Distance (um)
   * - ``spare_middle_5_nand2_0``
     - ``_05064_``, ``_06432_``
     - ``eco2_valid_bit1_n``
     - 12.9
   * - ``spare_middle_5_nand2_1``
     - ``_06435_``, ``_06437_``
     - ``eco2_bit2_bit3_n``
     - 12.7
   * - ``spare_middle_5_nor2_0``
     - the two above
     - ``eco2_low_ones``
     - in group
   * - ``spare_middle_5_nor2_1``
     - ``_06439_``, ``_06441_``
     - ``eco2_bit4_bit5``
     - 13.3
   * - ``spare_middle_5_oai21``
     - ``_06444_``, ``_06446_``, ``B`` = ``_05064_``
     - ``eco2_bit6_bit7_valid``
     - 12.2
   * - ``spare_middle_5_ao22``
     - the two above, ``B1`` and ``B2`` tied low
     - ``eco2_high_ones``
     - in group
   * - ``spare_middle_5_inv``
     - ``_06430_``
     - ``eco2_bit0_n``
     - 9.5
   * - ``spare_middle_5_aoi21``
     - ``eco2_low_ones``, ``eco2_high_ones``, ``B`` = ``eco2_bit0_n``
     - ``eco2_bit0``, to the ``D`` pin of ``out_snr[0]``
     - 8.9

Distances are from the spare to the driver that it reads, or to the register that it
drives, along rows and columns. The checkout of release 2.2 lists the spares in use in
``flow/tas_eco2/spares_in_use.txt``, which its ECO stage, floorplan check and spare table
read, and the connections in ``flow/tas_eco2/plan.txt``.

Timing
~~~~~~

Every bit of the new logic passes three gate levels, and bit 0 itself two. By the reach rule
of the Lungwort-TAS specification, section Spare cells, three levels cost 60 ps and a spare
about 11 um off the path another 75 ps, so the fix was expected to cost about 135 ps. It
starts from ``D[1]`` to ``D[7]``, whose setup slack on the routed top of run p2 is 218.0 ps
at the slow corner in the flow's extraction, so bit 0 was expected near 83 ps. The routed fix
gives 113.4 ps, and bits 1 to 7 lose about 19 ps to the new loads, to 198.3 ps. Hold at the
fast corner only gains, because every new path is longer, and bit 0 moves from 45.5 to
66.7 ps. The new nets are short and driven by x1 gates, so the plan needed no buffer against
slew or capacitance.

Pins, nets and layers
~~~~~~~~~~~~~~~~~~~~~

Seventeen input pins of the eight spares move from ``spare_middle_5_tied`` to functional
nets, and the ``D`` pin of ``out_snr[0]`` moves from ``_06430_`` to ``eco2_bit0``. Eighteen
nets lose their wires and are routed again: the nine nets of release 2.1 in the table above,
the tie net ``spare_middle_5_tied`` and the eight new nets.

The nets are routed on M2 to M4 only, so the masks that may change are M2 to M4 and the vias
V1 to V3. The V1 vias land on the cells' M1 pins, and their M1 enclosures lie inside the
pins, so M1 stays as drawn. The clock trunks of the top (M4 to M7) and every other net are
held as special wiring while the plan's nets are routed, so no neighbour moves.

.. list-table:: ECO goals, fixed before the first ECO run
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - at most 0
     - a metal-only fix
   * - ``nets_rerouted``
     - at most 18
     - the plan's 18 nets, with no allowance, because every other net is held

The first plan took the group's free ``TIEHIx1`` for the ``oai21``'s ``B`` and had 19 nets.
The sign-off command counted the tie cell as added, and the plan was changed as above before
any release run (run q1).

Build
~~~~~

Before the ECO, the build compares the rebuilt ``tas/final.def``, ``tas/final.gds`` and
``tas_tile/final.gds`` with the SHA-256 of run p2 and stops on a mismatch, so the fix is
drawn over the masks of release 2.1. The edit stage reads the routed database of release
2.1, checks the driver and every load of each net above and that every spare in use still
has its inputs on its tie net and its output open, clears dont_touch on those spares and
their tie net only, and rewires the pins of the plan. A second session reads the edited DEF,
holds every net outside the plan as special wiring and routes the plan's nets. Their wiring
is spliced into the edited DEF, and the splice stops unless every other net, the components,
pins and special nets equal those of release 2.1. No placement step runs.

Masks
-----

The fix changes six masks of the top: M2, M3, M4, V1, V2 and V3. Every base layer, V0, M1, V4
to V8, M5 to M9 and the tile's layout are those of release 2.1. Run q3 shows this by an exact
comparison of every GDS layer with release 2.1's GDS (``make eco2-layers`` in the checkout
of 7239b2a).

Rebuild
-------

From a clone that stands alone, checked out at commit 7239b2a, with an empty ``build/`` that
no other clone uses, ``make signoff``. It rebuilds release 2.1, compares its top and tile
with the SHA-256 of run p2 and stops on a mismatch, applies ECO 2, and runs the sign-off
command, the project's checks and the hand-off on the ECO layout. Run q3 gives the figures
and the SHA-256 of the views to compare a rebuild with.

Views
-----

In the checkout of 7239b2a the ECO's views are written into ``build/handoff_eco2/`` as those
of release 2.1 are, and read back. ``tas.lef`` is release 2.1's byte for byte, as are the
tile's netlist and parasitics. The GDS, the top's netlist and parasitics, the timing models
(by at most 1.22 ps) and the constraints (another reference flop for the same port delays)
differ, and the integration notes give the changes.

Limitations
-----------

Those of release 2.1 below stand, and:

- The mutant check of the top of release 2.2 leaves survivor 9, ``u_snr_offset.out_hyp[5]``
  held at 1 while ``in_valid`` is low, which changes ``dec_hyp`` only between decisions,
  where the interface gives it no value, so no test was added (run q1). No mutant of the
  draw lands on the new limit. Two fault entries plant the old limit and a limit of 253,
  and each fails the bench.
- A free tie cell of a spare group counts as an added cell in the sign-off command, so a
  later fix that needs a constant has to take it from a tied gate input or a functional net.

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
