=====================================================
g2: clock structure of the gated top, clock stage
=====================================================

The top of the gated RTL was built from synthesis to the clock stage with the views of
run q3's tile, at commit 174e4b6 (merged into the mainline). A clean run took 51 s, and the clock stage alone 16 s.
Every figure below comes from ``make clock-stage``, which runs one session for each corner
with the wires estimated from the placement. Release 2.2 is run q3's ``tas/10_clock.odb``,
read the same way.

The clock script of release 2.2 looks for the SRAM clock pins on the port net. Behind the
gates it found none and left each ICGx1 driving its pin alone, at 176 to 184 ps of slew at
TT. The nets behind the ten other gates got no tree, and the stage ended at -3,833 ps.

The SRAM gates are now swapped to ICGx8DC and placed at the SRAM pins. Each is clocked by a
copy of the nearest register leaf, fed from the level of that leaf's branch that brings the
SRAM pin closest to the leaf's own arrival. Seven copies are fed one level up and one copy
is fed two levels up, and the SRAM pins arrive within -14 to +20 ps of their leaves.

When all the gated nets went to the tree builder in the same call as the register root,
each gated tree was balanced on its own. The gated registers then arrived at 396 to 570 ps
and the free ones at 308 to 350 ps, and the stage ended at -94 ps, at
``u_sequencer.waiting``. The gated trees are now built first and held while the register
tree is built, so the register tree balances the two kinds of register against each other.

.. table:: Clock stage of the top at SS unless noted

   =================================  ==================  ====================
   SS, clock stage                    release 2.2         gated top
   =================================  ==================  ====================
   SRAM arrival, SS / FF (ps)         489-539 / 283-309   526-591 / 311-356
   SRAM slew, TT / SS (ps)            25-42 / 36-64       26-28 / 40-42
   read-data setup, worst (ps)        +201.4 (sram0)      +176.7 (sram1)
   SRAM input setup, worst (ps)       +9.6 (sram0)        +64.8 (sram0)
   SRAM input hold at FF, worst (ps)  +25.4 (sram5)       +19.4 (sram6)
   gate enable setup, worst (ps)      no gates            +63.8 (u_sram1 gate)
   worst setup, stage / session (ps)  +1.99 / +1.1        +3.80 / +10.2
   worst hold at FF (ps)              +10.6               +9.2
   hold buffers                       414                 556
   SLVT share                         8.2%                8.1%
   clock tree at TT                   214 cells, 2.03 mW  289 cells, 2.29 mW
   =================================  ==================  ====================

These were the attempts:

* The old script on the gated RTL found 0 SRAM pins. Its gated nets had no tree and slews
  of up to 7.5 ns, and the stage ended at -3,833 ps.
* The SRAM gates and all the gated nets went to one call of the tree builder. The gated
  registers came 170 to 250 ps late, and the stage ended at -94 ps.
* Putting the gated nets first in the same call changed nothing.
* ``repair_clock_tree -max_skew 25`` after the tree changed 0 cells.
* Each gate was fed by hand from an earlier level of the register tree. The eastern gates
  sit about 400 um from the register root, so their registers stayed 100 to 230 ps late,
  and this was dropped.
* Two calls of the tree builder, the gated nets first, balanced the registers to 83 ps (by
  the timer, derates included). The second call had sized the gated trees up to 141 SLVT
  buffers of x12 to x24, and the tree took 3.45 mW.
* Holding the gated trees during the second call brought the tree to 2.29 mW. With the
  SRAM feed fixed at one level up, u_sram7 was clocked 170 ps early, because the levels of
  the register tree differ in delay.
* The final script chooses the feed level by the measured arrival.

The clock stage report itself read -33 ps of setup at first. It had read the constraints
before it estimated the wires, so the port budgets counted from the wrong reference pin.
It now reads them again after the estimate, as the flow does.

The stage's checks were seen to fail on bad inputs. A copy of the RTL with the SRAM gates
bypassed stopped with "0 of 8 SRAMs have a clock gate of their own". A copy with a second
gate ahead of each SRAM gate stopped with "the SRAM gate u_sram0.u_gate.u_cell is not
clocked from the port".

Not checked: routing, sign-off, the real clock activity behind the gates (the power is at
the timer's default activity, so every gated tree counts at the full clock rate), and the
tile's own root gate, which the tile views of run q3 do not have.

Workload power of the first gated clock stages
----------------------------------------------

``make stage-power`` then ran on this top's clock stage and on an intermediate clock stage of
the gated tile (its root gate an x2 cell, before the synthesis budgets of run g3), and is set
against the same measure on release 2.2's clock stages (run g0):

.. table:: Workload power at the clock stage, TT (mW)

   ==================================  ===========  =========  ==========  =========
   Figure                              Release 2.2  Gated      Measured    Predicted
   ==================================  ===========  =========  ==========  =========
   tile                                     11.179     10.822      -0.357     -0.657
   top's own cells                           6.067      3.991      -2.076     -2.08
   SRAM Liberty power                       26.873      4.006     -22.867    -22.98
   logic, 8 x tile + top's own              95.498     90.564      -4.934     -7.34
   total with the allowance                170.372    142.570     -27.802    -30.30
   ==================================  ===========  =========  ==========  =========

The SRAM gates and the top's gates give what the breakdown predicted. The tile gives about
half. Its flops' clock pins fell by 0.34 mW and its tree by 0.07 mW, while its combinational
power rose by 0.05 mW with the larger netlist of that synthesis. The prediction had counted
the clock power of all 2,148 flops and the whole tree of the tile at the root gate's open
share. The 1,476 flops of the lane pipelines and most of the tree are behind the lane gates,
whose open shares (63% to 77%) already lie below the root gate's (77%), so the root gate saves
nothing on them. On the rest, the saving matches the open share: the definition copies lost
23% (0.347 to 0.268 mW), the west input register 26%. The definition copies load in 1.5% of
the cycles and still draw 0.268 mW a tile, so a gate of their own in each lane is the next
measure (about 0.3 mW a tile).

Not run here: routing, sign-off, and idle power (which needs routed netlists).
