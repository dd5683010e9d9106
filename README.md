# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,120 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Routed top level, run t7](runs/pictures/t7_top_routed.png)

**Both levels are signed off.** The tile `tas_tile` passes every check of the sign-off
command (SIGNOFF PASS, run t5), and so does the top `tas` with the tile's views and GDS
(SIGNOFF PASS, run t7, commit 0ab2521), and both pass the command's release bars. No item is
open, so there is no `signoff/pending` and no `tb/pending`. What the sign-off
rests on that is only estimated is listed under Limitations below.

The RTL is frozen at commit af6839b. The outline that puts the tiles at 58% utilization with
channels of 10.8 um is 431.19 by 205.2 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 892.8 ps at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | tile +23.8 ps, top +19.4 ps (sign-off); flat, tile +18.2 ps, top +5.7 ps | t5, t7 |
| hold | at FF, 8 ps uncertainty | tile +11.7 ps, top +4.8 ps (sign-off); flat, tile +11.7 ps, top +5.7 ps | t5, t7 |
| fabric clock | 2.5 ns, asynchronous to core_clk | met at both corners | t7 |
| scan shift mode | 100 MHz | met, 4 tile chains and 9 top chains shift | t5, t7 |
| accumulator loop, every lane of all eight tiles, flat timing, no exception | one cycle | +46.8 to +85.5 ps (32 lanes) | t6, t7 |
| request to decision | at most 544 cycles | 538 (sustained workload) | t5 |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | t5 |
| tile utilization | 58% | 58.6% | t5 |
| SLVT share | at most 28% of cells at every level | tile 22.2%, top 8.8% | t5, t7 |
| static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile 0.23%; top VDD 0.92%, VSS 0.90% | t5, t7 |
| placed cells | about 225,000 | 205,469 (8 x 24,258 + 11,405) | t5, t7 |
| outline | about 2:1, west to east | 431.19 x 205.2 um | t6, t7 |
| channels between tiles | at most 12 um | 10.8 um | t6, t7 |
| layers | tiles M1 to M6, top to M7, M8 and M9 for power | as specified | t5, t7 |

Run records are in `runs/`.

## Limitations

- The SRAM `fakeram_256x128` has a typical-only timing view, derated by 10%, and no layout.
  Timing, power and IR drop through it are estimates, and its cell is empty in the GDS.
- ASAP7 has no LVS deck: the sign-off command traces the GDS's metal and vias to the cells'
  pins and extracts no device. Its DRC deck runs on a sample of the die's windows in each run.
- The sign-off command's comparison of the tile's netlist with its RTL settles 531 of 6,574
  compare points by 20,000 random cycles, not by proof. The project's equivalence check of
  the routed tile netlist (`make tile-equiv-final`) proves every point with `scan_en` low; it
  reports a netlist with one XOR gate swapped for an XNOR as not equivalent (run t7).
- The flat timing across the hierarchy reads the flow's own extraction, which is more
  pessimistic than the sign-off command's (run t7).
- The mutant check passes its quotas with four survivors in the tile's draw and two in the
  top's. Each is shown in run m1 to change no port under any input that the specification
  allows.
- The DRC deck does not judge 14 rule classes at the top (11 in the tile) that stock blocks
  break too.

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
| `signoff/` | sign-off configuration and the specification's limits; `signoff/pending` lists open items when there are any |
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
runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels,
takes the tile through global placement and proves its netlist equal to the RTL, places the top and
checks it against the floorplan targets, and runs the early sign-off of both levels. The top
is placed with the routed tile's views, so a run from a clean checkout takes the tile through
routing first. `.ci/run` installs what it needs and calls it; from a clean checkout it took
13 minutes on 15 cores, most of it the mutant checks.

`make signoff` builds both levels to GDS from a clean checkout, runs the sign-off command on
the tile and the top, and then the project's own checks (`make checks`): flat timing across
the hierarchy with the accumulator table, the scan shift through every chain, a four-state
run in which no control output is unknown after reset, the targets that the command does
not judge, and a proof that the routed tile's netlist equals the RTL. `make tas-handoff`
writes the views for chip integration (GDS, LEF, Liberty for each corner, netlist, SPEF and
SDC) into `build/handoff/`. `build/` may be a link to a kept
folder; a stage is redone when the content of its inputs changes. A rebuild from synthesis
gave the signed-off DEF, netlists and views of both levels again, and the same GDS byte for
byte (run t7).
