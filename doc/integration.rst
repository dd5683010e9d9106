===============================
Lungwort-TAS integration notes
===============================

``tas`` is one hard macro in ASAP7 for the 6 GHz radio of the access point. It
takes channel estimates and requests from the receive PHY's channel estimator
and the MAC scheduler on its west edge, drives decisions to the transmit path on
its east edge, and is configured over the fabric's AHB-Lite interconnect on its
north edge. The ports and their behaviour are specified in the Lungwort-TAS
interface document. Every figure below is from the routed layout of release 2.1,
built from a clean checkout in run p2, unless a table names another run; release
2.2 changes only what the section on ECO 2 gives.

Release 2.2 is release 2.1 with one metal-only fix, ECO 2: ``dec_snr`` is limited to 0 and
254, so code 255, which the MAC's rate selection reads as no estimate, never appears on a
decision (the Lungwort-TAS interface, section Decision port). Every other port, the cycle at
which it moves, the outline, pins, scan chains and hand-off LEF are those of release 2.1.
The fix changes six masks of the top (M2 to M4 and V1 to V3) and no base layer, and the
tiles are unchanged. Release 2.2 is the one to integrate. Release 2.3, which recovers power
as a drop-in for it, is in progress and not yet signed off.

Release 2.1 is a drop-in for release 2.0: the same RTL, function, clocks, outline, pins and
pin order, the same cycle at which every port moves, and the same scan chains, with spare
cells added to both levels (see Spare cells and metal-only fixes). The hand-off LEF is
release 2.0's byte for byte. What changes for the chip is the timing views, the insertion
delays (see Clocks), the power and the drop (see Power); the netlists and GDS hold the
spares. Release 2.0 moved ``core_clk`` to 1,200 MHz from the 1,120 MHz of release 1.1, with
a request decided 539 cycles after its handshake in the sustained workload, 533 cycles when
the block is idle and at most 541, which is 449.2 ns, 444.2 ns and 450.8 ns. Release 1.1
added the register ``SNR_OFFSET`` at 0xC0 (the Lungwort-TAS interface, sections AHB-Lite
slave and Offset and decisions) and moved the decision one cycle later, as a functional ECO
on release 1.0 (run e1).


Views
=====

``make tas-handoff`` writes the views into ``build/handoff/`` from the signed-off
databases, and ``make handoff-check`` reads each of them back. The views of release
2.2 are written in a checkout of commit 7239b2a (see ECO 2 in release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tas.gds``
     - Layout of ``tas``, one top cell, with the ``tas_tile`` layout placed eight
       times and the cell ``fakeram_256x128`` placed eight times and empty
   * - ``tas.lef``
     - Abstract of ``tas``: outline, signal pins, the M9 supply straps as VDD and
       VSS pins, and obstructions on M1 to M9 over the whole outline
   * - ``tas.v``, ``tas_tile.v``
     - Routed netlists of the top and of the tile, which the top instantiates
       eight times, with the SRAM as a cell
   * - ``tas_slow.lib``, ``tas_typical.lib``, ``tas_fast.lib``
     - Timing models of ``tas`` in ``func`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``tas_slow.spef`` and the others
     - Parasitics of the top for each corner, and ``tas_tile.spef`` for each
       tile instance. The kit has one set of extraction rules, so the corners
       share their wires
   * - ``tas_func.sdc``, ``tas_shift.sdc``
     - Constraints of each mode, written out by the timer on the routed layout,
       so that every port delay names its reference pin

The timing models are written one corner to a session from the constraints
without the port drivers, so the chip's own drivers and loads apply. Each model
is checked against flat timing of the two netlists with their parasitics at its
corner: the setup and hold of the ``est_*``, ``req_*`` and ``ahb_*`` inputs, the
clock-to-output of ``est_ready``, ``req_ready``, ``dec_*`` and the ``ahb_*``
outputs, and the insertion delay of both clock pins. Every one of the 896 arcs
agrees within 1.19 ps, both with the session that wrote it and with flat timing,
against tolerances of 2 and 5 ps, which cover the tile views'
lumped clock load and the interpolation of the models' tables.

.. table:: Worst model figure of each port group (ps)

   ========================  ========  ========
   Group                     SS        FF
   ========================  ========  ========
   ``est_*`` setup, hold     -39.3,    -22.0,
                             357.8     212.3
   ``req_*`` setup, hold     -90.4,    -50.7,
                             371.1     211.0
   ``ahb_*`` setup, hold     429.1,    196.7,
                             19.0      17.1
   ``est_ready`` to output   684.7     380.0
   ``req_ready`` to output   704.8     384.2
   ``dec_*`` to output       621.5     347.3
   ``ahb_*`` to output       322.8     159.7
   ========================  ========  ========

A hold figure is the largest hold requirement of the group, and a setup figure
the largest setup requirement, both at the clock pin.

The SRAM has a typical view only (0.7 V, 25 C), derated by 10%. Every timing
figure through an SRAM, in these views and in the sign-off reports, rests on that
view and is an estimate.


Outline and pins
================

The outline is 431.19 by 205.2 um, long axis west to east, and the macro's
origin is its lower left corner. The macro uses every layer from M1 to M9. Its
signals and clocks are routed on M2 to M7, and M8 and M9 carry its power grid,
so the chip routes nothing over it and reaches every pin from outside the
outline. No halo is needed beyond the chip's own spacing rules.

``make pin-table`` prints the pins of the routed layout. Positions are the pin
origins along the edge, in um from the south edge for the west and east edges
and from the west edge for the north and south edges.

.. list-table:: Signal pins (run t8; release 2.0 draws them from release 1.1, so they are the same)
   :header-rows: 1
   :widths: 22 8 10 10 8 22

   * - Port
     - Dir
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``core_clk``
     - in
     - west
     - M4
     - 1
     - 102.588
   * - ``core_rst_n``
     - in
     - west
     - M4
     - 1
     - 103.548
   * - ``est_valid``
     - in
     - west
     - M4
     - 1
     - 53.724
   * - ``est_tone``
     - in
     - west
     - M4
     - 8
     - 54.108 to 56.796
   * - ``est_slot``
     - in
     - west
     - M4
     - 3
     - 57.180 to 57.948
   * - ``est_ready``
     - out
     - west
     - M4
     - 1
     - 58.332
   * - ``est_data``
     - in
     - west
     - M4
     - 104
     - 58.716 to 98.268
   * - ``req_ready``
     - out
     - west
     - M4
     - 1
     - 106.716
   * - ``req_slot``
     - in
     - west
     - M4
     - 3
     - 107.100 to 107.868
   * - ``req_tag``
     - in
     - west
     - M4
     - 8
     - 108.252 to 110.940
   * - ``req_valid``
     - in
     - west
     - M4
     - 1
     - 111.324
   * - ``dec_valid``
     - out
     - east
     - M4
     - 1
     - 102.876
   * - ``dec_hyp``
     - out
     - east
     - M4
     - 6
     - 100.188 to 102.108
   * - ``dec_snr``
     - out
     - east
     - M4
     - 8
     - 102.492 to 108.636
   * - ``dec_tag``
     - out
     - east
     - M4
     - 8
     - 103.260 to 106.332
   * - ``hclk``
     - in
     - north
     - M5
     - 1
     - 7.548
   * - ``hresetn``
     - in
     - north
     - M5
     - 1
     - 8.508
   * - ``ahb_hwdata``
     - in
     - north
     - M5, M7
     - 32
     - 2.512 to 46.044
   * - ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hsel``,
       ``ahb_hready``
     - in
     - north
     - M5, M7
     - 8
     - 8.412 to 32.988
   * - ``ahb_haddr``
     - in
     - north
     - M5, M7
     - 8
     - 42.064 to 44.124
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - north
     - M5, M7
     - 34
     - 32.604 to 43.356
   * - ``scan_in``
     - in
     - south
     - M5, M7
     - 9
     - 2.512 to 133.212
   * - ``scan_out``
     - out
     - south
     - M5, M7
     - 9
     - 129.372 to 130.908
   * - ``scan_en``
     - in
     - south
     - M5
     - 1
     - 115.932
   * - ``test_mode``
     - in
     - south
     - M5
     - 1
     - 39.132

The macro has 259 signal pins. The north and south pins are on M5 and M7, clear
of the supply straps.


Clocks
======

``core_clk`` runs at 1,200 MHz and is constrained at 833.3 ps with 27 ps setup
and 8 ps hold uncertainty. ``hclk`` runs at 400 MHz (2.5 ns) with 75 ps setup
and 8 ps hold uncertainty. The two clocks are asynchronous, and every crossing
between them is inside the macro. In ``shift`` both clocks run at 10 ns.

The chip's clock tree must balance each clock pin's insertion delay against its
own registers. The models give it for each corner, and flat timing of the routed
netlists gives the same figures to within 0.01 ps.

.. table:: Insertion delay from the clock pin, rising edge, without derates

   ============  ======  =============  ==========  ====================================
   Clock         Corner  Earliest and   Skew (ps)   Latest sink
                         latest (ps)
   ============  ======  =============  ==========  ====================================
   ``core_clk``  SS      405.5, 475.6   70.1        clock pin of ``u_sram0``
   ``core_clk``  FF      235.3, 271.0   35.8        clock pin of ``u_sram0``
   ``hclk``      SS      60.9, 73.2     12.4        ``u_bridge.u_fabric.read_data``
   ``hclk``      FF      36.5, 47.5     11.0        ``u_bridge.u_fabric.read_data``
   ============  ======  =============  ==========  ====================================

The spread of ``core_clk`` includes the SRAMs' clock pins, which the tree clocks
after the flops. Release 2.0 had 406.7 to 461.9 ps for ``core_clk`` and 60.2 to 69.6 ps
for ``hclk`` at SS (run s3): the latest sinks of release 2.1 arrive 13.7 and 3.6 ps later,
with the 182 spare flops on the trees and a different tree, and release 1.0 had 403.1 to
489.5 ps (run t8). With the driving cell that the constraints put on the clock pins, flat
timing reads 412.0 to 483.2 ps for ``core_clk`` and 77.4 to 90.4 ps for ``hclk`` at SS, and
238.6 to 274.7 ps and 43.8 to 55.0 ps at FF. The port delays of the specification count from the mean clock
arrival at the rising-edge flops of the port's own domain, so a port's budget
moves with the tree. In the hand-off constraints each port delay names the flop
whose arrival is that mean, as its reference pin.


Resets and test
===============

``core_rst_n`` and ``hresetn`` are asynchronous, active low and synchronized
inside the macro. ``core_rst_n`` must be low for at least 18 ``core_clk`` cycles
and ``hresetn`` for at least 8 ``hclk`` cycles, as derived in the Lungwort-TAS
interface, section Resets. Both must be asserted at power-up, and the SRAM
contents are unknown until a slot is written in full.

``test_mode`` and ``scan_en`` must be low in functional operation. ``test_mode``
high makes both reset pins reach the flops directly, so that the tester controls
them, and ``scan_en`` high shifts every chain and enables every clock gate. The
chains shift at 100 MHz (``shift``).

Every functional flop is a scan flop. The tile has four chains of its own, which
the top joins into its nine chains at the ports, so there are 13 chains in all.
The scan flops have only an inverting output, so a chain with an odd number of
flops shifts its data out inverted.

.. table:: Scan chains at the ports

   ========  ================  ==========  ============  ========================
   Chain     Ports             Flops       Clock         Data at ``scan_out``
   ========  ================  ==========  ============  ========================
   0, 4      ``scan_in[c]``,   2,376 each  ``core_clk``  as shifted in
             ``scan_out[c]``
   1, 3, 5,  ``scan_in[c]``,   2,381 each  ``core_clk``  inverted
   7         ``scan_out[c]``
   2, 6      ``scan_in[c]``,   2,377 each  ``core_clk``  inverted
             ``scan_out[c]``
   8         ``scan_in[8]``,   65          ``hclk``      inverted
             ``scan_out[8]``
   ========  ================  ==========  ============  ========================

The chains of release 2.1 are those of release 2.0, with the same lengths and output
polarities (``make scan-shift``, run p2): the spare flops are left off them, so the chip's
scan patterns of release 2.0 still fit. Every chain but chain 8 differs from release 1.1,
whose chains 0 and 3 held 2,379 and 2,407 flops and the others 2,372 to 2,376 (runs t8 and
e1), because the top's flops were stitched afresh along the placement of release 2.0.

Chains 0 to 3 run through chain 0 to 3 of tiles 0 to 3 and chains 4 to 7
through chain 0 to 3 of tiles 4 to 7, each then through a share of the top's
core flops. A tile's chains hold 533 or 534 flops. Chain 8 holds the flops of
the fabric half of the bridge and its reset synchronizer.


Power
=====

The macro has one supply, VDD at 0.7 V, and one ground, VSS. Power enters at an
interleaved array of VDD and VSS bumps on M9, 27 um apart in both directions and
centred on the outline: 16 columns by 8 rows, 64 bumps a rail. A bump is VDD
where its row and column indices add up to an even number. Each bump sits over a
pair of 4 um M9 straps 6 um apart, VDD on the west and VSS on the east, and
joins only the strap of its own rail. The M9 straps are the supply pins of the
LEF.

In the sustained workload of the testbench the macro draws 169.9 mW at 1,200 MHz, of
which 163.9 mW are in the tiles (89.0 mW, 11.13 mW each) and the SRAMs, as the sign-off power
check counts it at TT. That is 243 mA on each rail and 3.8 mA a bump. Release 2.0 drew 169.1
mW (run s3). The spares switch nothing: at TT their leakage is 0.5 uW in all, and the clock
pins of the 182 spare flops draw 0.26 mW from the trees (``make spare-power``, 0.16 mW in the
eight tiles and 0.10 mW at the top), besides the tree buffers that drive them. Release 1.1
drew 157.8 mW at 1,120 MHz (run e1).

The static IR drop is at most 2% per rail, 0.5% of it inside a tile and 1.5%
from the bumps to the tiles' pins and the top's own cells (10.5 mV at 0.7 V). At
27 um the top's drop is 0.99% on VDD and 1.00% on VSS, and the tile's 0.26% on VDD
and 0.25% on VSS, with the specification's 6 mW for each SRAM. Release 2.0 had 1.08% and
1.04% at the top and 0.24% and 0.25% in the tile, release 1.1 0.92% and 0.90% at the top. The pitch comes from that share. The drop grows nearly with the square
of the pitch, because the mesh between bumps sets it, and a bump carries four
times the current at twice the pitch. An analysis of the grid with the SRAMs
alone gave 5.7 mV on VDD and 6.8 mV on VSS at 27 um, and 18.5 and 25.9 mV at
54 um, beyond the share (Lungwort-TAS specification, section Power grid), so
27 um is the coarsest pitch of those studied that leaves room for the logic. A
drop in the chip above the bumps is not part of the macro's budget.


SRAM
====

The eight station SRAMs are instances ``u_sram0.u_macro`` to
``u_sram7.u_macro`` of ``fakeram_256x128``, a 256-word by 128-bit single-port
memory of 16.72 by 84 um with all its pins on its west edge on M4. The kit has
no layout for it, so the cell is empty in ``tas.gds``. The chip team must place
the real memory's layout in that cell, with the same outline, pins and supply
pins (M4, joined by the macro's M5 straps over it), and time the macro again with
the memory's own views at every corner.

.. table:: SRAM placement (lower left corner, um)

   ===========  ===============================  ===========
   Instances    x                                y
   ===========  ===============================  ===========
   0 to 3       15.12, 48.06, 65.826, 98.766     121.2
   4 to 7       15.12, 48.06, 65.826, 98.766     0
   ===========  ===============================  ===========

SRAMs 0, 2, 4 and 6 are mirrored (FN), so that each facing pair turns its pins
to the channel between them.

Paths through the SRAMs are the write port (address, data, enables) from the
ingest and the sequencer, and the read data into the read mux's pair registers.
The table gives the worst slack of each kind over the eight SRAMs from flat
timing, with the SRAM's typical view derated by 10%. It is the margin that the
real memory's setup, hold and access times may use up.

.. table:: Worst slack through the SRAMs (ps)

   ======================  ================  =================
   Path                    Setup at SS       Hold at FF
   ======================  ================  =================
   into the SRAM inputs    +50.3 (SRAM 3)    +22.2 (SRAM 5)
   from the read data      +152.1 (SRAM 0)   +193.1 (SRAM 6)
   ======================  ================  =================

Release 2.0 had +103.0 and +269.7 ps of setup (run s3). The worst path into the inputs, from
``u_sequencer.read_select[7]`` to SRAM 3, and the read data of SRAM 0 lost about half of
that in release 2.1, whose channels hold 14 spare groups beside the SRAMs' pins; the margin
left is what the real memory's timing may use, and a memory whose input setup exceeds the
model's by more than 50 ps needs the top timed and repaired again.


Spare cells and metal-only fixes
================================

Release 2.1 adds groups of spare cells to both levels, so that a fix of function found
after the chip's base layers are made can be a metal-only change. The spares serve no
function. The Lungwort-TAS specification, section Spare cells, gives the mix, the scheme of
the spare flops, the reach of each class of path and the places; ``make spare-table`` prints
every spare with its cell, group, region and place from the routed DEFs, and the free
routing tracks around each group.

.. table:: Spare groups and cells by region (routed layouts of release 2.1, ``make spare-table``)

   ========  =========================================================  ======  =====  =====  ========
   Level     Region                                                     Groups  Cells  Flops  um2
   ========  =========================================================  ======  =====  =====  ========
   tile      each of lanes 0 to 3                                       3       42     3      4.64
   tile      best-hypothesis compare                                    2       28     2      3.09
   tile      in all, one tile                                           14      196    14     21.64
   top       input strip, with the tag queue's first stage              3       45     6      5.73
   top       bridge fence, fabric half of the bridge (``hclk``)         2       30     4      3.82
   top       SRAM channels with the read mux                            14      210    28     26.74
   top       sequencer strip, definitions, bridge core half             5       75     10     9.55
   top       middle channel, offset stage                               6       90     12     11.46
   top       east strip, row merge, tag queue, conversion, decision     5       75     10     9.55
   top       in all, the top's own                                      35      525    70     66.85
   macro     in all, eight tiles and the top                            147     2,093  182    240.0
   ========  =========================================================  ======  =====  =====  ========

.. list-table:: Cells of one group
   :header-rows: 1
   :widths: 30 44 26

   * - Role
     - Cell
     - Count
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 1
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 1
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 1 in a tile, 2 at the top
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each, free for a fix
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1, holds the group's inputs

Instances are named ``spare_<region>_<n>_<role>``, in the tile ``u_tile<k>/spare_...``. Every
gate input and the flops' ``D``, ``SE`` and ``SI`` are on the group's net
``spare_<region>_<n>_tied``, driven low by its ``tie`` cell, and every output is open. The
spare flops are off the scan chains and clocked from the tree by the free-running clock of
their domain, ``hclk`` for the two bridge groups and ``core_clk`` for every other.

ECO 2 in release 2.2
--------------------

Release 2.2 takes eight spares of group ``middle_5``, at the east mouth of the middle
channel, into use for the limit of ``dec_snr`` at 254 (Lungwort-TAS releases, section How
ECO 2 was applied). Their names stay as placed. The list of them is in the checkout of
release 2.2 (``flow/tas_eco2/spares_in_use.txt`` at commit 7239b2a), where the floorplan
check and the spare table read it, count them apart and hold every other spare to the rules
of release 2.1.

.. list-table:: Spares in use in release 2.2
   :header-rows: 1
   :widths: 34 66

   * - Instance
     - Function
   * - ``spare_middle_5_nand2_0``, ``spare_middle_5_nand2_1``, ``spare_middle_5_nor2_0``
     - ``in_valid`` and the next state of bits 1 to 3, all high
   * - ``spare_middle_5_nor2_1``, ``spare_middle_5_oai21``, ``spare_middle_5_ao22``
     - the next state of bits 4 to 7, all high
   * - ``spare_middle_5_inv``, ``spare_middle_5_aoi21``
     - bit 0 cleared when both are high, into the ``D`` pin of ``u_snr_offset.out_snr[0]``

Every other spare is free: all groups of the tiles, the input strip, the bridge fence, the
SRAM channels, the sequencer strip and the east strip, groups ``middle_0`` to ``middle_4``,
and in ``middle_5`` the ``xor2``, ``buf``, both flops and the free ``tiehi`` and ``tielo``.
The ``ao22``'s ``B1`` and ``B2`` and every input of the free cells of ``middle_5`` stay on
its tie net.

The fix changes six masks of the top: M2, M3 and M4 and the vias V1, V2 and V3. Run q3
compared every GDS layer with the GDS of release 2.1, whose SHA-256 matched run p2, by
``make eco2-layers`` in a checkout of 7239b2a. Every base layer, M1, V0, V4 to V8 and M5 to
M9, the pins and the tile's layout are those of release 2.1, and the hand-off LEF is release
2.1's byte for byte.

In a checkout of 7239b2a the views of release 2.2 are written into ``build/handoff_eco2/``
and read back as those of release 2.1 are (run q3). ``tas.lef``, ``tas_tile.v`` and
``tas_tile.spef`` are release 2.1's byte for byte. The netlist, GDS and the top's parasitics
hold the fix. The timing models moved by at most 1.22 ps at SS, 0.79 ps at TT and 0.51 ps at
FF, the most on the clock-to-output of ``dec_snr[0]``, and by a few hundredths of a
picosecond on the other decision outputs and the clock's minimum period; every arc still
agrees with flat timing of the routed netlists within the tolerances above. In the
constraints of each mode the port delays are unchanged, and they name
``u_definitions.entry[42].value[0]`` as the reference flop in place of
``u_snr_offset.out_snr[7]``, one of the flops whose clock arrival is the mean.

A free ``tiehi`` or ``tielo`` of a group is written with no pins in release 2.1, so the
sign-off command counts one taken into use as an added cell. A later metal-only fix that
needs a constant should take it from a gate input left on the tie net, or from a functional
net that is high whenever the constant matters, as ECO 2 does.

What a metal-only fix may change
--------------------------------

- Wires and vias of the signal layers: in the tile V1 and M2 to M6 with V2 to V5, at the
  top V1 and M2 to M7 with V2 to V6. A fix in the tile changes all eight copies, since the
  top places one tile layout eight times.
- Nothing else: every cell and its place, the taps, the fill and decap cells, M1 (the cells'
  own metal and rails; a V1 via's M1 enclosure lies inside the pin it lands on), the power grid (M5 to M9 straps, the tile's M6 supply pins, V6 to V8)
  and the pins of both levels stay as drawn. The hand-off LEF therefore stays that of
  release 2.0.
- A fix takes a spare gate's inputs off the tie net and wires its output. A free ``tiehi``
  or ``tielo`` taken for a constant counts as an added cell in the sign-off command (see ECO
  2 in release 2.2 above). A spare flop keeps its clock pin; its ``D`` takes
  the new logic, which must include the synchronous reset of its domain (the tile's
  registered reset, the core reset synchronizer's last stage, or the fabric reset's in the
  bridge fence) and the inversion of its only output, ``QN``. ``SE`` and ``SI`` stay tied,
  so a spare flop taken into use is not tested by the scan chains; the fix's test plan has
  to cover it by function.
- Free tracks: in a tile, M5 and M6 cross each group's window (its box grown by 5 um) with
  115 to 222 and 62 to 118 free tracks, while M2 to M4 carry almost no track that runs
  free across the whole window, so a fix reaches a group by short M2 to M4 stubs and runs
  on M5 and M6. At the top every group has free tracks on M3, M5 and M7 across its window.

Paths that cannot take a fix
----------------------------

A fix that adds a gate costs about 20 ps at SS beside its spare and about 7 ps for each um
between the path and the spare. Endpoints with under about 32 ps of flat setup slack cannot
take an added gate in a metal-only fix at 833.3 ps, and a fix there needs new base layers:
in release 2.1 these are 59 of the tile's lane pipeline endpoints (``power``, ``index`` and
rotator outputs of every lane), 3 bits of the best-hypothesis compare, and at the top 3
row-merge endpoints fed from the tiles, 2 ingest registers and 1 sequencer register. Run p1
gives the share of each class within reach of a group: in the tile 74% of the lane pipeline,
64% of the compare, 96% of the accumulator loop and 99% of the port paths; at the top 33% of
ingest, 81% of the output ports and 90% to 100% of every other class.


Performance figures
===================

The accumulator loop of every lane of the eight tiles closes in one cycle of
``core_clk`` at 833.3 ps in flat timing of the whole macro, with no timing
exception on that path: +53.62, +73.97, +72.75 and +71.65 ps in lanes 0 to 3, the
same in all eight tiles to within 0.01 ps (all 32 rows in the record of run p2).

The sustained-workload run of the testbench decides 539 cycles (449.2 ns) after
the request handshake, against the bound of 544 cycles, and sustains 24.0
hypothesis-tones a cycle.
