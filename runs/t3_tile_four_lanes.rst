==========================
t3: tile with four lanes
==========================

With the lane count at 4 and the tile best registered before the chain compare (commit
af6839b), the tile was sized again (commit 833ccb7). Four lanes synthesize to 22,309 cells
and 2,894 um2. The three-lane trial had grown by 11.6% from synthesis to the clock tree,
which gives about 3,230 um2 and a core of about 5,570 um2 at 58%. The die is 60.696 by
97.2 um, with a core of 5,563 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
   * - placed
     - 23,317
     - 3,150
     - 57.2%
     - 26.5%
     - +17.9
   * - clock tree and hold repair
     - 23,714
     - 3,185
     - 57.8%
     - 22.7%
     - +11.1

Hold after the tree was +10.0 ps at the fast corner. The worst setup endpoints are now the
``east_best`` outputs, whose budget leaves the sender 165 ps after the mean clock arrival,
and the lane's power register::

    east_best_sum[27] (output)            310.08  298.94   11.14 (MET)
    lane[0].u_lane.power[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1015.50 1001.47   14.03 (MET)

.. image:: pictures/t3_tile_clock.png
   :width: 240

Not run: routing, extraction, sign-off.
