# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,200 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Routed top level, release 2.0, run s3](runs/pictures/s3_top_routed.png)

**Release 2.0, signed off at 1,200 MHz.** One `make signoff` from a clean checkout at commit
64dd92f (run s3) built both levels to GDS and gave SIGNOFF PASS for the tile `tas_tile` and
the top `tas`, the project's own checks passed, and the hand-off views were written and read
back; `signoff run --release` then passed on both levels, on the same layouts. Release 2.0 is
the function of release 1.1, with the SNR offset stage now in the RTL, at an 833.3 ps core
clock instead of 892.8 ps. Its outline, pins and pin order and the cycle at which every port
moves are those of release 1.1, so it is a drop-in for it. No item is open. The release
note in `doc/` (Lungwort-TAS releases) lists the views, and the integration notes give the
new clock, insertion delays, timing views, power and drop.

**Earlier releases.** Release 1.0 (commit cd93fbd, run t8) and release 1.1 (commit 35f5e8f,
run e1) are signed off at 1,120 MHz. Release 1.1 added `SNR_OFFSET` at 0xC0 as a functional
ECO on the routed top of release 1.0. Each is rebuilt from a checkout of its commit, in a
clone that stands alone, with `make signoff`; runs t8 and e1 hold the figures and file
hashes to compare with. The release note says why such a clone is needed.

The outline that puts the tiles at 58% utilization with channels of 10.8 um is 431.19 by
205.2 um, and both outlines are held to the specification's die-area goals by the sign-off
command. The testbench of release 1.1 is frozen for release 2.0.

## Targets and results

Every figure of release 2.0 is from run s3, the clean build at commit 64dd92f; the last
column gives release 1.1 (runs t8 and e1) where it differs.

| Target | Specification | Release 2.0 | Release 1.1 |
|---|---|---|---|
| core clock, setup | 833.3 ps (1,200 MHz) at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | tile +23.9 ps, top +40.6 ps (sign-off); flat, tile +15.8 ps, top +35.0 ps | at 892.8 ps: tile +23.8 ps, top +18.7 ps |
| hold | at FF, 8 ps uncertainty | tile +12.5 ps, top +9.4 ps (sign-off); flat, tile +12.7 ps, top +9.7 ps | tile +11.7 ps, top +4.9 ps |
| fabric clock | 2.5 ns, asynchronous to core_clk | met at both corners | |
| scan shift mode | 100 MHz | met; 4 tile chains and 9 top chains shift | |
| accumulator loop, every lane of all eight tiles, flat timing, no exception | one cycle | +28.87 to +70.67 ps (32 lanes) | +46.77 to +85.47 ps |
| request to decision | at most 544 cycles | 539 cycles, 449.2 ns (sustained workload) | 539 cycles, 481.2 ns |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | |
| tile utilization | 58% | 60.4% | 58.6% |
| SLVT share | at most 28% of cells at every level | tile 22.0% (5,615 of 25,572), top 7.5% (871 of 11,650) | tile 22.2%, top 8.9% |
| static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile VDD 0.24%, VSS 0.25%; top VDD 1.08%, VSS 1.04% | tile 0.23%; top 0.92%, 0.90% |
| placed cells | about 225,000 | 216,226 (8 x 25,572 + 11,650) | 205,742 |
| outline | about 2:1, west to east; die area at most 88,481 um2, tile 5,900 um2 | 431.19 x 205.2 um (88,480 um2), tile 60.696 x 97.2 um (5,899.7 um2), pins as release 1.1 | |
| channels between tiles | at most 12 um | 10.8 um | |
| layers | tiles M1 to M6, top to M7, M8 and M9 for power | as specified | |
| workload power at TT | | 169.1 mW | 157.8 mW |

The clock alone explains 11.2 mW of the 11.4 mW that the workload power rose: with 7.1% more
cycles a second, every dynamic part grows by that share, and leakage (about 1.5 mW) stays. The
tiles draw 88.4 mW (79.3 mW), 11.5% more, because they also hold 5.4% more cells after the
faster repair; the SRAMs are counted from their typical view and rise 2.3%. The drop analysis
assumes the specification's 6 mW for each SRAM at any clock.

The sign-off command's coverage check reports 100% of lines and 100% of branches for the
tile, and 100% of lines and 99.6% of branches for the top. The two branches that the top's
runs do not reach are the `test_mode` arms of the ready signals of the bridge's two halves
(`tas_ahb_bridge_core` and `tas_ahb_bridge_fabric`), because the testbench runs with
`test_mode` low; the scan shift check runs the routed netlists with `test_mode` high, but it
does not count towards coverage.
No coverage exclusion is configured. The run records are in `runs/`: run s1 is the placed
study at 833.3 ps, run s2 the layout fixes and the first sign-off, and run s3 the clean
build with its release runs, checks and DRC draws.

## Limitations

- The SRAM `fakeram_256x128` has a typical-only timing view, derated by 10%, and no layout.
  Timing, power and IR drop through it are estimates, and its cell is empty in the GDS.
- ASAP7 has no LVS deck: the sign-off command traces the GDS's metal and vias to the cells'
  pins and extracts no device. Its DRC deck runs on a sample of the die's windows in each run,
  and does not judge 14 rule classes at the top (11 in the tile) that stock blocks break too.
- The sign-off command's comparison of the tile's netlist with its RTL settles 537 of 6,574
  compare points by 20,000 random cycles, not by proof. The project's equivalence check of
  the routed tile netlist (`make tile-equiv-final`) proves every point with `scan_en` low; it
  reports a netlist with one XOR gate swapped for an XNOR as not equivalent (run t7).
- The flat timing across the hierarchy reads the flow's own extraction, which is more
  pessimistic than the sign-off command's.
- The mutant check passes its quotas with four survivors in the tile's draw (19, 93, 98 and
  110) and three in the top's (8, 24 and 95). Run m1 shows each to change no port under any
  input that the specification allows; survivor 24 was traced by reading the RTL, with no
  proof. The testbench is frozen for release 2.0, so no test was added.
- The sign-off bench runs each test at one seed, which sets the phase between the clocks.
  `make bench-seeds` runs the crossing tests at 16 further seeds in the simulator, outside
  the sign-off command.
- The top's setup margin moved by some 20 ps between layouts that differed only in the
  tile's `rst_n` buffer (run s2), so a later change of either level should be judged on
  the routed top.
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
empty home it took 19 minutes on 15 cores on the fold of ECO 1 (commit c9c9537) and 21
minutes at commit 0ace816, with the bench at 833.3 ps and the offset run at 831.8 ps, most
of it the mutant checks. Later commits change only documents and run records.

`make signoff` builds both levels to GDS from a clean checkout, runs the sign-off command on
the tile and the top, then the project's own checks (`make checks`): flat timing across the
hierarchy with the accumulator table, the scan shift through every chain, a four-state run in
which no control output is unknown after reset, the targets that the command does not judge,
a proof that the routed tile's netlist equals the RTL, and the crossing tests at further
seeds (`make bench-seeds`). It ends by writing the views for chip integration
(`make tas-handoff`: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC of each mode)
into `build/handoff/` and reading each of them back (`make handoff-check`), which also holds
the LEF's size, pins, shapes and order to those of release 1.1. In run s3 it took
47 minutes on 15 cores, under five of them layout. `make cell-units` and `make pin-table` print
the placed cells by unit and the routed top's pins. `build/` may be a link to a kept folder; a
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
