====================================================
g3: the gated tile, clock stage through routing
====================================================

The gated tile was taken through the flow from synthesis to its final stage eight times, each
``make tile-final`` about 1 min 50 s from synthesis, on commits 9e5fe87 to 590741b (merged
into the mainline).

Cause of the larger netlist
---------------------------

The first synthesis of the gated tile gave 3,037.2 um2 and 36.3% SLVT, against 2,993.9 um2 and
27.6% in release 2.2, and its clock stage ended at 60.94% utilization with +0.95 ps of setup.
The tile's port budgets are set on ``core_clk`` from the registers' mean arrival, and synthesis
counts a delay on a real clock from the clock pin, so inputs gain the estimated tree depth and
outputs lose it. Behind the root and tone gates the west input register starts 12.5 ps later
in the estimate, and its east outputs became the worst path::

    release 2.2: tone_data[49]  -> east_tone_data[49]  starts at 0.000 ps, slack 3.756 ps
    gated:       tone_pass      -> east_tone_pass      starts at 12.507 ps, slack 0.052 ps

One flop and one inverter cannot be made faster, so synthesis spent area and SLVT on the
lanes. Synthesis now reads the same budgets on a virtual clock of the core period
(``constraints/tas_tile_synth.sdc``), which counts from the registers' edge. The netlist is
2,952.3 um2 at 25.9% SLVT. Layout and sign-off read the budgets as before.

Attempts
--------

#. Synthesis budgets, spare flops on the root gate's clock, an x2 root gate, setup repair and
   power recovery to a margin of 12 ps at the tree: +1.93 ps at the ``east_best`` outputs,
   60.27%. Power recovery changed nothing at margins of 12 and 0 ps, nor at placement: every
   step was taken back because it saved no area or cost slack. The floorplan check found
   group ``best_0`` outside its region, because the 36 best registers lay in a column 4.6 um
   wide.
#. SLVT flops on ``east_best``: +6.07 ps (``rst_n`` to the tone gate's enable through a hold
   buffer of the shift mode), the outputs at +14.4 ps.
#. Spare groups kept inside their region's box: +0.69 ps, because hold repair after global
   route had shrunk four ``east_best`` port buffers to BUFx2.
#. Port buffers held before the tree's hold repair: +17.68 ps, hold +6.75 ps, SLVT 26.9%.
#. Comments only, with the same figures.
#. Root gate back to the x1 cell of the RTL: +11.82 ps, hold +10.94 ps, SLVT 25.1%.
#. Setup margin of 12 ps, then 9 ps, at the tree: the stage stopped at 28.5% SLVT.
#. Setup margin of 6 ps, taken: +14.23 ps, hold +9.81 ps, 60.39%, SLVT 25.5%.

Held at the clock pin, the root gate's enable missed by 136 ps after the tree and 64.8 ps after
repair (x4 cell: 125 and 49.1 ps), because the ``west_tone_valid`` and ``west_upd_valid`` pins
are about 80 um away. The gate therefore stands at the root of the tree near the middle of its
registers. Trees built on the gated nets alone gave 414 ps of skew.

Before and after
----------------

Flow reports, utilization with taps, slack in ps.

.. table:: Release 2.2 (run q3) against the gated tile (attempt 8)

   =========  ===============  =================  =============  ===========  =============  ============
   Stage      Cells            Area um2           Utilization %  SLVT %       Setup          Hold
   =========  ===============  =================  =============  ===========  =============  ============
   synthesis  23,801 / 23,125  2,993.9 / 2,952.3  54.37 / 53.62  27.6 / 25.9  -              -
   clock      25,142 / 24,927  3,295.4 / 3,277.0  59.79 / 59.46  24.9 / 26.2  11.21 / 10.75  8.84 / 10.12
   groute     25,316 / 25,062  3,309.0 / 3,287.4  60.03 / 59.65  24.8 / 26.1  12.51 / 13.19  5.29 / 9.51
   route      25,316 / 25,062  3,309.0 / 3,287.4  60.03 / 59.65  24.8 / 26.1  15.85 / 13.99  6.59 / 7.62
   final      25,749 / 25,564  3,344.5 / 3,328.6  60.67 / 60.39  24.4 / 25.5  15.75 / 14.23  6.61 / 9.81
   =========  ===============  =================  =============  ===========  =============  ============

The floorplan check reads 59.8% and 60.4% with taps. The accumulator loops of the tile alone
have 47.65, 54.40, 44.01 and 46.24 ps (release 2.2: 53.62, 73.97, 72.75, 71.64 ps). The root
gate's enable has +34.75 ps at SS with the derates and uncertainty (from ``west_upd_valid``).
The slow view gives 225.3 ps (rise) and 263.0 ps (fall) of insertion delay at zero input slew,
against 156.7 and 163.5 ps, so the top's tree must be balanced again.

Checks run: equivalence of the synthesized, placed and routed netlists with the RTL, scan shift
of the tile, the sign-off command's design and bench checks, the spare trials, and the floorplan
check, which was seen to fail on release 2.2's tile (spare flops off the gated tree), on a copy
at 60.8% (61.4% with taps) and on a copy with a spare group moved. The router's reports of the
route and shift-repair stages are empty. Not run here: the sign-off command's timing, clock and
DRC checks, flat timing and the four-state run of the netlists.
