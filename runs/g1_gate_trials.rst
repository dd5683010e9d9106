==========================================
g1: clock gate enables cut short by a cycle
==========================================

The clock gating testbench was run on the gated RTL of release 2.3 (commit ad13ba1, with the
testbench of commit 43748b4) and on thirteen copies of it, each with one gate's enable cut short
by one cycle, so that the gate shuts in the last cycle of every run of its enable and never opens
for a run of one cycle. ``make gate-trials`` writes the copies into ``build/checks/gate_trials/``
and runs the six tests on each in the simulator at seed 1.

Each top gate's enable is ANDed with its own enable of the next cycle, which the copy decodes from
the next state of the registers that feed it. The SRAM gates take the next cycle's read and write
selects from the sequencer and the ingest. The root gate of a tile depends on its neighbours'
next states, so two copies drop instead the term that is high alone in the last cycle of a
request (``east_best_valid``) or of a definition update (``upd_valid``).

On the gated RTL all six tests passed at seeds 1 to 8 in Verilator, and at seed 1 in the
simulator (``make gating-bench``). The copies gave the following, the same in both simulators.

.. list-table::
   :header-rows: 1

   * - Cut gate
     - idle_first_cycle
     - reset_alone
     - definition_while_stopped
     - estimate_into_stopped_slot
     - sram_read_use
     - gates_hold
   * - SRAM
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - tile root, ``east_best_valid``
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - tile root, ``upd_valid``
     - pass
     - pass
     - fail
     - pass
     - pass
     - fail
   * - sequencer
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - read mux, first stage
     - pass
     - fail
     - fail
     - pass
     - fail
     - fail
   * - read mux, launch register
     - pass
     - fail
     - fail
     - pass
     - fail
     - fail
   * - definitions
     - fail
     - fail
     - pass
     - pass
     - pass
     - fail
   * - tag queue
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - row merge
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - first conversion stage
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - second conversion stage
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - search result
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - decision register
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail

The first error of each run shows the cause. A cut SRAM gate loses the last write of a slot's fill,
so tone 255 reads back wrong::

    tone 255 of pass 0 from slot 1 launched as 00000000000000000000000000, the slot holds 69019f1810e0a00dcf8504e0e2

A cut read mux stage leaves the last tone of pass 1 stale. One tone out of 256 moves no decision in
the first test, which sram_read_use catches by tracing the tone to its read::

    tone 255 of pass 1 at the tiles at edge 6219 is not the read data of SRAM 1 at edge 6217

Without ``upd_valid`` the root gate shuts before the lane copies take the update word::

    DEF1 written while the tiles were stopped: lane copy 0x0000, expected 0xe846

A cut definitions gate loses every write of ``SNR_OFFSET``, whose run of the enable is one cycle,
so the read-back copy keeps its old value while the offset stage's own copy, on the free clock,
takes the write. A definition write only leaves its update word repeating, which changes no
decision, so definition_while_stopped passes::

    read of SNR_OFFSET: read 0x0000, expected 0x00ea

The valid bits behind the other gates stay set when their gate shuts a cycle early, so the
decision repeats or is lost and every test fails. gates_hold failed on every copy at the first
edge at which the gate's clock and its enable in the Lungwort-TAS specification, section
Clock gates, disagree.

The trials did not cut the tiles' tone, update and lane gates, and no copy opened a gate late.

Definition gates
----------------

The trials were repeated after each lane's definition copies were put behind a gate of their own
(``u_definition_gate``, commit 6cf937a), with the checks of commit a05e868 and a fourteenth copy
that cuts that gate's enable short. The copy decodes the next cycle's enable from the tile's west
inputs and the top's logic reset, which the tile's reset follows one cycle later. The thirteen
earlier copies gave the results of the table above again, and the new one failed every test.

.. list-table::
   :header-rows: 1

   * - Cut gate
     - idle_first_cycle
     - reset_alone
     - definition_while_stopped
     - estimate_into_stopped_slot
     - sram_read_use
     - gates_hold
   * - lane definition copies
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail

A start tone holds the enable for one cycle, so the cut gate never opens for it and the active
copies keep their reset value. Every hypothesis is then masked off, and each decision carries the
index and SNR of a request with no hypothesis enabled::

    request tag 1 slot 2: decision hyp 63 snr 0, the model gives hyp 42 snr 104

An update word is lost the same way, as definition_while_stopped reports, and gates_hold finds the
gate shut from the first update after power-up on::

    DEF1 written while the tiles were stopped: lane copy 0x0000, expected 0x92bb
    tas_gating_tb.dut.gate_watch.tile0_lane[0].definition_gate shut at the core edge, with its enable 1 before it

On the RTL of commit 6cf937a all six tests passed at seed 1 in the simulator (``make
gating-bench``), with 106 gates watched and each seen open and shut.
