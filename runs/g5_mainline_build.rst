=====================================================
g5: the mainline through layout, stopped at the top
=====================================================

``make signoff`` ran from an empty build at commit a21db3d, which holds every gate of section
Clock gates with the lanes' definition gates. An earlier start at commit 143c2b6, before the
definition gates, had stopped at the tile's placed stage at 31.8% SLVT (the cap is 28%).

The tile closed through its final stage: 25,379 cells, 24.4% SLVT, +5.86 ps of setup by the
flow's report (release 2.2: +15.75 ps), utilization within the floorplan targets. Its stages
matched, to the digit, a build of the same netlist in another clone, so the placed tile's SLVT
share depends on the synthesized netlist alone, and it moved from 31.8% to 21.3% between two
netlists that differ by four clock gates.

The top placed, built its tree (the tile's deeper insertion took one delay buffer) and routed
with no violation, but its ECO stage, which repairs limits on the extracted wires and routes
the 1,237 nets it touched again, left 12 violations after 18 rounds of the detailed router
(shorts and end-of-line spacing on M2, M4 and M6), and the extraction then refused the layout
for 17 nets that touch metal of another net, so the stage stopped.

Every violation lies between x = 409.8 and 411.5 um and y = 97 and 108 um, the east mouth of
the middle channel, where the wires of the two tile rows meet the row merge, the conversion and
the decision pins. The global route's congestion report has its worst cells there (usage 33 of
25 tracks). Release 2.1 had shorts at the same mouth and padded the row merge, the tag queue and
the conversion; release 2.3 adds the trees behind the east strip's gates and more hold buffers
(556 against 414 at the top's clock stage, run g2). The block of run g4, the same top around run
g3's tile, routed clean.

Three attempts were made on this layout:

#. Up to two more calls of the router in the ECO stage, each starting from the wires the last
   left: 12 violations after each. Not kept.
#. Padding of 3 sites instead of 2 on the same units and on the offset stage, from placement:
   15 violations at the same place, and the worst congestion went from 33 to 36 of 26 tracks.
   Not kept.
#. A placement blockage over the mouth, from the tile edge plus 1 um to plus 6 um across the
   channel's height and 2 um beyond: the fixed cells at the west ends of the east strip's rows
   lay under it and the placed stage stopped. Not judged, and not kept.

The next attempt must read the congestion map and the nets at the mouth first. One lead is
already in the reports: the top's clock stage inserted 732 hold buffers in the padded layout and 753 in run g4,
against 414 in release 2.2, and the global route's overflow grew from 708 (release 2.2) and 811
(run g4, which routed clean) to 1,215 in the padded layout, so the hold repair on the skew between the gated
trees and the free ones is the first suspect. After these runs
the tile's synthesis was given a margin on the root gate's enable and a price on SLVT cells,
which closed the tile in nine draws of nine (commit 98aad0b). No top has been built around that
tile yet, and the sign-off command, the project's checks and the idle and stage power measures
were not run on this build.
