=============================================
g4: the first routed block with clock gates
=============================================

The top of the mainline at commit 7cbbaa4 (every gate of section Clock gates except the lanes'
definition gates, the clock script of run g2) was built from synthesis to its final stage
around the routed tile of run g3 (its views, netlist and GDS held with make's ``-o``), in a
clone with a build folder of its own. Synthesis to the final stage took 9 minutes. The top's
tree balanced the tile's deeper insertion with three delay buffers (tile registers 568.9 ps,
top registers 568.0 ps at the slow corner), and each SRAM gate was fed one level above its
leaf, 1.9 to 7.4 ps off the leaf's arrival. The top's final stage reports +12.61 ps of setup,
10.3% SLVT and 13,121 cells. This is a trial for the power measures: the tile is not the
mainline's, and neither level was given to the sign-off command.

.. image:: pictures/g4_top_routed.png
   :width: 100%

Idle power
----------

``make idle-power`` ran on this block's routed netlists and parasitics::

    idle window 2100.0 ns from 6000.0 ns: 2520 core edges, 840 bus edges, 0 output changes, 0 SRAM enables
    idle_power: PASS, idle logic 2.881 mW (tiles 1.246, top 1.634), bound 6.000 mW, SRAM macros 1.031 mW apart, activity share 100.00%, window 2100.0 ns

.. table:: Idle power at TT (mW)

   ==================  ============  ==============  =========
   Part                Release 2.2   Gated block     Predicted
   ==================  ============  ==============  =========
   each tile           1.50 to 1.51  0.154 to 0.158  0.08
   eight tiles         12.048        1.246           0.65
   top's own cells     4.845         1.634           1.5
   idle logic          16.893        2.881           2.2
   SRAM macros, apart  26.856        1.031           1.03
   ==================  ============  ==============  =========

An idle tile draws 0.10 mW of leakage, more than the 0.068 mW of the workload's figure because
the idle window holds unknown values in the lane pipelines at their low state, and 0.05 mW in
the clock of its root gate and of the three ``tile_index`` flops. At the top 1.04 mW is the
free part of the tree, which still carries the register tree to the gates' clock pins and the
tile trunk, and 0.56 mW the clock pins of the registers that stay on the free clock. The
prediction for the tiles had taken the leakage of the workload's figure.

Workload power
--------------

``make stage-power`` on the two final databases (placement estimates of the wires, as at the
clock stage) gives 10.998 mW for the tile and 4.187 mW for the top's own cells, so 92.167 mW of
logic, and 144.171 mW with the SRAM allowance. The same method on release 2.2's routed tile
gave 11.299 mW (run g0's comparison), so the gated tile of run g3 saves 0.30 mW on the
workload, and its combinational power is 0.18 mW higher than release 2.2's at the clock stage
(6.513 against 6.330 mW), from the other synthesis. Without the definition gates the logic
would miss the target of 90.30 mW, and those gates are predicted to save about 0.27 mW a tile
(run g2).

Not run: the sign-off command on either level, flat timing, scan shift and the other checks
of ``make signoff``, since the tile is not the mainline's.
