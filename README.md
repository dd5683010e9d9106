# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,120 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Top-level floorplan, run t4](runs/pictures/t4_top_placed.png)

**The design is not signed off.** The block has been placed at both levels; clock trees,
routing and the full sign-off runs are the next steps. Every open item stands in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 892.8 ps at SS, 0.63 V, 100 C, 27 ps setup uncertainty, 5% OCV | tile +11.1 ps after the clock tree; top +60.9 ps placed, ideal clocks | t3, t4 |
| fabric clock | 2.5 ns, asynchronous | top placed, met | t4 |
| hold at FF | 8 ps uncertainty | tile +10.0 ps after the clock tree | t3 |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | bench, commit af6839b |
| request to decision | at most 544 cycles | 538 (sustained workload) | bench, commit af6839b |
| tile utilization | 58% | 57.8% after the clock tree | t3 |
| tile size | about 26,000 placed cells | 23,714 after the clock tree, before routing | t3 |
| top own logic | about 16,000 placed cells | 9,883 placed | t4 |
| SLVT share | at most 28% of cells at every level | tile 22.7%, top 3.4% | t3, t4 |
| outline | about 2:1, west to east | 431.2 x 205.2 um | t4 |
| channels between tiles | at most 12 um | 10.8 um | t4 |
| static IR drop | at most 2% per rail (0.5% tile, 1.5% top) | not measured yet | - |
| accumulator loop slack, every lane | recorded from flat timing | not measured yet | - |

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
runs the sign-off command's lock, design, bench and mutant checks on both levels, takes the
tile through global placement and proves its netlist equal to the RTL, places the top and
checks it against the floorplan targets, and runs the early sign-off of both levels. `.ci/run`
installs what it needs and calls it.

`make tile-clock` and `make tas-placed` build the layouts so far. `build/` is a link to a kept
folder; a stage is redone when the content of its inputs changes.
