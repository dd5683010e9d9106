# Lungwort-TAS

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz radio of a Wi-Fi 7
access point. It keeps the latest uplink channel estimates of eight stations in eight SRAMs.
When the MAC scheduler names a station, it predicts the SNR of every tone group for each of 48
transmit hypotheses (a subset of the four transmit chains with a cyclic delay on each), picks
the hypothesis with the best effective SNR and returns it with that SNR for rate selection.
The block is one ASAP7 hard macro, `tas`, at 1,200 MHz: eight copies of the hardened
partition `tas_tile` with four lanes each, eight 256x128 SRAMs, and the logic that feeds the
tiles and reduces their results.

![Routed top level, release 2.2, run q3, with the spares in use of ECO 2 and its rerouted nets](runs/pictures/q3_top_eco2.png)

**Release 2.2, signed off at 1,200 MHz.** One `make signoff` from a clean checkout at commit
7239b2a (run q3) built release 2.1 to GDS, matched its top and tile with run p2 by SHA-256,
applied ECO 2 to the routed top, and gave SIGNOFF PASS for the tile `tas_tile`, the top of
release 2.1 and the top of release 2.2. The project's own checks passed on the ECO layout,
and its hand-off views were written and read back. `signoff run --release` then passed on
the top of release 2.2, on the same layout in the kept build of run q1, as did three
further DRC draws. Release 2.2 limits `dec_snr` to 0 and 254, so that code 255, which
the MAC's rate selection reads as no estimate, never appears on a decision. Every other port,
register and cycle, the outline, pins, scan chains and hand-off LEF are those of release 2.1.
No item is open. The release note in `doc/` (Lungwort-TAS releases) lists the views and the
masks, and the integration notes give the changed rule, the spares in use and the changed
masks.

**Why a metal-only ECO.** The chip's base layers of release 2.1 were taken as made, so the fix
rewired spare cells that release 2.1 placed and changed only metal and via layers. Eight
spare gates of the group `middle_5`, 9 to 13 um from the decision SNR register, clear bit 0 of
the register's next state when `in_valid` and bits 7 to 1 are set. No cell was added,
removed, moved or resized, 18 nets were routed again on M2 to M4 with every other net held as
drawn, and six masks change: M2, M3, M4, V1, V2 and V3. The release note's section How ECO 2
was applied derives the logic from the routed netlist of release 2.1, the spares, the reach
and the goals.

**Release 2.3, in progress.** The mainline heads for release 2.3, which is to recover power at
1,200 MHz as a drop-in for release 2.2, with the same ports, cycles and hand-off LEF. It is
not a release yet, so the figures in the table below are those of releases 2.2 and 2.1; the
mainline's own are in the next paragraph and in run g6. ECO 2 is folded into the RTL
(`tas_snr_offset`), the model and the testbench, and `tb/` and `tests/cases/` hold the locked
testbench of release 2.2. The specification's section
Power breaks release 2.2's power down (runs g0 and i1), sets the targets (logic power on the
workload at most 90.30 mW against 95.06 mW, idle logic power at most 6 mW against 16.9 mW,
`power_mw` at most 150 mW against 169.93 mW) and predicts each measure's saving. The RTL
now has the clock gates of section Clock gates: one on each SRAM's clock, a root gate in each
tile with gates for the west register's fields and for each lane's definition copies, and
gates on the top's seldom-loaded registers. The frozen testbench passes on it with latency 539
and throughput 24, and the sign-off command's coverage and mutant checks pass with the frozen
testbench alone. At the clock stage the first gated layouts saved
22.87 mW of the SRAM stand-in's clock pin, 2.08 mW in the top's own cells and 0.36 mW of a
predicted 0.66 mW in each tile (run g2), and the gated tile closed through routing at 60.39%
utilization (run g3). A top routed around that tile draws 2.88 mW of idle logic power against
the bound of 6 mW (release 2.2: 16.89 mW) and 92.17 mW of logic on the workload by the
clock-stage method, before the lanes' definition gates (run g4).

**The mainline's build.** `make signoff` from a clean checkout at commit dee1bfc ran to the
end with exit 0 in 33 minutes on 15 cores (run g6), beside another run for its last six. The
sign-off command gave SIGNOFF PASS for `tas_tile` and `tas`: setup +22.5 and +23.2 ps, hold
+13.7 and +14.1 ps, static drop 0.25% and 0.74% (VDD), and `power_mw` 139.68 mW at the top,
within the goal of 150 mW (release 2.2: 169.93 mW). The project's checks passed: flat timing
with the top at +21.73 ps of setup and +9.21 ps of hold and every accumulator loop at +55.35
ps or more, the scan shift, the four-state runs, the targets, the tile's proof, the gate
proofs, the bench seeds, the clock gating testbench and an idle logic power of 2.609 mW
against the bound of 6 mW; the hand-off views were written and read back. Two changes made
that run pass where the one at d070080 stopped in the top's route: the fences of the
sequencer and the east strip take their units' logic and tree buffers, which took the nets
across the east mouth of the middle channel from 547 to 125, and the ECO stage balances the
tile registers against the top's again on the extracted wires. The logic power on the
workload (target 90.30 mW) was not measured on this build. Picture:
`runs/pictures/g6_top_routed.png`.

**Spare cells.** Release 2.1 added 147 spare groups (14 in every tile, 35 in the top's own
logic), each with two NAND2, two NOR2, an inverter, an AOI21, an OAI21, an AO22, an XOR2, a
buffer, one or two scan flops, and a free tie-high and tie-low, every input tied low and
every output open. The specification's section Spare cells derives the mix, the flop scheme,
the reach of each class of path and the places, and `make spare-table` lists every spare and
the free routing tracks around each group.

**Releases.** Release 1.0 (commit cd93fbd, run t8) and release 1.1 (commit 35f5e8f, run e1)
are signed off at 1,120 MHz, and release 2.0 (commit 64dd92f, run s3), release 2.1 (commit
093e5c4, run p2) and release 2.2 (commit 7239b2a, run q3) at 1,200 MHz. Release 1.1 added
`SNR_OFFSET` at 0xC0 as a functional ECO on the routed top of release 1.0, release 2.0 took it
into the RTL at an 833.3 ps core clock, release 2.1 added the spare cells, and release 2.2 is
ECO 2 on release 2.1. Each is rebuilt by `make signoff` in a clone that stands alone, checked
out at its commit, with an empty build folder that no other clone uses. For release 2.2 that
run rebuilds release 2.1, checks it against the SHA-256 of run p2 and then applies ECO 2. Runs
t8, e1, s3, p2 and q3 hold the figures and file hashes to compare with, and the release note
says why such a clone is needed for releases 1.0 and 1.1.

The outline that puts the tiles at 58% utilization with channels of 10.8 um is 431.19 by
205.2 um, and both outlines are held to the specification's die-area goals by the sign-off
command. The testbench in `tb/` is the locked testbench of release 2.2, that of release 1.1
with the limit of 254. Releases 2.0 and 2.1 ran that of release 1.1.

## Targets and results

Every figure of release 2.2 is from run q3, the clean build at commit 7239b2a, and the tile of
release 2.2 is that of release 2.1; the last column gives release 2.1 (run p2).

| Target | Specification | Release 2.2 | Release 2.1 |
|---|---|---|---|
| decision SNR | 0 to 254, 0 with index 63 | 0 to 254; the testbench fails any decision with 255, and two planted faults with the limits 255 and 253 each fail the bench | 0 to 255 |
| core clock, setup | 833.3 ps (1,200 MHz) at SS, 0.63 V, 100 C, 27 ps uncertainty, 5% OCV | tile +23.8 ps, top +21.2 ps (sign-off); flat, tile +17.4 ps, top +14.3 ps | tile +23.8 ps, top +21.0 ps; flat +17.4, +14.2 ps |
| hold | at FF, 8 ps uncertainty | tile +12.6 ps, top +8.6 ps (sign-off); flat, tile +12.9 ps, top +6.8 ps | the same |
| changed register, bit 0 | setup and hold met | setup +113.4 ps, hold +66.7 ps (flow's extraction) | +242.0 ps, +45.5 ps |
| fabric clock | 2.5 ns, asynchronous to core_clk | met at both corners | met |
| scan shift mode | 100 MHz | met; 4 tile chains and 9 top chains shift, with the lengths and polarities of release 2.1 | met |
| accumulator loop, every lane of all eight tiles, flat timing, no exception | one cycle | +53.62 to +73.97 ps (32 lanes) | the same |
| request to decision | at most 544 cycles | 539 cycles, 449.2 ns (sustained workload) | the same |
| throughput | 24 hypothesis-tones per cycle | 24.0 (sustained workload) | the same |
| metal-only fix | no cell added, removed, moved or resized; base layers and V4 up frozen | 0, 0, 0, 0; 18 nets routed again (goal at most 18); six masks changed: M2, M3, M4, V1, V2, V3 | none |
| tile utilization | 58%, within 3 points | 60.7% (sign-off), 60.1% (floorplan check) | the same |
| SLVT share | at most 28% of cells at every level, spares included | tile 24.4% (6,271 of 25,749), top 12.6% (1,655 of 13,142) | the same |
| static IR drop | 2% per rail: 0.5% tile, 1.5% top | tile VDD 0.26%, VSS 0.25%; top VDD 0.99%, VSS 1.00% | the same |
| placed cells | about 225,000 | 217,041 functional and 2,093 spare, of which 8 in use | 217,041 and 2,093 |
| spare cells | groups in every tile lane, the best-hypothesis compare and every top region | 147 groups, 2,093 cells; 8 in use in group `middle_5` | 147 groups, none in use |
| outline | about 2:1, west to east; die area at most 88,481 um2, tile 5,900 um2 | 431.19 x 205.2 um (88,480 um2), tile 60.696 x 97.2 um (5,899.7 um2); hand-off LEF byte for byte release 2.1's | the same |
| channels between tiles | at most 12 um | 10.8 um | the same |
| layers | tiles M1 to M6, top to M7, M8 and M9 for power | as specified | the same |
| workload power at TT | | 169.93 mW | 169.93 mW |
| wire length | | tile 102,057 um, top 253,714 um | 102,057 um, 253,590 um |

The fix moved the top's sign-off setup margin from +21.04 to +21.23 ps and left its hold, power
(169.930 mW, 15 nW more) and drop as they were; its worst path is still the row merge from
`u_tile7/east_best_sum[3]`. Bit 0 of the decision SNR register lost 128.5 ps of setup slack to
the three spare gate levels and their 12 um detour, within the 135 ps that the reach rule of
the specification foretold, and bits 1 to 7 lost about 19 ps to the new loads. Release 2.1's
top margin had fallen from +40.6 to +21.0 ps with the spares (run p1).

The sign-off command's coverage check reports 100% of lines and 100% of branches for the
tile, and 100% of lines and 99.6% of branches for the top of releases 2.1 and 2.2. The two
branches that the top's runs do not reach are the `test_mode` arms of the ready signals of the bridge's two halves
(`tas_ahb_bridge_core` and `tas_ahb_bridge_fabric`), because the testbench runs with
`test_mode` low; the scan shift check runs the routed netlists with `test_mode` high, but it
does not count towards coverage.
No coverage exclusion is configured. The run records are in `runs/`: run q1 records the
plan and the runs of ECO 2 on the kept build of release 2.1, with its failed first plan, run
q2 the first clean build, which stopped at the hand-off LEF's order of pins, and run q3 the
clean build of release 2.2 with its release run, checks, layer comparison and DRC
draws; runs p1 and p2 are those of release 2.1 and runs s1 to s3 those of release 2.0.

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
  testbench is locked, so no test was added.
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
- The top's mutant check passed on the RTL of release 2.2 with survivors 7, 9, 24 and 95
  (run q1). Survivor 9, in the offset stage, holds `u_snr_offset.out_hyp[5]` at 1 while
  `in_valid` is low, which changes `dec_hyp` only between decisions, where the interface
  gives it no value, so no test was added. The others are survivors of release 2.1 (run m1).
  No mutant of the draw lands on the limit. The top's two fault entries (`tests/faults`) and
  eight hand mutants in the simulator (run q1) stand in for that.
- A free tie cell of a spare group is written with no pins, so the sign-off command counts
  one taken into use as an added cell; ECO 2 takes no constant, and a later metal-only fix
  that needs one must take it from a tied gate input or a functional net (DR-42).

Open on the mainline, for release 2.3:

- With the clock gates, the tile's mutant draw leaves survivors 18 and 93 (29 of 30, 19 of 20
  in control) and the top's 7, 8, 23, 95, 101 and 103 (27 of 30 against a bar of 26, 17 of
  20), counted with the frozen testbench alone; in run g6 the command set 103 aside by its
  rule and drew another, which was caught (18 of 20). 8, 23 and 95 are release 2.2's 7, 24
  and 95.
  7 inverts the clock of a lane's definition gate, so the copies load half a cycle early,
  which matters only if an update word and a start tone reached a tile in one cycle, and the
  definitions hold updates back a cycle. 101 holds the sequencer's `launch_valid` at 1, which
  keeps gates open and sends junk tones that never start, clear or end a pass. 103 holds a
  tile's tone field gate open, so that tile's `east_tone_*` follow its west inputs between
  words, which the next tile ignores. No test was added for them, and the proof of the last
  two timed out.
- The sign-off command counts four runs of the clock gating testbench, in a form without
  probes. That form misses a tile root gate whose enable lacks `upd_valid`, which only the
  probe runs of `make gating-bench` catch (run g1).
- The locked clock gate model races in Verilator, where `idle_first_cycle` and
  `estimate_into_stopped_slot` fail on unchanged RTL with it, so the project runs the gating
  testbench in its own simulator and the sign-off command uses its own cell models.
- Size and threshold recovery gave nothing on the gated tile (run g3), and the tile's SLVT
  share at the placed stage changes by several points with small changes of the netlist: a
  build of the mainline stopped there at 31.8% (the cap is 28%) before the definition gates
  (run g5). The tile's synthesis now has a margin on the root gate's enable and a price on
  SLVT cells, and nine draws closed at 14.3% to 27.0% after the placed stage's repair, still
  close to the cap in four of them.
- The middle channel is the only way into the east strip between the tile rows. The fences
  of the sequencer and the east strip take the logic and the tree buffers of their units
  (run g6), which brought the nets across the east mouth from 547 to 125; the west mouth now
  carries 406 against 340 in release 2.2, and routed clean.
- The top's ECO stage repairs slew misses on the extracted wires with the full repair of the
  design, which also buffers several hundred nets into or over the tiles that break no
  limit: in run g6 it found 33 misses, put in 447 buffers and routed 1,352 nets again,
  which closed. A layout with more misses may not close there (a trial of run g6 that left
  long wires across an empty stretch of the channel found 152 and ended with 3,731
  violations).
- An idle tile leaks 0.10 mW in the idle measure, where unknown values sit in the lane
  pipelines, against 0.068 mW on the workload (run g4).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the generators of the tables and test cases |
| `tb/` | the self-checking top-level testbench and the SRAM model for simulation |
| `tests/cases/` | test inputs written by the project's generators |
| `tests/faults/` | planted faults for the sign-off command's faults check |
| `tests/idle_power_tb.sv` | the testbench of the idle power measure |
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

`make ci` is the test command. It runs the model's self-check and checks the generated
files. It runs the sign-off command's lock, design, bench, coverage and mutant checks on the
tile, and on the top the same checks and the faults check, which plants each fault of
`tests/faults` and expects the bench to fail. It takes the tile through global placement and
proves its netlist equal to the RTL, places the top and checks it against the floorplan
targets, and runs the early sign-off of both levels. The top is placed with the routed tile's
views, so a run from a clean checkout takes the tile through routing first. `.ci/run`
installs what it needs and calls it. From a clean checkout with an empty home it took 20
minutes on 15 cores at commit 3eb5f0a, with the clock gating testbench and the faults check.
Most of the time is the mutant checks.

`make signoff` builds both levels to GDS from a clean checkout, runs the sign-off command on
the tile and the top, the faults check included, then the project's own checks (`make checks`): flat timing across the
hierarchy with the accumulator table, the scan shift through every chain, a four-state run in
which no control output and no clock gate's enable is unknown after reset, the targets that
the command does not judge, a proof that the routed tile's netlist equals the RTL, and the
crossing tests at further seeds (`make bench-seeds`), the proof that a clock gate held open
changes no register or output (`make gate-hold`), the clock gating testbench
(`make gating-bench`) and the idle power measure (`make idle-power`). It ends by writing the views for chip integration
(`make tas-handoff`: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC of each mode)
into `build/handoff/` and reading each of them back (`make handoff-check`), which also holds
the LEF's size, pins, shapes and order to those of release 1.1. For release 2.1, in run p2,
it took 62 minutes on 15 cores, eight of them layout, beside other runs (47 minutes in run
s3); on the mainline at commit dee1bfc it took 33 minutes (run g6). `make cell-units` and `make pin-table` print the placed cells by unit and the routed
top's pins. `make power-breakdown` splits the power check of both levels by unit,
clock pins, clock gates and candidate gates, from the sign-off folders `POWER_TOP` and
`POWER_TILE` (release 2.2's top is the folder `tas_eco2` of its build), into
`build/power/breakdown.rst`. It stops on a missing file, a line it cannot read, an instance
that no unit claims, or sums that miss the power check's figures by more than 0.1%.

`make stage-power` measures the workload's power on a layout stage, by default the clock
stage of both levels (`STAGE_TILE_DB`, `STAGE_TOP_DB`): the frozen testbench's workload runs
on each level's stage netlist in the simulator, with the tiles as netlists for the tile's
figure and the top as a netlist for the top's, and the router's timer reads the activity with
placement estimates of the wires and the built tree at TT. It reports the tile, the top's own
cells, the SRAMs' Liberty power and the logic figure, eight tiles and the top's own cells, and
fails on a missing or unreadable report, activity for fewer than 95% of the pins, or sums that
do not add up (`make stage-power-trial` shows it). It took 6 minutes on release 2.2's clock
stage. `make clock-stage` reports the top's SRAM clock arrival, slew, read-data setup, input
hold and every gate's enable setup at the clock stage, one session for each corner, and
`make tile-floorplan` holds a tile alone to the floorplan targets, its spare flops behind its
root gate among them. `make xcheck-gates` is the four-state run of every gate's enable.
`make build/tas/STAGE_mouth.png` draws the east mouth of the middle channel at a saved stage
of the top (`final`, `11_route` and so on), and `python3 scripts/mouth_crossings.py DEF X Y0
Y1` counts the routed nets that cross the line x = X um between y = Y0 and Y1 um: 411.25, 97.2
and 108.0 for the east mouth, 136.0 for the west one (run g6).
`make gate-pictures` draws both routed levels with every clock gate ringed and named, the
flops behind each gate in a second colour and, at the top, each SRAM's gate marked at its
macro (`build/checks/gates_tile.png` and `gates_top.png`, about 12 s for both). A flop counts
under the nearest gate above it in the tree of buffers and inverters. The script fails on a
DEF without components or without a clock gate.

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

`make idle-power` measures the idle power of the routed macro. A testbench of its own
(`tests/idle_power_tb.sv`) runs the routed top with the eight routed tiles from an unknown
start: both resets at their specified lengths, the 48 definitions and `SNR_OFFSET`, every tone
of the eight slots and a request to each slot, whose decisions it awaits. From 6 us it holds
every input but the two clocks for 2.1 us (2,520 core and 840 bus cycles), and fails if an
output moves, a request is outstanding or an SRAM is enabled. The simulator writes the activity
of that window as SAIF. The router's timer then loads both levels at the typical corner with
each level's parasitics and the clocks at 833.3 ps and 2.5 ns, reads the activity, and writes
the power of every cell and the sums by tile, by the top's own cells and by kind of cell into
`build/idle_power/`. The check fails on a missing report or figure, a line that it cannot read,
activity for fewer than 95% of the pins, an SRAM enabled in the window, or idle logic power
above `IDLE_BOUND_MW` (6.0 mW). Idle logic power is that of the tiles and of the top's own
cells, and the SRAM macros' own Liberty power is reported apart. The netlists and parasitics
default to the main build's. Release 2.2's layout, on the kept build of run q3 (`Q` below), is
measured with

```
make idle-power IDLE_OUT=build/idle_power_2_2 \
  IDLE_TOP_NETLIST=$Q/tas_eco2/final.v IDLE_TILE_NETLIST=$Q/tas_tile/final.v \
  IDLE_TOP_SPEF=$Q/handoff_eco2/tas_typical.spef IDLE_TILE_SPEF=$Q/tas_tile/views/tas_tile_typical.spef
```

and gives 16.9 mW of idle logic power, so the check fails there on its bound (run i1). The
simulation took 7.6 minutes and 11.6 GB on two threads, and the analysis 34 seconds and 1.3 GB.
`make idle-power-trial` shows the check failing on a cut and on a corrupted copy of the report.
Neither target is part of `make ci` or `make signoff`.

`make bench-seeds` runs the testbench's crossing tests (`fabric_reset`, `core_reset`,
`both_resets`, `definitions` and `collisions`) in the simulator at seeds 2 to 17 with the
833.3 ps core period, eight runs at a time. The sign-off bench holds one seed of each, and the
seed sets the starting phase of hclk against the core clock. In a short test such as
`fabric_reset` that phase drifts through less than half a core period. A line for each run gives its phase and result, and
the target passes when every run exits cleanly and ends in BENCH PASS. The logs are kept in
`build/checks/bench_seeds/`. The 80 runs took about 40 seconds on 15 cores, and `BENCH_SEEDS`
and `BENCH_SEED_TESTS` choose other seeds and tests.

`make gating-bench` runs the clock gating testbench (`tests/tas_gating_tb.sv`, with the gate checks
that `tests/tas_gate_watch.sv` binds into `tas`) in the simulator, one run for each of its six
tests with every probe, and is part of `make checks`. The sign-off command runs an extra bench
only in its coverage and mutant checks, and the mutant check builds it on a flattened copy of
the design that has none of the instances the probes name. The `[[extra_bench]]` entry in
`signoff/tas.toml` therefore leaves the gate checks out and lists `tests/tas_gating_ports.sv`
ahead of the testbench, which defines `GATING_PORTS_ONLY` and so removes the probes. It runs
`idle_first_cycle`, `reset_alone`, `definition_while_stopped` and `estimate_into_stopped_slot`,
which keep their meaning at the ports. `sram_read_use` and `gates_hold` run only here, so this
target is the one that shows them passing. The logs are kept in `build/checks/gating_bench/`,
and `GATING_TESTS` and `GATING_SEED` choose other tests and seeds. Setting `GATING_FILES` to the
extra bench's files runs the port-only form in the simulator.
`make gate-trials` runs the six tests on fourteen copies of the RTL, each with one clock gate's
enable cut short by one cycle, and passes when every copy fails some test (run g1).
