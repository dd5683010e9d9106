====================================
t1: tile trial with three lanes
====================================

The first tile placement sized the partition and counted its cells, so that the lane count
could be set as the architecture's Size section asks. The RTL was that of commit 1a0c6e4
with three lanes, the die 53.136 by 86.4 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - synthesis
     - 17,136
     - 2,218
     - -
     - 20.3%
     - -
     - -
   * - placed
     - 18,176
     - 2,426
     - 57.1%
     - 19.4%
     - +6.4
     - 0
   * - clock tree and hold repair
     - 18,361
     - 2,449
     - 57.7%
     - 19.3%
     - -3.3
     - -16.9

Hold after the tree was +10.0 ps at the fast corner. The placed accumulator loops had
+57.3, +73.6 and +66.3 ps in lanes 0 to 2.

The worst path ran from the ``west_best_sum`` pins through the compare of all lanes, the
pass-0 best and the west key, about ten AND-OR levels and a one-hot select, into
``east_best_sum``::

    Startpoint: west_best_sum[2] (input port clocked by core_clk)
    Endpoint: best_sum[11]$_DFFE_PP_
    ...
    best_sum[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  992.79  990.40    2.39 (MET)

That compare was made one cycle a tile to win back three cycles of request latency, but it
put the west key into the widest compare of the tile. The fix registers the tile's own best
first and compares it with the west key in the next cycle (commit af6839b), so the path from
the pins is one 34-bit compare, at the cost of one cycle per request.

A trial with four lanes (RTL of an earlier hour) placed 24,231 cells before the clock tree,
against about 18,400 after the tree with three. Four lanes come nearest the 26,000 placed
cells of the estimate, so the lane count became 4 (commit af6839b). A fourth lane does not
shorten a 48-hypothesis request: pass 1 leaves the lanes of tiles 4 to 7 idle.

Not run: routing, extraction, sign-off.
