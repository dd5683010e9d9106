# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,200 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Routed top level, release 2.1, run p2](runs/pictures/p2_top_routed.png)

**Release 2.1, signed off at 1,200 MHz.** One `make signoff` from a clean checkout at commit
093e5c4 (run p2) built both levels to GDS and gave SIGNOFF PASS for the tile `tas_tile` and
the top `tas`, the project's own checks passed, and the hand-off views were written and read
back; `signoff run --release` then passed on both levels, on the same layouts. Release 2.1 is
release 2.0 with spare cells designed into both levels, and nothing else changed: the RTL,
function, testbench, clocks and modes, outline, pins and pin order, the cycle at which every
port moves and the scan chains are those of release 2.0, and the hand-off LEF is release
2.0's byte for byte. It is a drop-in for release 2.0. No item is open. The release note in
`doc/` (Lungwort-TAS releases) lists the views, and the integration notes give the spares,
what a metal-only fix may change, and the new insertion delays, timing views and power.

**Why spare cells.** Once the chip's base layers are made, a fix of function can change only
metal and via layers, so it can only rewire cells that are already placed. The spares serve
no function: each of the 147 groups (14 in every tile, 35 in the top's own logic) holds two
NAND2, two NOR2, an inverter, an AOI21, an OAI21, an AO22, an XOR2, a buffer, one or two
scan flops, and a free tie-high and tie-low, with every input tied low and every output
open. The specification's section Spare cells derives the mix, the flop scheme (off the
scan chains, clocked by the free-running clock of their domain), the reach of each class
of path and the places; `make spare-table` lists every spare and the free routing tracks
around each group. Cell counts below give the functional cells and the spares apart.

**Earlier releases.** Release 1.0 (commit cd93fbd, run t8) and release 1.1 (commit 35f5e8f,
run e1) are signed off at 1,120 MHz, release 2.0 (commit 64dd92f, run s3) at 1,200 MHz.
Release 1.1 added `SNR_OFFSET` at 0xC0 as a functional ECO on the routed top of release
1.0, and release 2.0 took it into the RTL at an 833.3 ps core clock. Each is rebuilt from a
checkout of its commit, in a clone that stands alone, with `make signoff`; runs t8, e1 and
s3 hold the figures and file hashes to compare with. The release note says why such a clone
is needed for releases 1.0 and 1.1.

The outline that puts the tiles at 58% utilization with channels of 10.8 um is 431.19 by
205.2 um, and both outlines are held to the specification's die-area goals by the sign-off
command. The testbench of release 1.1 is frozen for releases 2.0 and 2.1.

## Targets and results

Every figure of release 2.1 is from run p2, the clean build at commit 093e5c4; the last
column gives release 2.0 (run s3).

| Target | Specification | Release 2.1 | Release 2.0 |
|---|---|---|---|
| core clock, setup | 833.3 ps (1,200 MHz) at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | tile +23.8 ps, top +21.0 ps (sign-off); flat, tile +17.4 ps, top +14.2 ps | tile +23.9 ps, top +40.6 ps; flat +15.8, +35.0 ps |
| hold | at FF, 8 ps uncertainty | tile +12.6 ps, top +8.6 ps (sign-off); flat, tile +12.9 ps, top +6.8 ps | tile +12.5 ps, top +9.4 ps; flat +12.7, +9.7 ps |
| fabric clock | 2.5 ns, asynchronous to core_clk | met at both corners | met |
| scan shift mode | 100 MHz | met; 4 tile chains and 9 top chains shift, with the lengths and polarities of release 2.0 | met |
| accumulator loop, every lane of all eight tiles, flat timing, no exception | one cycle | +53.62 to +73.97 ps (32 lanes) | +28.87 to +70.67 ps |
| request to decision | at most 544 cycles | 539 cycles, 449.2 ns (sustained workload) | the same |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | the same |
| tile utilization | 58%, within 3 points | 60.7% (sign-off), 60.1% (floorplan check) | 60.4%, 59.8% |
| SLVT share | at most 28% of cells at every level, spares included | tile 24.4% (6,271 of 25,749), top 12.6% (1,655 of 13,142) | tile 22.0%, top 7.5% |
| static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile VDD 0.26%, VSS 0.25%; top VDD 0.99%, VSS 1.00% | tile 0.24%, 0.25%; top 1.08%, 1.04% |
| placed cells | about 225,000 | 217,041 functional (8 x 25,553 + 12,617) and 2,093 spare (8 x 196 + 525) | 216,226 |
| spare cells | groups in every tile lane, the best-hypothesis compare and every top region | 147 groups, 2,093 cells, 240.0 um2 (14 a tile, 35 at the top) | none |
| outline | about 2:1, west to east; die area at most 88,481 um2, tile 5,900 um2 | 431.19 x 205.2 um (88,480 um2), tile 60.696 x 97.2 um (5,899.7 um2); hand-off LEF byte for byte release 2.0's | the same |
| channels between tiles | at most 12 um | 10.8 um | the same |
| layers | tiles M1 to M6, top to M7, M8 and M9 for power | as specified | the same |
| workload power at TT | | 169.9 mW, of which the spares 0.26 mW (clock pins of the spare flops) and 0.5 uW leakage | 169.1 mW |
| wire length | | tile 102,057 um, top 253,590 um | 102,136 um, 258,893 um |

The top's setup margin fell from +40.6 to +21.0 ps. Its worst path is now the row merge
from `u_tile7/east_best_sum[3]`, and the four top layouts of run p1 ended between +11 and
+17 ps in the flow's report, with the ingest registers the worst in two of them until the
input strip's groups were moved out of them. The tile kept its margin (+23.8 ps), and its
accumulator loop gained 25 ps in lane 0 from the repair's different path. The workload power
rose by 0.8 mW, most of it the 182 spare flops' clock pins; the spare gates switch nothing.
The tiles draw 89.0 mW (88.4 mW in release 2.0); the SRAMs are counted from their typical
view. The drop analysis assumes the specification's 6 mW for each SRAM at any clock.

The sign-off command's coverage check reports 100% of lines and 100% of branches for the
tile, and 100% of lines and 99.6% of branches for the top. The two branches that the top's
runs do not reach are the `test_mode` arms of the ready signals of the bridge's two halves
(`tas_ahb_bridge_core` and `tas_ahb_bridge_fabric`), because the testbench runs with
`test_mode` low; the scan shift check runs the routed netlists with `test_mode` high, but it
does not count towards coverage.
No coverage exclusion is configured. The run records are in `runs/`: run p1 records the
spare scheme's trial, the checks' bad-input trials and the layouts with spares, and run p2
the clean build of release 2.1 with its release runs, checks and DRC draws; runs s1 to s3
are those of release 2.0.

## Limitations

- The SRAM `fakeram_256x128` has a typical-only timing view, derated by 10%, and no layout.
  Timing, power and IR drop through it are estimates, and its cell is empty in the GDS.
- ASAP7 has no LVS deck: the sign-off command traces the GDS's metal and vias to the cells'
  pins and extracts no device. Its DRC deck runs on a sample of the die's windows in each run,
  and does not judge 14 rule classes at the top (11 in the tile) that stock blocks break too.
- The sign-off command's comparison of the tile's netlist with its RTL settles 539 of 6,574
  compare points by 20,000 random cycles in run p2, not by proof. The project's equivalence
  check of the routed tile netlist (`make tile-equiv-final`) proves every point with `scan_en` low; it
  reports a netlist with one XOR gate swapped for an XNOR as not equivalent (run t7).
- The flat timing across the hierarchy reads the flow's own extraction, which is more
  pessimistic than the sign-off command's.
- The mutant check passes its quotas with four survivors in the tile's draw (19, 93, 98 and
  110) and two or three in the top's (8 and 95, and 24, which run p2's draw set aside by the
  command's rule). Run m1 shows each to change no port under any input that the
  specification allows; survivor 24 was traced by reading the RTL, with no proof. The
  testbench is frozen for releases 2.0 and 2.1, so no test was added.
- The sign-off bench runs each test at one seed, which sets the phase between the clocks.
  `make bench-seeds` runs the crossing tests at 16 further seeds in the simulator, outside
  the sign-off command.
- The top's setup margin moved by some 20 ps between layouts that differed only in the
  tile's `rst_n` buffer (run s2), and fell from +40.6 to +21.0 ps at sign-off with the
  spares (runs p1 and p2), so a later change of either level should be judged on the
  routed top.
- Spare cells: a spare flop taken into use by a metal-only fix is off the scan chains, so no
  chain tests it. Endpoints with under about 32 ps of flat slack cannot take an added gate
  at 833.3 ps, so a fix there needs new base layers; they include the tightest lane
  pipeline, compare, ingest and row-merge endpoints (specification, section Spare cells).
  Within their reach lie 74% of the tile's lane pipeline endpoints, 64% of its compare, 33%
  of the top's ingest, 81% of its output ports and 90% to 100% of every other class (run
  p1). The tile's groups sit at the medians of equal thirds of each lane's cells, so the
  tile's northmost 17 um holds 37 lane endpoints above 100 ps that no group reaches; a
  variant that spread them stopped at the SLVT cap of the placed tile and was not taken.
- The worst setup slack into an SRAM input fell from +103.0 to +50.3 ps with the spares in
  the SRAM channels; it is the margin that the real memory's input timing may use.
- The free tracks of `make spare-table` are tracks that run free across a group's whole
  window; spacing to neighbouring wires is not checked, and far nets are read only for their
  places.
- The bad-input trials of the scan shift check and of the flow's constraint check ran on
  routed databases of release 2.0 with spare groups added in a scratch build, not on the
  layouts of release 2.1 (run p1); those of the floorplan check run on the build's own
  layouts with `make spare-trials`.
- A write of `SNR_OFFSET` sent down the update chain as a word for hypothesis 48 would change
  no port, so no test can catch it (DR-19).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the generators of the tables and test cases |
| `tb/` | the self-checking top-level testbench and the SRAM model for simulation |
| `tests/cases/` | test inputs written by the project's generators |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: common settings and one file per stage for each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's limits; `signoff/pending` lists open items when there are any (none now) |
| `designs/` | the description of each level for the sign-off command |
| `doc/` | specification, interface, design review, integration notes and release note |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenSTA,
Yosys, Verilator and KLayout with its Python module, and the synthesis, layout, simulation and
equivalence tools that the README in `tools/` names with their versions. The ASAP7 platform is used where it lies
under `$FLOW_HOME/platforms/asap7`. `make prerequisites`, which `make signoff` runs first,
stops with the name of any command or module that is missing.

## Use

`make ci` is the test command. It runs the model's self-check, checks the generated files,
runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels,
takes the tile through global placement and proves its netlist equal to the RTL, places the top and
checks it against the floorplan targets, and runs the early sign-off of both levels. The top
is placed with the routed tile's views, so a run from a clean checkout takes the tile through
routing first. `.ci/run` installs what it needs and calls it. From a clean checkout with an
empty home it took 22 minutes on 15 cores at commit 093e5c4, the build commit of release 2.1,
where the floorplan check also holds the spare groups of both levels, and 21 minutes at
commit 0ace816 (release 2.0), with the bench at 833.3 ps and the offset run at 831.8 ps, most
of it the mutant checks. Later commits change only documents and run records.

`make signoff` builds both levels to GDS from a clean checkout, runs the sign-off command on
the tile and the top, then the project's own checks (`make checks`): flat timing across the
hierarchy with the accumulator table, the scan shift through every chain, a four-state run in
which no control output is unknown after reset, the targets that the command does not judge,
a proof that the routed tile's netlist equals the RTL, and the crossing tests at further
seeds (`make bench-seeds`). It ends by writing the views for chip integration
(`make tas-handoff`: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC of each mode)
into `build/handoff/` and reading each of them back (`make handoff-check`), which also holds
the LEF's size, pins, shapes and order to those of release 1.1. In run p2 it took
62 minutes on 15 cores, eight of them layout, beside other runs (47 minutes in run s3). `make cell-units` and `make pin-table` print
the placed cells by unit and the routed top's pins.

For the spare cells, on the routed layouts: `make spare-table` lists every spare with its
cell, group, region and place, and the free routing tracks around each group, for the
planning of a metal-only fix; `make spare-pictures` draws both levels with the groups
marked; `make spare-power` gives the spares' power at the typical corner; `make
slack-classes` gives the flat setup slack of every endpoint by class of path, with the share
that a spare group can reach; and `make spare-trials` breaks each spare rule of the floorplan
check once on a copy of the placed DEFs and expects the check to fail. None of them is part
of `make ci` or `make signoff`. `build/` may be a link to a kept folder; a
stage is redone when the content of its inputs changes. A rebuild from synthesis gave the
signed-off DEF, netlists and views of both levels again, and the same GDS byte for byte (runs
t7 and t8).

`make bench-seeds` runs the testbench's crossing tests (`fabric_reset`, `core_reset`,
`both_resets`, `definitions` and `collisions`) in the simulator at seeds 2 to 17 with the
833.3 ps core period, eight runs at a time. The sign-off bench holds one seed of each, and the
seed sets the starting phase of hclk against the core clock. In a short test such as
`fabric_reset` that phase drifts through less than half a core period. A line for each run gives its phase and result, and
the target passes when every run exits cleanly and ends in BENCH PASS. The logs are kept in
`build/checks/bench_seeds/`. The 80 runs took about 40 seconds on 15 cores, and `BENCH_SEEDS`
and `BENCH_SEED_TESTS` choose other seeds and tests.
