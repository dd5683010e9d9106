===============================
Lungwort-TAS integration notes
===============================

``tas`` is delivered as one hard macro in ASAP7 for the 6 GHz radio of the
access point. It connects to the channel estimator of the receive PHY on its
west edge, to the transmit path on its east edge and to the fabric's AHB-Lite
interconnect on its north edge. The ports and their behaviour are specified in
the Lungwort-TAS interface document. This is a first version, written before the
first routed layout, so every figure that depends on the layout can still move.


Views
=====

The Makefile of the repository builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Top-level layout of ``tas`` with the eight ``tas_tile`` layouts and the
       eight SRAM layouts merged in
   * - LEF
     - Abstract of ``tas`` with its outline, signal pins, M9 supply pins and
       routing blockages
   * - Netlist
     - Verilog netlist of ``tas`` after routing, with the ``tas_tile`` netlist
       and the SRAM as a cell
   * - Liberty
     - Timing model of ``tas`` for each corner, SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), in ``func``
   * - SPEF
     - Parasitics of ``tas`` for each corner
   * - SDC
     - Constraints of ``tas`` for ``func`` and ``shift``

The SRAM (``fakeram_256x128``) has a typical Liberty view only (0.7 V, 25 C).
Every timing figure through an SRAM,
in these views and in the sign-off reports, rests on that view and is an
estimate.


Outline and pins
================

The outline is 431.19 by 205.2 um, long axis west to east, as placed in run t4.
The floorplan derives it from the tile and SRAM sizes, so it moves with the
tile outline until the layout is frozen. The pin sides follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 14 46 8 8 24

   * - Edge
     - Pins
     - Count
     - Layer
     - Position
   * - West
     - ``core_clk``, ``core_rst_n``, ``est_*``, ``req_*``
     - 132
     - M4
     - ``core_clk`` at the height of the middle channel, ``core_rst_n`` beside
       it, ``est_*`` below and ``req_*`` above
   * - North
     - ``hclk``, ``hresetn``, ``ahb_*``
     - 84
     - M5, M7
     - From the west edge to the first SRAM channel, clear of the supply
       straps
   * - East
     - ``dec_*``
     - 23
     - M4
     - Within 40 um of the middle channel
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - M5, M7
     - Under the west region and the sequencer strip, clear of the supply
       straps

The macro has 259 signal pins. Its signal routing uses M2 to M7 and its power
grid M8 and M9, so the chip must not route over it.


Clocks and resets
=================

``core_clk`` runs at 1,120 MHz and is constrained at 892.8 ps with 27 ps setup
and 8 ps hold uncertainty. ``hclk`` runs at 400 MHz (2.5 ns) with 75 ps setup
and 8 ps hold uncertainty. The two clocks are asynchronous, and every crossing
between them is inside the macro. In ``shift`` both clocks run at 10 ns with
75 ps setup uncertainty.

The port delays count from the mean clock arrival at the macro's registers. The
clock insertion delay of each clock, from its pin to the registers, is given in
the Liberty views, and its value is set by the clock tree of the routed layout.

``core_rst_n`` and ``hresetn`` are asynchronous, active low and synchronized
inside the macro. Their minimum lengths are given in the Lungwort-TAS interface,
section Resets. Both must be asserted at power-up. ``test_mode`` and ``scan_en``
must be held low in functional operation.


Power
=====

The macro has one supply, VDD, and one ground, VSS. Power enters at an
interleaved array of VDD and VSS bumps on M9, 27 um apart in both directions and
centred on the outline. The array has as many columns and rows as the outline's
width and height hold at that pitch, rounded, which gives 16 by 8 on the outline
of run t4. A bump is VDD where its row and column indices add up to an even number.
Each bump sits over a pair of 4 um M9 straps 6 um apart, VDD on the west and VSS
on the east, and joins only the strap of its own rail. The M9 straps are the
supply pins of the LEF. The grid stage of the flow writes the bump positions, as
feed points on the straps, beside the grid database.

The static IR drop budget of the macro is 2% per rail from its bumps to its
cells, with every SRAM counted as active at 6 mW. A drop in the chip above the
bumps is not part of that budget.


Status
======

``tas_tile`` passes every check of the sign-off command (run t5), and ``tas``
does too with the tile's views and GDS (run t7). The project's list of open
items is empty. The static drop of ``tas`` is 0.92% on VDD and 0.90% on VSS
against its share of 1.5%, and that of the tile 0.23% against 0.5%.

Timing, power and drop through the SRAMs rest on a typical-only model and stay
estimates, and the SRAM has no layout of its own in the GDS. The chip team
places the real memory's layout in the empty cell ``fakeram_256x128`` and times
the macro again with its views.

The accumulator loop slack of every lane of the eight tiles, from flat timing,
is +46.8 to +85.5 ps, and the sustained workload decides 538 cycles after the
request handshake against the bound of 544 (runs t6 and t7).
