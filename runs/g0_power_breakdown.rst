==========================================
g0: power breakdown of release 2.2
==========================================

``make power-breakdown`` ran on the sign-off folders of run q3 (build commit 7239b2a), the top
of release 2.2 (``tas_eco2``) and its tile. It reads the power check's per-instance table,
clock groups and activity, and the routed netlists. Every figure of both power checks is
matched to 0.000%. The whole output is ``g0_breakdown_tables.rst``, written by the generator
and committed unchanged.

::

    Top macro power: tiles 8 x 11.125 = 89.003; SRAM allowance 8 x 6 = 48.000; SRAM Liberty 26.873
    Logic figure: 169.930 - 48.000 - 26.873 = 95.057 = tiles 89.003 + top's own cells 6.054
    Clock gates (tile; the top has none): lane 0..3 open 76.6 / 73.5 / 62.6 / 65.7 %, 369 flops each

The SRAM stand-in's clock pin is 25.824 mW of its 26.873 mW, charged at every edge whether or
not the SRAM is enabled, and the SRAMs are enabled in 5.3% to 17.9% of the cycles. Clock
power, the flops' clock pins and the trees, is 31% of a tile and 64% of the top's own cells.
Tones reach tile 0 in one stretch of 12,288 cycles, 76.6% of the run, so a tile's root gate can
save only the start and the end of the run on the workload.

The same workload was then measured on the clock stage of release 2.2 (q3's
``tas_tile/10_clock.odb`` and ``tas/10_clock.odb``) by ``make stage-power``, which simulates the
workload on each level's stage netlist and analyses it with placement parasitics and the
built tree. This is the reference against which each measure of release 2.3 is judged at the
clock stage:

.. table:: Release 2.2 on the workload at TT (mW)

   ============================  ===========  ==========================
   Figure                        Clock stage  Sign-off, routed (run q3)
   ============================  ===========  ==========================
   tile                              11.179   11.125
   top's own cells                    6.067   6.054
   logic, 8 x tile + top's own       95.498   95.057
   SRAM Liberty power                26.873   26.873
   total with the allowance         170.372   169.930
   ============================  ===========  ==========================

The clock-stage figure is 0.46% above the routed one. Of the tile's +0.054 mW, the routed
stages add 0.120 mW of cells, extraction gives 0.101 mW less than the placement estimate, and
the rest is the stimulus: the sign-off command's own run draws the testbench's random numbers
in another simulator, so the clock phase of ``hclk`` and the number of estimates differ. Idle
power of release 2.2 is 16.9 mW of logic against the bound of 6 mW (run i1).

Not run: the breakdown by unit of the idle window (run i1 gives it by kind of cell and by
register group).
