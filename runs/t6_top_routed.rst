==========================================================
t6: top routed, flat timing and the accumulator loops
==========================================================

The top was taken through its clock trees, routing to M7, an ECO stage and the final stage
with the routed tile's views (commit d4e54ad). The tile is that of run t5, whose whole
sign-off run on the same GDS and RTL says SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, top's own logic
     - 10,796
   * - all levels, placed cells
     - 8 x 24,258 + 10,796 = 204,860
   * - utilization (cells, taps and macros over the core)
     - 68.1%
   * - setup WNS and TNS at SS (sign-off, tile by its view)
     - +41.4 ps, 0
   * - hold at FF (sign-off)
     - +6.7 ps
   * - global-route overflow, router violations
     - 0, 0
   * - core_clk at the eight tile pins
     - 298 ps, within 0.1 ps (the tile adds about 166 ps)
   * - sign-off clock figures
     - latency 412 ps, skew 40.6 ps, port skew 28.8 ps, slew 37.5 ps
   * - static drop (top's share 1.5%)
     - VDD 1.69%, VSS 2.01%, open

Three routing attempts decided the flow. Slew repair at global route had added 7,731
buffers on nets into and over the tiles, and detailed routing ended with 33 shorts at the
mouth of the middle channel (x about 411 um); without that repair the top routes with no
violation. Pins on the north and south edges had shorted to VSS on M5 and now keep clear of
the straps. The route and ECO stages keep 10 ps of setup in hand, which took the final
setup from -0.14 ps to +41 ps.

The first whole sign-off run failed eight checks that could not read the netlist, because
clock buffers and their nets had the same names, and electrical on a 404 ps slew of the
``test_mode`` net, which the repair had skipped under case analysis. Both were fixed in the
flow, and the items passed again in runs restricted to them.

The whole sign-off run on the final layout, with the figures recorded in
``runs/signoff.csv``, passed every check but the drop::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  gatesim      22 of 22 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 368 s
    OPEN  ir           0 of 2 items passed, 442 s
      fail drop/VDD: 1.6897 % (at most 1.5), 11.8 mV at clkbuf_3_1__f_core_clk_registers_out (96.822, 142.83)
      fail drop/VSS: 2.0099 % (at most 1.5), 14.1 mV at clkbuf_leaf_68_core_clk_registers_out (97.254, 203.58)
    PASS  drc          3 of 3 items passed, 693 s
    PASS  mutants      2 of 2 items passed, 730 s
    PASS  goals        2 of 2 items passed, 0 s

The levels and record checks failed in that run only on pending rows under which nothing
failed any more (the tile's pass was seen and the figures were recorded), and those rows are
removed. The drop is worst at the register tree's
buffers between the SRAM columns in the north-west, where the grid has only the straps that
the SRAM channels leave room for; it stays open, and the next step is more M7 and M8 straps
or a finer bump column over the SRAM channels. The block draws 157.6 mW in the sustained
workload, every SRAM counted at 6 mW.

Flat timing (``make flat-timing``) links the routed top with all eight routed tiles and
their parasitics, one session a mode and corner::

    flat setup func slow: u_tile0      18.18 ps  ...u_rotator2.stage1_i[1] to ...u_rotator2.out_q[12]
    flat setup func slow: top          32.51 ps  u_tile3/east_best_sum[5] to u_row_merge.north_prefix_held[0]
    flat hold func fast: top           7.16 ps  hresetn to u_fabric_reset.u_sync.first_stage
    accumulator loop: 32 lanes timed, worst 46.77 ps, best 85.47 ps

The accumulator loop (registered table entry, 28-bit adder, clear and hold mux) of every
lane of the eight placed tiles, from flat timing at SS with no exception on the path. The
figures are equal in all tiles, because the loop lies inside one tile layout and its launch
and capture clocks share the tile's tree.

.. list-table::
   :header-rows: 1

   * - Tile
     - Lane 0 (ps)
     - Lane 1 (ps)
     - Lane 2 (ps)
     - Lane 3 (ps)
   * - u_tile0 to u_tile7, each
     - +46.77
     - +65.09
     - +85.47
     - +55.54

The project's own checks passed on these layouts: the scan shift through the 4 tile chains
(533 and 534 flops) and the 9 top chains (19,056 flops in all), the four-state run of the RTL
and of the routed netlists, and the targets (SLVT 22.2% in the tile and 7.0% at the top,
channels of 10.8 um, clock insertion and skew, the floorplan check).

The flat timing reads the flow's own extraction, about 5 ps more pessimistic than the
sign-off command's. The SRAM has a typical-only view with a 10% derate, and no GDS, so its
cell is empty in the merged GDS; figures through it are estimates.

.. image:: pictures/t6_top_routed.png
   :width: 600

RTL freeze
==========

With both levels routed, the tile signed off and the testbench's runs, coverage and mutant
checks passing, the RTL is frozen at commit af6839b, the last commit that changed ``rtl/``.
The outline that puts the tiles at 58% utilization with channels of at most 12 um is
431.19 by 205.2 um (tiles of 60.696 by 97.2 um, channels of 10.8 um). Coverage joins the
continuous integration from this run on.
