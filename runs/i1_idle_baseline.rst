==================================
i1: idle power of release 2.2
==================================

``make idle-power`` ran at commit 4d7e747 on release 2.2's layout in the kept build of run
q3: the ECO top netlist (``tas_eco2/final.v``), the routed tile, the top's typical SPEF of the
hand-off views and the tile's typical SPEF of its views. The kit has one set of extraction
rules, so these carry the same wires as each level's final extraction.

The testbench wrote the 48 definitions and ``SNR_OFFSET`` with at most 9 wait states, took
the 2,048 estimates, and had the eight decisions by 5,166 ns. The window ran from 6,000 ns for
2,100 ns, 2,520 core and 840 bus cycles, with no output change and no SRAM enable::

    1732.4 ns: 49 register writes, longest wait 9 bus cycles, 2048 estimates
    5165.6 ns: 8 requests, 8 decisions
    idle window 2100.0 ns from 6000.0 ns: 2520 core edges, 840 bus edges, 0 output changes, 0 SRAM enables

Every one of the 848,395 cell pins had its activity, 839,896 from the window and 8,499 from
the clocks. Of the 2,652,482 signals in the activity file only 9,012 toggle, each 5,040 times
(``core_clk``) or 1,680 times (``hclk``), so the idle logic power is that of the clock tree and
of the registers' clock pins, with leakage:

.. table:: Idle power at the typical corner, mW

   ====================  ==========  ==========  ==========  ==========
   Part                  Internal    Switching   Leakage     Total
   ====================  ==========  ==========  ==========  ==========
   each of tiles 0 to 3  1.112       0.303       0.084       1.50
   each of tiles 4 to 7  1.113       0.303       0.098       1.51
   eight tiles           8.901       2.420       0.728       12.05
   top's own cells       3.476       1.337       0.032       4.84
   idle logic            12.377      3.757       0.760       16.89
   SRAM macros           25.825      0           1.031       26.86
   ====================  ==========  ==========  ==========  ==========

.. table:: Idle logic power by kind of cell, mW

   ======================  ==========  ==========
   Kind                    Tiles       Top
   ======================  ==========  ==========
   registers               7.688       2.805
   clock tree              3.655       2.009
   clock gates             0.013       -
   other logic (leakage)   0.693       0.031
   ======================  ==========  ==========

The registers' power is the internal power of their clock pins, because no data input moves.
The 5,184 lane pipeline registers behind the lane clock gates draw 0.014 mW in all. The
registers that run on the free clock lead: the lanes' definition copies (``active_pass`` and
``staging_pass``, 2,048 registers, 2.97 mW), the lane sums (1.31 mW), the tiles' tone
registers (1.03 mW), the top's definitions (1.25 mW), the read multiplexer (0.62 mW), the
best-key sums of the tiles (0.66 mW) and the ingest stage (0.31 mW). The spare registers
add 0.26 mW. The clock tree's switching power is that of the clock wires and clock pins.

The SRAM macros' figure is their Liberty view's clock pin energy, which the view charges at
every edge whether the macro is enabled or not, and their leakage. It is reported apart.

The check failed on its bound, 16.9 mW against 6.0 mW, as expected of a release without
clock gating of the free-running registers::

    idle_power: FAIL, 1 fault, idle logic 16.893 mW (tiles 12.048, top 4.845), bound 6.000 mW, SRAM macros 26.856 mW apart

The simulation took 456 s and 11.6 GB on two threads, and the analysis 34 s and 1.3 GB on one.
Three runs of the simulation took 436 to 456 s and 11.0 to 11.6 GB, with the same figures.
``make idle-power-trial`` made the check fail on the report cut after 20 lines and on one whose
activity share reads ``O00.00``. With the window opened at 3,000 ns, inside the requests
(``IDLE_WINDOW_START_NS=3000``), the testbench failed::

    ERROR 3000.000 ns: the traffic ran into the idle window
    4715.6 ns: 8 requests, 6 decisions
    idle window 2100.0 ns from 3000.0 ns: 2520 core edges, 840 bus edges, 2358 output changes, 2520 SRAM enables
    ERROR: tests/idle_power_tb.sv:310: IDLE BENCH FAIL, 5048 errors

About a fifth of the signals hold an unknown value through the window. The SRAM model's read
data is unknown while the macro is not enabled, as in the kit's model, so the read multiplexer,
the tiles' tone registers and the lane pipelines carry it, and the ingest stage's hold register
is never loaded. None of these nets moves, and their leakage is taken at the low state.
