=====================================
t4: top placed with four-lane tiles
=====================================

The top was placed again with the views of the four-lane tile taken from its clock-tree
database (commit 833ccb7). The outline grew to 431.2 by 205.2 um, because the tile stack
(two tiles of 97.2 um and a 10.8 um channel) is now taller than the SRAM stack. The north
edge then had too few M5 slots over the bridge for the 82 AHB-Lite pins, and the north
and south pins may now also use M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis cells
     - 7,052
   * - placed cells
     - 9,883 (1,444.7 um2)
   * - SLVT share
     - 3.4%
   * - setup WNS, core_clk
     - +60.9 ps
   * - setup TNS
     - 0

The worst core_clk endpoints::

    u_sequencer.waiting$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  823.09  762.19   60.90 (MET)
    u_tag_queue.tag_stage0[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  803.36  727.62   75.74 (MET)
    u_ingest.est_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  835.98  758.74   77.24 (MET)

With eight tiles of 23,714 cells the block holds about 199,600 placed cells before
routing, against the estimate of about 225,000.

.. image:: pictures/t4_top_placed.png
   :width: 600

Not run: clock tree, routing, sign-off.
