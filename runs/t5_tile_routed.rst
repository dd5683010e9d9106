============================================
t5: tile routed, with its sign-off run
============================================

The four-lane tile of run t3 was taken through global and detailed routing on M1 to M6,
fill, a scripted ECO and the final stage (commit e726237), then through a whole sign-off
run. The whole tile builds from synthesis to the ECO in about 35 s on 6 threads, and a
rebuild gave the same DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (sign-off, fill and taps aside)
     - 24,258
   * - cell area, utilization
     - 3,231 um2, 58.6%
   * - SLVT share of logic cells
     - 22.2%
   * - setup WNS and TNS at SS, functional mode
     - +23.8 ps, 0
   * - hold at FF, both modes
     - +11.7 ps
   * - global-route overflow, router violations
     - 0, 0
   * - clock latency, skew and slew
     - 167.5 ps, 10.0 ps, 26.3 ps
   * - static IR drop
     - 0.23% (limit 0.5%)
   * - power in the sustained workload
     - 9.91 mW
   * - accumulator loops, lanes 0 to 3, tile alone at SS
     - +46.8, +65.1, +85.5, +55.5 ps

The first whole run failed hold in scan shift::

    fail hold/shift/FF: -0.007338 ns (at least 0), scan_in[0] to lane[0].u_lane.power[27]$_DFF_P_/SI; 62 of 4260 endpoints miss

The shift mode's inputs may change at 0 ps after the clock, where the functional mode's
change at 20 ps, and the flow had repaired hold against the functional constraints only.
The ECO stage now repairs hold against the shift constraints first and then against the
functional ones, which took shift hold from -9.0 to +11.7 ps for 421 hold buffers and 108
resized cells (+1.7% cells, +1.1% area). Functional setup did not move.

The next whole run passed every check but ``record``::

    PASS  slack        30 of 30 items passed, 73 s
    PASS  routing      6 of 6 items passed, 119 s
    PASS  drc          3 of 3 items passed, 303 s
    PASS  gatesim      22 of 22 items passed, 310 s
    PASS  ir           2 of 2 items passed, 390 s
    PASS  rtl          6 of 6 items passed, 548 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN tas_tile (not signed off): 26 passed; open: record

The figures were then recorded in ``runs/signoff.csv`` (commit 7a8014b). The recording run
read a testbench that was being extended at the time and failed two of its runs, so the
recorded figures are those of the same layout, and the tile's next whole run must show
PASS.

DRC ran on 36 of the die's 70 windows a run (two draws, both clean), and 11,404 markers in
rules that stock blocks also break are not judged. LVS traced metal and vias to the cells'
pins and extracted no devices, because ASAP7 has no LVS deck. The three corners use one set
of RC rules.

.. image:: pictures/t5_tile_routed.png
   :width: 240
