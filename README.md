# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,120 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Routed top level, run t6](runs/pictures/t6_top_routed.png)

**The design is not signed off.** The tile `tas_tile` passes every check of the sign-off
command (SIGNOFF PASS, run t5). The top `tas` is routed and its GDS and hand-off views are
built, and its whole sign-off run passes every check but the static IR drop, which misses
the top's share of the limit. That item stands open in `signoff/pending`.

The RTL is frozen at commit af6839b. The outline that puts the tiles at 58% utilization with
channels of 10.8 um is 431.19 by 205.2 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 892.8 ps at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | tile +23.8 ps, top +41.4 ps (sign-off); flat +18.2 ps | t5, t6 |
| hold | at FF, 8 ps uncertainty | tile +11.7 ps, top +6.7 ps (sign-off); flat +7.2 ps | t5, t6 |
| fabric clock | 2.5 ns, asynchronous to core_clk | met at both corners | t6 |
| scan shift mode | 100 MHz | met, 4 tile chains and 9 top chains shift | t5, t6 |
| accumulator loop, every lane of all eight tiles, flat timing, no exception | one cycle | +46.8 to +85.5 ps (32 lanes) | t6 |
| request to decision | at most 544 cycles | 538 (sustained workload) | t5 |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | t5 |
| tile utilization | 58% | 58.6% | t5 |
| SLVT share | at most 28% of cells at every level | tile 22.2%, top 7.0% | t5, t6 |
| static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.23%; top VDD 1.69%, VSS 2.01% (open) | t5, t6 |
| placed cells | about 225,000 | 204,860 (8 x 24,258 + 10,796) | t5, t6 |
| outline | about 2:1, west to east | 431.19 x 205.2 um | t6 |
| channels between tiles | at most 12 um | 10.8 um | t6 |
| layers | tiles M1 to M6, top to M7, M8 and M9 for power | as specified | t5, t6 |

Run records are in `runs/`.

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
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `designs/` | the description of each level for the sign-off command |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenSTA,
Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions. The ASAP7 platform is used where it lies
under `$FLOW_HOME/platforms/asap7`.

## Use

`make ci` is the test command. It runs the model's self-check, checks the generated files,
runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, takes the
tile through global placement and proves its netlist equal to the RTL, places the top and
checks it against the floorplan targets, and runs the early sign-off of both levels. `.ci/run`
installs what it needs and calls it; it takes about 15 minutes, most of it the top's mutant check.

`make signoff` builds both levels to GDS from a clean checkout, runs the sign-off command on
the tile and the top, and then the project's own checks (`make checks`): flat timing across
the hierarchy with the accumulator table, the scan shift through every chain, a four-state
run in which no control output is unknown after reset, and the targets that the command does
not judge. `make tas-handoff` writes the views for chip integration (GDS, LEF, Liberty for
each corner, netlist, SPEF and SDC) into `build/handoff/`. `build/` may be a link to a kept
folder; a stage is redone when the content of its inputs changes.
