==========================
Lungwort-TAS design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show, each with its failing case. A second review of the
plan added three cases on ordering and reset. Every fix below is part of the
Lungwort-TAS specification or the Lungwort-TAS interface. The covering tests are
runs of the top-level testbench (``+test=NAME``) and the layout runs of the Runs
table (t1 to t4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A request reads slot 3 while an estimate for slot 3 waits. The next
       request for slot 3 starts on the following cycle, so the held write never
       gets the port, the request reads a stale word and ``est_ready`` stays low
       for about 1,000 cycles. A write and a request for one idle slot in the
       same cycle meet the same way.
     - high
     - A request sees every write accepted up to its handshake. Every waiting
       write to the requested slot is written before the first read, one cycle
       each. A write to the slot under evaluation waits in a one-entry hold
       register, so writes to other slots go on.
     - ``+test=collisions``
   * - DR-2
     - Definition writes applied only between requests wait without bound while
       requests run back to back, at best one write per 512 cycles.
     - high
     - A write goes into the core register at once and launches an update word
       into staging copies in the lanes. Lanes load their active copies on the
       start tone of each request.
     - ``+test=workload``, ``+test=definitions``
   * - DR-3
     - A definition changes between two back-to-back requests. The update
       reaches a lane while tones of the first request are still in its stages,
       so later stages use the new mask and offset and the first sum is wrong.
     - high
     - Mask, subset offset and enable travel down the lane pipeline with each
       tone, and the enable travels with the finished sum.
     - ``+test=definitions``
   * - DR-4
     - The lane clock gate stopped logic that must run. Copies behind the gate
       never load after a reset, a reset between requests leaves stale copies,
       and the last request of a burst never completes its sums.
     - high
     - Copies, stage valid bits and accumulator control are off the lane
       gate. The gate covers the datapath and opens while a valid tone for an
       enabled hypothesis is in any stage. From release 2.3 the copies have a
       gate of their own, which reset, an update word and a start tone open,
       and all of them sit under the tile's root gate.
     - ``+test=lifecycle``
   * - DR-5
     - With a one-entry request buffer, a request accepted two cycles after
       another waits 511 cycles to start and its decision comes about 1,048
       cycles after its handshake.
     - high
     - ``req_ready`` is high only while the sequencer is idle or in the last
       seven reads of the running request.
     - ``+test=workload``, largest latency 538 against 544 cycles
   * - DR-6
     - Definitions 3 and 26 enable one chain each and give equal sums. A
       positional tie rule on the best chain returns 26, and the row merge has
       the same fault.
     - medium
     - Every comparison is on the key of the sum above the index.
     - ``+test=ties``
   * - DR-7
     - An asynchronous reset assertion into synchronous-reset flops is an
       untimed path. Part of the SRAM interface resets and part does not, a ready
       still high completes a handshake as the logic clears, and a decision
       leaves partly reset.
     - medium
     - Both edges of each reset are synchronized by scan flops. The logic
       enters reset a fixed number of cycles after the pin falls, and the ready
       registers fall one cycle earlier.
     - ``+test=core_reset``, ``+test=fabric_reset``,
       ``+test=both_resets``
   * - DR-8
     - A fabric reset clears the bridge's holding register while the
       synchronized request reaches the core, which captures address 0 and data
       0 and disables definition 0.
     - medium
     - The holding register has no reset and loads only while request and
       acknowledge are both low. The fabric reset clears the request flag alone.
     - ``+test=fabric_reset``
   * - DR-9
     - A tile sized at 58% on synthesis area places at 63 to 72% once scan, clock
       tree and repair are in, and the total reaches 240,000 to 275,000 cells
       against 225,000.
     - medium
     - The estimates are placed counts, and the tile and outline are sized from
       the trial placement.
     - runs t1, t3 and t4
   * - DR-10
     - A fourth lane adds logic but no throughput for 48 hypotheses. In pass 1
       tiles 4 to 7 are idle, and one SRAM read a cycle keeps a request at 512
       cycles.
     - medium
     - The specification states the fact. ``LANES`` stays a parameter of 3 or
       4, set by the cell count. Three lanes placed 18,361 cells a tile, so it
       was set to 4, the count nearest the estimate of 26,000.
     - runs t1 and t3
   * - DR-11
     - Request A's decision leaves a few tens of cycles after its last read,
       while B is being read and C may already be accepted, so three tags are
       live at once.
     - low
     - A tag queue that the row merge pops. With the ready rule of DR-5 the
       request after next is accepted at least 1,017 cycles after a request's
       first read, after that request's decision, so the queue holds two
       tags.
     - ``+test=ports``, ``+test=workload``
   * - DR-12
     - A stream of estimates to the requested slot keeps the ingest register
       full. If every waiting write to that slot must go first, the request
       never starts.
     - high
     - ``est_ready`` is low from the cycle after a request handshake until its
       first read, so at most the ingest and hold registers are drained, one
       cycle each.
     - ``+test=collisions``
   * - DR-13
     - An AHB-Lite transfer in the first ``hclk`` cycle after ``hresetn`` rises
       meets a slave still held by its synchronizer and is lost, a write
       dropped or a read answered with stale data.
     - medium
     - The address phase is captured during the synchronizer's release cycles,
       and the transfer is stalled with ``ahb_hreadyout`` low until the slave
       runs.
     - ``+test=fabric_reset``
   * - DR-14
     - The plan left open whether estimates accepted but not yet written are
       written at a core reset, so the model and the testbench could not agree
       on the SRAM after it.
     - low
     - The SRAM enables are gated by the logic's reset, so an estimate whose
       write would fall at the first reset edge or later is discarded. The
       interface gives the rule by edge.
     - ``+test=both_resets``, ``+test=core_reset``

ECO 1
-----

The change of release 1.1 (the SNR offset, built as an ECO on the routed top of release 1.0)
got the same review: a reviewer with no part in the plan worked concrete cases through the
specification and the change and reported the faults it could show. The first three rows
were found in the request itself before the plan, the fourth by the review, the fifth
while the testbench was written, and the last three while the ECO layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The offset is added in the cycle that loads the search result. Its last
       search levels settle there with +43.8 ps of flat slack (run t8), and an
       add with its limit needs about four more cell levels, 110 to 140 ps at
       SS, so the path misses. Adding after the decision register instead puts
       logic between a register and the outputs.
     - high
     - A register stage of its own, ``u_snr_offset``, adds the offset and loads
       the decision one edge later (533 cycles idle, 541 at worst).
     - run e1 (slack); ``+test=workload`` (539 cycles)
   * - DR-16
     - ECO targets fixed on figures that a plan cannot predict, such as the
       exact count of repair buffers or of rerouted nets, fail or pass by chance.
     - medium
     - ``cells_moved`` and ``cells_removed`` follow from the plan,
       ``cells_added`` is the plan's cells plus a stated allowance for repairs,
       and ``nets_rerouted`` is recorded without a bound (release note, Release 1.1).
     - run e1 (goals)
   * - DR-17
     - New scan flops join a chain of SDFH flops, whose only output is
       inverted. A chain of odd length then shifts out inverted, and the chain
       table of the integration notes no longer holds.
     - medium
     - The ECO joins the 8 new flops of the read-back copy to a chain in the
       sequencer strip and the 31 flops of the offset stage to a chain in the
       east strip, and the integration notes give the new lengths and
       polarities.
     - run e1 (scan shift)
   * - DR-18
     - The cells copied from the patched synthesis keep its gate names, which
       the synthesis numbers afresh: 6,873 of its 7,242 names already belong to
       other cells of release 1.0. The ECO then stops on a taken name, or a new
       cell takes the name of a removed one and is counted as resized and
       moved.
     - medium
     - New cells take the prefix ``eco1_``, and the ECO stage stops if a name is
       taken. Added and removed cells are counted by the sign-off command
       against the database of release 1.0.
     - run e1 (frozen, goals)
   * - DR-19
     - A write of ``SNR_OFFSET`` sent down the update chain as a word for
       hypothesis 48 lands in no lane, because no lane holds hypothesis 48, so
       no port shows it and no test can catch it.
     - low
     - The update word is suppressed for word 48 in the RTL. The proof of the
       ECO netlist against the patched RTL covers it, and the testbench checks
       that no definition of hypotheses 0 to 47 changes after the write.
     - ``+test=offset``; run e1 (equivalence)
   * - DR-20
     - The ECO stage named a new register ``u_snr_offset.out_tag[1]$_SDFFE_PP0P_``
       without the escapes that the released registers carry, so the DEF and
       SPEF read its bit select as a bus bit. The sign-off command's power and
       drop checks then matched none of 871 parasitic entries of the new
       registers, and 86 nets read as partly extracted.
     - high
     - New cells take their names with the bit select escaped, as the layout
       holds the released registers.
     - run e1 (parasitics, power, ir)
   * - DR-21
     - A gate that the offset stage shares with the register beside the
       definitions (the inverter after its QN, the decode of its write) went
       east with the stage, so the register's own hold loop crossed the block
       twice and missed setup by 94 ps (run e1, attempt 2).
     - medium
     - A new gate goes east only if every load of it is east. A released net in
       the west that gains an east load drives it through a new buffer beside
       it.
     - run e1 (slack)
   * - DR-22
     - Each new register took the clock leaf of the nearest released register,
       and 29 of them took the same leaf, whose slew then broke the clock limit
       at the typical corner (64.8 ps against 60 ps).
     - medium
     - A leaf takes at most five new registers (ten leaves in all).
     - run e1 (clocks)

Release 2.0
-----------

Release 2.0 (the function of release 1.1 at 1,200 MHz, with the offset stage in the RTL)
got the same review before work began: a reviewer with no part in the change worked cases
through the specification, interface and integration notes of release 1.1, the records of
runs t8 and e1, the locked limits, the frozen testbench and the change, and reported the
faults it could show. The last row was found while the placed study was read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The offset run's boundary test needs the 532 core cycles from a first
       read to the offset stage's load within 50 ps of a whole number of
       ``hclk`` cycles. At 833.3 ps they are 443.32 ns, 816 ps from 177 cycles,
       so the run fails on every seed and no design passes the frozen bench.
     - high
     - The offset run gives ``+period_ns=0.8318`` (18 ps from 177 cycles) ahead
       of the period that the sign-off command adds; the other runs take
       0.8333. The specification, section Verification, gives the reason.
     - the sign-off bench at 833.3 ps, ``+test=offset`` passing (runs s2, s3)
   * - DR-24
     - More seeds for the reset tests in the sign-off bench would make eighteen
       runs against its limit of twelve. At 833.3 ps the phase between the
       clocks drifts through a core period in about 21 us, so one run of
       ``+test=fabric_reset`` (8 us) sees part of the phase range.
     - medium
     - The twelve runs stay; ``make bench-seeds`` runs the crossing tests at
       further seeds outside the sign-off bench.
     - the sign-off design and bench checks; ``make bench-seeds``
   * - DR-25
     - Folding the testbench alone breaks CI: the frozen bench holds 533 and
       539 cycles and maps 0xC0, so it fails on the RTL of release 1.0, and the
       ECO build would apply its patches a second time.
     - high
     - One landing folds the RTL, testbench and model patches, gives the top's
       description the offset stage and its run, and removes the ECO-only
       build.
     - CI on the fold (commit c9c9537, 19 minutes)
   * - DR-26
     - A checkout of release 1.0 or 1.1 beside the locked testbench of release
       2.0 fails the lock check on two files, so a rebuild there ends in
       SIGNOFF FAIL while runs t8 and e1 record PASS.
     - medium
     - The README and release note give each release's commit and say to
       rebuild it in a clone that stands alone; runs t8 and e1 hold the
       figures and file hashes to compare with.
     - none required
   * - DR-27
     - Several figures derive from the period and would stay at 892.8 ps: the
       crossing bounds of the functional SDC, the tile's period and port
       budgets, and the minimum reset lengths.
     - medium
     - Each follows 833.3 ps with its derivation (specification, interface);
       with the crossing nets counted at the 833.3 ps that the constraints
       allow them, the core reset needs 17 cycles and the specified 18 keep one
       cycle of margin, and the fabric reset needs 6 of 8.
     - the sign-off exceptions and sdc checks; ``+test=core_reset``,
       ``+test=both_resets``
   * - DR-28
     - The locked limits bound the period only at 892.8 ps, so a layout that
       closes at 860 ps would pass sign-off as release 2.0.
     - medium
     - Each level's configuration holds a goal ``period_ns`` of at most 0.8333,
       and a missed period stays in ``signoff/pending``.
     - the sign-off goals check (run s3)
   * - DR-29
     - A drop-in needs the pins of release 1.1, but the pin placer, run on the
       netlist of release 2.0, moved 150 of the 261 pins.
     - high
     - The pins stage draws every pin from a table of release 1.1's LEF, and
       ``make handoff-check`` compares the hand-off LEF's size, pins, shapes
       and order with it.
     - ``make handoff-check`` (run s3)

The review's minor points are written into the change itself: the tile stays within the
floorplan check of 58% plus or minus 3 points of utilization (CI), the static drop is
computed with the specification's 6 mW for each SRAM at any clock (the sign-off ir check),
no cycle of any port moves (the frozen testbench), and a unit retimed in the RTL would need a
sequential check against release 1.1. Release 2.0 changes no RTL beyond the fold (run s2).

Release 2.1
-----------

Release 2.1 (release 2.0 with spare cells in both levels) got the same review before work
began: a reviewer given the requirements, the change, the specification, the records of runs
s2 and s3, the sign-off configurations and the layout scripts of release 2.0 worked cases
through them, and a second reader, started before the first had reported, confirmed four of
its faults with cases of its own and showed two more (DR-35 and DR-36). The fixes were written
into the change before it was filed, and the specification's section Spare cells answers
each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - "Every input tied, every output unconnected" cannot hold for a scan flop
       on a chain (``SI``, ``SE`` and ``QN`` are wired) or behind a held-off
       clock gate. Off the chains with every pin tied, the scan shift and
       floorplan checks fail (they want every scan flop on a chain) and the
       flow's constraint check stops on an unclocked register. Spares placed
       after global placement miss the chains, which are stitched there.
     - high
     - One scheme: spare flops off the chains, clocked by the free-running
       clock of their domain, ``D``, ``SE`` and ``SI`` tied low, outputs open.
       The scan shift check, the floorplan check and the constraint check name
       spares by their prefix, count them apart, and still fail on a
       functional flop off a chain or without a clock.
     - ``make checks`` and the floorplan check (run p2); the bad-input trials
       of run p1 and ``make spare-trials``
   * - DR-31
     - An added gate costs about 20 ps at SS beside its spare and a 10 um
       detour about 35 ps, while the tile's lane pipeline had +15.8 ps flat in
       run s3, so "every functional cell within reach" has no solution.
     - high
     - The reach of each class of path follows from run s3's flat slacks, and
       the specification names the endpoints that cannot take an added gate at
       833.3 ps.
     - the specification, section Spare cells; ``make slack-classes`` and
       ``make spare-table`` on the routed layouts (run p2)
   * - DR-32
     - The utilization that bounds the spares was not named: the floorplan
       check read 59.8% and the sign-off figure 60.4%, which within 61% leave
       67 or 33 um^2, and the tile's outline cannot grow.
     - medium
     - Both figures are reported and both are held within 58% plus or minus 3
       points; the plan takes 21.6 um^2 of the 33.
     - the floorplan check in CI; the sign-off figures of run p2
   * - DR-33
     - A held-off clock gate brings three hazards: the tree builder may leave a
       gated clock of ten flops or fewer without a tree, dont_touch on a spare
       flop stops the tree builder, and a fix that ties the gate's enable high
       leaves the flops behind it untimed in the flow.
     - medium
     - No clock gate: spare flops hang on the free-running clock tree, and are
       kept by their FIRM placement, not by dont_touch.
     - the sign-off clocks check of both levels (run p2)
   * - DR-34
     - A fix in the fabric half of the bridge finds only ``core_clk`` spares;
       one used there adds a crossing that no crossing entry covers.
     - medium
     - Two groups in the bridge's fence have their flops on ``hclk``; their
       reset is the fabric reset.
     - the floorplan check's count by region and its clock rule; ``make
       spare-table`` (run p2)
   * - DR-35
     - Scan flops have only an inverting output, so spare flops on the chains
       lengthen each top chain and, at an odd count, invert its output; the
       chip's scan patterns of release 2.0 would no longer fit. A spare on a
       chain with a tied clock would also break the flush length.
     - high
     - Spare flops stay off the chains, so the chains of release 2.1 are those
       of release 2.0; a spare flop taken into use is not tested by scan, and
       the specification says so.
     - ``make scan-shift`` with lengths and polarities (run p2)
   * - DR-36
     - A metal-only fix cannot add a tie cell, and a group whose inputs are all
       tied low has no constant 1 to give.
     - medium
     - Every group has a free ``tiehi`` and a free ``tielo`` besides the
       ``tie`` cell that holds its own inputs.
     - the floorplan check's count by kind; ``make spare-table`` (run p2)

The review's minor points are written into the change itself: the hand-off LEF is held byte
for byte to release 2.0's (run p2 gives its SHA-256, and ``make handoff-check`` compares its pins); the
functional cell count is set against the specification's estimate (README); the tag queue's
first two stages, in the input strip and the sequencer strip, are named among the regions;
the bad-input trials stay outside CI; the free tracks around each group are read from the
routed DEF, not from global route (``make spare-table``); and the top's stitching would send
an ``hclk`` spare to a ``core_clk`` chain unless its clock pin were on ``hclk`` itself, which
does not arise since no spare flop is stitched.

ECO 2
-----

ECO 2 (``dec_snr`` limited to 254 as a metal-only fix on release 2.1, release 2.2) was read
before it was filed by one reviewer, given the requirements, the change and the block of
release 2.1, who showed five faults. Each is written into the change, and the
Lungwort-TAS releases, section How ECO 2 was applied, answers each. DR-42 was found in the
first ECO run. The ECO was later folded into the RTL, so where a row was covered by a target
of the ECO-only build, the last column gives the run of release 2.2 and what covers the
row on the mainline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The mapping table's entries are 0 from index 167 on, so the effective
       SNR is 255 only when the smallest sum is 0, and at most 166 otherwise.
       With offset 0 a sum of 253, 254 or 256 cannot be written, so tests of
       those sums would stay uncovered or be faked.
     - medium
     - The limit is reached from an effective SNR of 255 with offsets 0, -1,
       -2, +1 and +127, and from 166 with offsets 87 to 90; the offset test
       fails if its highest case below 255 is not 166.
     - ``+test=offset`` of the patched testbench (run q3) and the patched
       model's self-check (``make model-test-eco2``, CI) in release 2.2; on
       the mainline ``+test=offset`` of the frozen testbench and the model's
       self-check (``make model-test``)
   * - DR-38
     - The mutant check draws a small sample over the whole top and allows a
       few survivors, so a patched RTL that still lets 255 through can pass it.
     - medium
     - Two ``[[fault]]`` entries put the limit of release 2.1 (255) and a limit
       of 253 back into the offset stage, and each must fail ``bench``. Every
       decision of every test fails on ``dec_snr`` of 255.
     - the faults check of ``tas_eco2`` in release 2.2 (run q3); on the
       mainline the faults check of ``tas`` with ``tests/faults`` (CI)
   * - DR-39
     - ``out_snr`` holds while ``in_valid`` is low, so its ``D`` equals its
       ``Q``. Logic that clears bit 0 of ``D`` when bits 7 to 1 are set clears
       a held 255, which the patched RTL keeps, so the equivalence checks,
       which start both designs from matching states, fail it.
     - medium
     - The new logic includes ``in_valid``: bit 0 is cleared only when
       ``in_valid`` and bits 7 to 1 are set.
     - the sign-off equiv and rtl checks and ``make eco2-equiv`` on the ECO
       netlist, and ``make eco2-equiv-base`` reporting release 2.1 as not
       equal, in release 2.2 (run q3). The mainline builds no ECO netlist.
       Its netlist is synthesized with the limit and held to the RTL by the
       sign-off equiv and rtl checks of ``tas``.
   * - DR-40
     - The router of an incremental ECO also moves neighbouring wires and the
       clock trunks, whatever their wire type. The top's clock runs on M4 to
       M7 and its hold at FF is +8.6 ps with no buffer to add, and the frozen
       layers, the mask list and ``nets_rerouted`` would all grow.
     - high
     - The plan's nets are routed on M2 to M4 in a session read from the DEF,
       with every other net held as special wiring, and their wiring is
       spliced into the edited DEF; the splice stops unless every other net
       is as in release 2.1.
     - the frozen check of ``tas_eco2`` with its layers, ``nets_rerouted`` 18
       of 18, hold at FF, and the GDS comparison by layer
       (``make eco2-layers``) in release 2.2 (run q3). The mainline builds no
       ECO layout.
   * - DR-41
     - ``make signoff`` rebuilds release 2.1 before the ECO. A rebuild that
       differs would pass the record check's 2% and the hand-off LEF, and the
       frozen check and the layer comparison would compare with it, so
       release 2.2 would be signed off over a base that is not the one made.
     - high
     - Before the ECO, the build compares ``tas/final.def``, ``tas/final.gds``
       and ``tas_tile/final.gds`` with the SHA-256 of run p2 and stops on a
       mismatch; the layer comparison reads that GDS.
     - the base check of the clean build of release 2.2 (run q3), which a
       rebuild from a checkout of 7239b2a runs again
   * - DR-42
     - Release 2.1 writes a free spare tie cell with no pins, so one taken into
       use is counted by the sign-off command as an added cell, and a
       metal-only fix with a spare constant fails ``cells_added`` at most 0.
     - medium
     - ECO 2 takes no constant: the ``oai21`` takes ``in_valid`` in place of a
       high input, and the ``ao22``'s unused inputs stay on the tie net. The
       integration notes say so for later fixes.
     - the goals check of ``tas_eco2`` in release 2.2 (runs q1 and q3)

The review's minor points are written into the change itself: dont_touch is cleared on the
spares in use and their tie net only (the edit stage); the reach is counted for every gate
level that the fix adds, three on every path into bit 0 (Lungwort-TAS releases, section How
ECO 2 was applied); the rows of ``tas_eco2`` in ``runs/signoff.csv`` of release 2.2 (commit
7239b2a; the mainline has no such configuration and no such rows) come from a ``--record``
run committed before the clean build; the database and DEF of each stage
are written before any extraction; and the ECO's coverage and mutant checks took the place
of the frozen top's in CI until the fold.

Release 2.3
-----------

Release 2.3 (power recovery at 1,200 MHz as a drop-in for release 2.2) was read before it was
filed, given the requirements, the plan, the block of release 2.2 and the request, and the
review showed five faults. Each is written into the request. Rows that name a run that is
still to come are open until that run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ingest register loads on ``est_valid`` with ``est_ready`` and the
       tag queue's first stage on every edge. After an idle stretch an
       estimate offered at edge n meets a gate whose enable register saw
       nothing at n-1, so the word is lost while the frozen testbench counts
       it as accepted. An enable register beside the SRAMs would also carry
       ``est_valid`` and ``est_slot`` about 84 um within the 360 ps budget.
     - high
     - The input registers, the sequencer's handshake registers and the tag
       queue's first stage stay on the free clock. Every enable comes from
       registers, and an SRAM gate's enable is the SRAM's own enable, from
       the read-select register and the ingest register a full cycle ahead
       (specification, section Clock gates).
     - ``idle_first_cycle`` of the clock gating testbench (``make
       gating-bench``, CI), ``make xcheck-gates``; the gate enables' setup at
       SS: +63.8 ps worst at the top's clock stage (run g2), +34.75 ps at the
       tile's root gate (run g3); at sign-off still to come
   * - R2
     - The top's clock script finds the SRAM clock pins on the ``core_clk``
       net. Behind a gate it finds none, and an ICGx1 drives the 25 fF pin
       alone: about 203 ps of slew at TT against 60 ps, about 167 ps later at
       SS against +152 ps of read-data setup, about 71 ps later at FF against
       +22 ps of input hold.
     - high
     - Each SRAM gate is found by query, sized to ICGx8DC, placed at its
       SRAM's clock pin and clocked by a copy of its nearest register leaf
       fed from the level above that brings the pin to the leaf's arrival;
       the gated nets are given to the tree builder before the register
       tree. The stage stops if an SRAM has no gate of its own.
     - ``make clock-stage`` at the top's clock stage, against release 2.2
       (run g2): slew 26 to 28 ps at TT, read-data setup +176.7 ps, input
       hold +19.4 ps at FF
   * - R3
     - An ``[[extra_bench]]`` counts for the coverage and mutant checks but
       not at a release, so new tests cannot answer a survivor there. A
       keep-open mutant of a tile root gate changes the ``east_*`` ports in
       idle cycles, because the west input register loads on every edge.
     - medium
     - Registers behind a gate hold by a load enable of their own, or their
       gate opens exactly on their load condition; the west register's
       fields load only with their valid bits. ``make gate-hold`` proves,
       register by register, that a gate held open changes nothing. The mutant
       checks ran with the frozen testbench alone before any layout.
     - ``make gate-hold``; the tile's and the top's mutant checks with the
       frozen testbench alone (tile 29 of 30 and 19 of 20, top 27 of 30 and
       17 of 20 with the definition gates); the survivors are in the README
   * - R4
     - The SRAM stand-in's Liberty charges its clock pin at every edge, about
       25.8 mW for eight, and each SRAM is enabled in about 14% of the
       workload's cycles, so gating saves about 22 mW, most of a cut from
       169.93 to 145 mW. Tiles 4 to 7 have no usable hypothesis in the second
       pass, and their savings never reach ``power_mw``.
     - medium
     - The targets are set on the logic power (tiles and the top's own cells),
       for the workload and for idle, and the SRAM term is reported apart;
       tile savings are predicted from tile 0's activity (specification,
       section Power).
     - the breakdown of release 2.2 (run g0), the measured savings at the
       clock stage (run g2); the breakdown of release 2.3 still to come
   * - R5
     - Both flows build their clock trees after placement, so a placed figure
       has ideal clocks and no tree, where the tile gate and the top's tree
       save most, and at the top the tiles appear only through their timing
       views, which carry no power.
     - medium
     - Each measure is judged after the clock stage with placement parasitics
       and propagated clocks, on each level, with eight times the tile and
       the SRAM allowance added at the top (``make stage-power``).
     - runs g0 (release 2.2 at the clock stage, 95.498 mW) and g2 (the first
       gated clock stages, 90.564 mW)

The review's minor points are written into the request. The tile was at 60.7% against its
ceiling of 61%, and synthesis of the gated tile grew until its port budgets were read on a
virtual clock (run g3). The tile's spare flops take the root gate's clock (specification,
section Spare flops). The lane gates keep their combinational enables. Each gate's enable
includes every reset that clears a register behind it, and the bridge has no gate. The locked
SRAM model makes read data unknown after a cycle without enable, which a gated SRAM never
sees, and ``sram_read_use`` checks that read data is used only after a read. The margins to
keep are named in the specification's section Power, and the idle window excludes only the
two clock pins. CI's time was measured on the fold (22 minutes 38 seconds, on a loaded
machine) before the top's coverage and mutant checks returned to it.
