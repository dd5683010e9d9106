==========================
Lungwort-TAS specification
==========================

Lungwort-TAS is the transmit antenna and cyclic-shift selector of the 6 GHz
radio. It keeps the latest uplink channel estimates of eight stations. When the
MAC scheduler picks a station, the block predicts the SNR of every tone group
for each of 48 transmit hypotheses, selects the best hypothesis and returns it
with its effective SNR, shifted by a programmable offset, for rate selection. A
hypothesis is a subset of the four transmit chains with a cyclic delay on each
chain. The block sits between the channel estimator of the receive PHY and the
transmit spatial mapper.

The design is one hard macro in ASAP7, ``tas``, with a core clock of 1,200 MHz.
The core clock is constrained at 833.3 ps, which is the 833.33 ps period
rounded down, so the block is not timed slower than the target. The macro
contains eight copies of the hardened partition ``tas_tile`` (instances
``u_tile0`` to ``u_tile7``) with four lanes each, eight 256x128 single-port
SRAMs and the logic that
feeds the tiles and reduces their results. The ports, the registers, the
ordering rules and the resets are specified in the Lungwort-TAS interface
document. This specification describes release 2.2. Release 2.0 has the
function and the port timing in cycles of release 1.1 (the SNR offset stage,
added to release 1.0 as a functional ECO) at 1,200 MHz instead of 1,120 MHz,
release 2.1 adds spare cells, and release 2.2 changes the limit of the decision
SNR by a metal-only ECO on release 2.1, which the RTL has since taken in
(Lungwort-TAS releases, section Release 2.2). The specification says where an
earlier release differs.


Data flow
=========

Estimates enter on the west edge and are written into the SRAM of their station
slot. A request names a slot. The sequencer then reads that slot one tone group
per cycle, tones 0 to 255 for pass 0 and again for pass 1, and launches each
word, with the control fields of the tone, into the first tile of two rows of
four. Tiles 0 to 3 form the north row and tiles 4 to 7 the south row.

The tiles of a row form a systolic chain from west to east. A tile registers the
tone word at its west edge, hands it to its lanes and drives the same register
out of its east edge to the next tile, so every hop is one short register stage
and no net fans out across the die. Tile ``t`` sees tone ``k`` ``t mod 4``
cycles after the first tile of its row. Definition updates travel on a channel
beside the tone words in the same way, and the east outputs of a tile connect
straight to the west inputs of the next, with no logic between tiles.

Each lane evaluates one hypothesis per tone per cycle and accumulates a sum over
the tones of a pass. A tile keeps the best of its lanes over both passes. A best
chain runs beside the tone chain, and each tile passes on the better of its own
best and the one from the west. At the east edge the top merges the two rows,
converts the winning sum to an effective SNR, adds the SNR offset and drives
the decision.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 24 60

   * - Unit
     - Module
     - Contents
   * - Ingest
     - ``tas_ingest``
     - ``est_*`` input register, one-entry hold register, SRAM write port
       shared by the two, ``est_ready``
   * - Slot memory
     - ``tas_sram``
     - One ``fakeram_256x128`` per slot
   * - Read mux
     - ``tas_read_mux``
     - A 2:1 stage for each pair of facing SRAMs, then a 4:1 stage into the
       launch register
   * - Sequencer
     - ``tas_sequencer``
     - Request register, waiting request, pass and tone counter, read
       selects, tone control fields and their launch register, ``req_ready``
   * - Definitions
     - ``tas_definitions``
     - 48 definition registers, ``SNR_OFFSET``, port to the AHB-Lite bridge,
       launch of update words
   * - AHB-Lite bridge
     - ``tas_ahb_bridge``
     - Fabric half (``u_fabric``) on ``hclk`` and core half (``u_core``),
       joined by a four-phase request and acknowledge
   * - Tag queue
     - ``tas_tag_queue``
     - Two tags in request order, pushed through three register stages on its
       way east from the request handshake and popped when the row merge fires
   * - Tile
     - ``tas_tile``
     - West input register, four lanes, tile best, east best register
   * - Lane
     - ``tas_lane``
     - Definition copies, three ``tas_rotator``, combiner, power, log SNR,
       mapping table, accumulator
   * - Row merge
     - ``tas_row_merge``
     - Compare of the two rows' keys, registered with both rows and the first
       two levels of the SNR search on each
   * - SNR conversion
     - ``tas_snr_convert``
     - Select of the merge winner and the other six search levels in three
       stages, the last of which is the search result register (the decision
       register in release 1.0)
   * - SNR offset
     - ``tas_snr_offset``
     - Add of ``SNR_OFFSET`` to the effective SNR with its limit, decision
       register


Formats
=======

A tone word holds one 1.25 MHz tone group of the 320 MHz channel. The SRAM
address is the tone group index ``k`` (0 to 255). SRAM bits 127:104 are written
as zero and never read.

.. table:: Tone word

   ===========================  ======  =========================================
   Bits                         Width   Field
   ===========================  ======  =========================================
   ``24c+11:24c``, c = 0 to 3   12      I of chain ``c``, two's complement
   ``24c+23:24c+12``            12      Q of chain ``c``, two's complement
   ``103:96``                   8       noise estimate, unsigned, quarter dB
   ===========================  ======  =========================================

A definition is 16 bits. Bit ``c`` of the mask enables chain ``c``. The delays
are in 50 ns steps, modulo 800 ns. Chain 0 is the phase reference and has no
delay field, because a rotation common to every chain leaves the combined power
unchanged. A mask of zero disables the hypothesis, and a disabled hypothesis
never wins.

.. table:: Definition

   ======  ======  ===============================
   Bits    Width   Field
   ======  ======  ===============================
   3:0     4       chain mask
   7:4     4       delay of chain 1, ``d1``
   11:8    4       delay of chain 2, ``d2``
   15:12   4       delay of chain 3, ``d3``
   ======  ======  ===============================


Hypotheses, lanes and passes
============================

Each tile has ``L`` lanes, set by the parameter ``LANES`` of ``tas_tile``. Lane
``l`` of tile ``t`` evaluates hypothesis ``h = 8*L*p + L*t + l`` in pass ``p``. A
lane whose ``h`` is 48 or more marks no tone valid, so its result is not
enabled. The tile index comes from the ``tile_id`` pins, which are tied at the
top, so every tile is the same macro.

``L`` is 4. Lanes 0 to 3 of tile ``t`` evaluate hypotheses ``4t`` to ``4t+3``
in pass 0, which covers hypotheses 0 to 31, and ``32+4t`` to ``35+4t`` in the
second pass. There only tiles 0 to 3 have work (hypotheses 32 to 47), and the
lanes of tiles 4 to 7 are idle. The parameter also accepts 3, with which three
lanes cover the 48 hypotheses in exactly two passes.

The lane count sets the capacity, 8 tiles times ``L`` hypothesis-tones per
cycle, but not the time of a request. One SRAM gives one tone group per cycle,
so a request of 48 hypotheses takes two passes of 256 reads with either count,
and delivers 24 hypothesis-tones per cycle. The fourth lane would only pay off
for more hypotheses than the 48 definition registers hold. The count was set by
size, as the cell estimate of 26,000 placed cells a tile asks. The tile trial
with three lanes (run t1) placed 18,361 cells after the clock tree, and a trial
with four lanes placed 24,231 before it, so four lanes come nearest the
estimate. The four-lane tile then placed 23,714 cells after the clock tree
(run t3), and 24,258 once routed (run t8), or 25,572 at the 833.3 ps of release
2.0 (run s3), and 25,553 functional cells besides 196 spares in release 2.1 (run p2).

Definition copies
-----------------

The 48 definitions are core-domain registers, which AHB-Lite writes and reads.
A definition write lands in its register and launches an update word (index and
definition) down the update channel beside the tone words. Writes arrive far
apart, so the channel has no queue. ``SNR_OFFSET`` (word 48) is a core-domain
register beside the definitions, and its write launches no update word, so it
changes no lane copy. The offset stage holds a second copy of it (see
Selection). Every lane holds a staging copy and an
active copy of the definition of each of its two hypotheses (``4t + l`` and
``32 + 4t + l``), all four reset to zero. The first tone of every request
carries a start flag.

.. table:: Events in the tile's west input register

   ===================  ===================================================
   Event                Effect on the lane copies
   ===================  ===================================================
   update word          the staging copy whose index matches is written
   start tone           both active copies are loaded from the staging
                        copies, and the start tone itself is evaluated with
                        the staging copy
   both at once         the active copies take the staging copies as they
                        were before the update, which applies from the next
                        request
   ===================  ===================================================

Pass 0 and pass 1 therefore use the same set, and the broadcast pass bit
selects the current definition. A write that lands in the core register in the
cycle of a request's first read would reach the launch register together with
the start tone, so its update word is held back one cycle. A request therefore
uses exactly the definitions written before the cycle of its first read.


Lane arithmetic
===============

The lane is bit exact with the reference model (``model/tas_model.py``). Every
rescaling rounds half up, and no sum saturates. ``>>>`` below is an arithmetic
right shift, so ``(x + 512) >>> 10`` is ``floor((x + 512) / 1024)``.

Rotation
--------

A cyclic delay of 50 ns turns the phase by 2 * pi * 1.25 MHz * 50 ns = pi/8
from one tone group to the next, so every rotation is a multiple of pi/8. For
tone group ``k`` and chain ``c`` in 1 to 3, the rotation step is
``r = (k * d_c) mod 16``, and tone group ``k`` of chain ``c`` is rotated by
``-r * pi/8``. Because only ``k mod 16`` matters, the broadcast carries the
4-bit phase ``k mod 16`` rather than ``k``. Chain 0 is not rotated and passes
its 12-bit I and Q sign-extended.

Writing ``r = 4q + m``, the coarse step multiplies by ``(-j)^q`` without
rounding.

======  ================
``q``   Result (I, Q)
======  ================
0       (I, Q)
1       (Q, -I)
2       (-I, -Q)
3       (-Q, I)
======  ================

The coarse result is 13 bits signed, because negating -2048 gives 2048. The
fine step uses the cosine and sine of ``m * pi/8`` scaled by 1024 and rounded.

======  ==========  ==========
``m``   ``C[m]``    ``S[m]``
======  ==========  ==========
0       1024        0
1       946         392
2       724         724
3       392         946
======  ==========  ==========

| ``I' = (I*C[m] + Q*S[m] + 512) >>> 10``
| ``Q' = (Q*C[m] - I*S[m] + 512) >>> 10``

For ``m = 0`` this returns the input unchanged. The largest magnitude is 2896
(``m = 2`` with I and Q both -2048), so ``I'`` and ``Q'`` are 13 bits signed.

Combine and power
-----------------

``Is`` and ``Qs`` are the sums of ``I'`` and ``Q'`` over the chains whose mask
bit is set. Each is at most 2048 + 3 * 2896 = 10,736 in magnitude and is held
in 15 bits signed. The power ``P = Is*Is + Qs*Qs`` is 28 bits unsigned. No
chain has a magnitude above 2896.3, so ``P`` is at most (4 * 2896.3)^2, about
1.34e8, which is below 2^28.

Log SNR
-------

``Lg`` is ``40 * log10(P)``, which is ``10 * log10(P)`` in quarter dB.

* ``P = 0`` gives ``Lg = 0``.
* Otherwise ``e = floor(log2 P)`` (0 to 27) and ``f`` is the six bits just below
  the leading one. For ``e >= 6`` this is ``(P >> (e - 6)) & 63``, and for
  ``e < 6`` it is ``(P << (6 - e)) & 63``.
* ``Lg = (e * 3083 + M[f] + 128) >> 8``, where 3083 is ``40 * log10(2)``
  scaled by 256 and ``M[f] = floor(10240 * log10(1 + f/64) + 0.5)``.

``M`` has 64 entries of 12 bits (``M[0] = 0``, ``M[63] = 3048``). ``Lg`` is 0 to
337 and 9 bits wide.

The subset power offset depends only on the number of active chains ``n``
(the population count of the mask). It is ``-40 * log10(n)`` rounded, because
the transmit power is shared among the active chains.

=====  ======================
``n``  ``O[n]``, quarter dB
=====  ======================
1      0
2      -12
3      -19
4      -24
=====  ======================

The tone SNR is ``snr = Lg + O[n] - noise``, from -279 to 337. The lane forms
the mapping index in one step as
``(e * 3083 + M[f] + 128 + 256 * (O[n] - noise)) >> 8``, which is the same value,
because the added term is a multiple of 256. A disabled hypothesis (mask 0)
uses an offset of 0. Its sum is computed like any other and then discarded.

Mapping table
-------------

The mapping index is ``i = clip(snr, 0, 255)``, which covers 0 to 63.75 dB in
quarter-dB steps. The table entry is

``E[i] = floor((2^20 - 1) * exp(-(10^(i/40)) / beta) + 0.5)``, with ``beta = 1024``

in linear SNR (30.1 dB). Entries are 20 bits and do not increase with ``i``.
``E[0]`` is 1,047,552, ``E[166]`` is 1 and ``E[167]`` to ``E[255]`` are 0.

Both tables are written by ``model/gen_tables.py``, which produces the ROMs
``rtl/tas_log_rom.v`` and ``rtl/tas_map_rom.v`` and the same values for the
model and the testbench (``tests/cases/log_table.memh`` and
``tests/cases/map_table.memh``). The generated files say so, and no table is
typed by hand.

Accumulator
-----------

The accumulator is 28 bits. It loads the entry on the tone whose ``first`` flag
is set (tone 0 of a pass), adds the entry on every later valid tone and holds
otherwise. A pass adds 256 entries of at most ``E[0]``, and
256 * 1,047,552 = 268,173,312 is less than 2^28 = 268,435,456, so the sum can
never overflow and needs no saturation.

The accumulator loop contains only the registered table entry, the 28-bit
adder and the clear and hold mux. The clear and hold selects come from
registered control bits (the lane's stage 7 valid bit and the tile's stage 7
first-tone bit). The accumulator has no reset, because a reset gate would sit
inside the loop, and its value is used only together with the stage 8 valid
bit, which is reset. After the tone whose ``last`` flag is set, the lane offers
its result, the sum with the stage 8 valid bit as its enable, for one cycle,
because the first tone of the next pass follows directly.


Lane pipeline
=============

Cycles count from the cycle in which a tone is held in the tile's west input
register. Stages 1 to 7 are clocked by the lane's clock gate. The accumulator
and the stage valid bits are on the tile's clock, and the definition copies are
behind a gate of their own, so none of them waits for the lane's gate (section
Clock gates).

.. list-table::
   :header-rows: 1
   :widths: 7 16 47 30

   * - Cycle
     - Stage
     - Operation
     - Registered width
   * - 0
     - west input
     - definition select, rotation step ``k*d mod 16``
     - west input register
   * - 1
     - coarse rotate
     - multiply by ``(-j)^q``, zero a masked chain, subset offset less noise
     - 3 x (13 + 13 + 2), 24, 10
   * - 2
     - fine rotate
     - multiply by ``C[m]`` and ``S[m]``, round half up
     - 3 x (13 + 13), 24, 10
   * - 3
     - combine
     - sum of the four masked chains
     - 15 + 15, 10
   * - 4
     - power
     - ``Is*Is + Qs*Qs``
     - 28, 10
   * - 5
     - leading one
     - ``3083 * e`` and the six fraction bits
     - 17 + 6, 10
   * - 6
     - log SNR and clip
     - mapping index, clipped to 0 to 255
     - 8
   * - 7
     - table entry
     - ``E[i]``
     - 20
   * - 8
     - accumulate
     - clear on the first tone of a pass, else add
     - 28

In the width column the first figures are the rotated chains 1 to 3 and chain 0
(I and Q), and the 10 bits are the subset offset less the noise estimate, which
travels with the tone to stage 6. The mask is applied in stage 1 by zeroing the
chains that it leaves out, so it travels no further. The offset travels with the
tone and the enable travels as the stage valid bits, so a definition change at a
request boundary never reaches tones of the previous request still in the
stages. Stage 5 holds ``3083 * e`` rather than ``e``, because the one-hot select
that finds the exponent forms the product at no extra delay.

A tone is valid in a lane when it is valid, its definition has a nonzero mask
and ``h`` is below 48. The lane's clock gate is enabled while a valid tone is in
the west input register or in any of stages 1 to 6. The enable is sampled in the
cycle before the edge that loads a stage, so the gate opens for every edge that
moves a valid tone into stages 1 to 7. The accumulator is not behind the lane's
gate and loads on the stage 7 valid bit, so the gate may close while the last
entry of a request is added.


Selection
=========

Every comparison, in the tile, along the best chain and in the row merge, is on
the 34-bit key ``{sum, h}``, the sum above the hypothesis index. The smaller key
wins, and a found candidate always beats one that is not found. Ties therefore
go to the lower index wherever the two candidates sit, across lanes, passes,
tiles and rows.

When the last tone of a pass reaches cycle 8, the tile compares its four lane
sums with its running best and stores the winner in the tile best register,
valid in cycle 9. In pass 0 the running best is not a candidate, so every
request starts afresh, and after pass 1 the register holds the best of both
passes. The index of each lane sum is registered a cycle ahead, so the compare
starts from registers only.

The east best register of a tile takes the smaller key of its tile best and the
key on its ``west_best_*`` pins. A tile sees every tone one cycle after the tile
to its west, so its tile best is ready in the cycle in which the west key
arrives, and the pins meet only one 34-bit compare and a 2:1 select. The best
chain therefore costs one cycle a tile, like the tone chain. The first tile of a
row has no west neighbour and loads its east best from its own tile best.
Counted from the cycle in which the last tone of pass 1 is in the west input
register of the first tile of a row, the east best of the tile at position
``p`` in the row (0 to 3) is valid in cycle ``10 + p``, and the last tile drives
it in cycle 13.

The row merge compares the keys of the two rows and registers the result beside
both rows, and the select of the winner follows in the first conversion stage.
The effective SNR of the winning sum ``S`` is the largest ``i`` in 0 to 255 with
``E[i] * 256 >= S``, in quarter dB. This inverts the mapping for the mean entry
``S / 256``. Index 0 always qualifies, because ``S`` is at most 256 * ``E[0]``.
The conversion is a binary search over the table from the top bit down, two
levels per stage. The first two levels run on both rows beside the merge
compare, the next four take two stages, and the last two load the search result
register (``u_snr_convert``). Each stage looks up its table entries from the
registered prefix before it compares. Because an entry is compared after scaling
by 256, the low byte of the sum matters only through whether it is zero, and
later stages carry that one bit in its place.

A register stage of its own, ``tas_snr_offset`` (instance ``u_snr_offset``),
follows the search. It adds ``SNR_OFFSET``, an 8-bit two's-complement offset in
quarter dB, to the effective SNR, limits the sum (-128 to 382) to 0 and 254,
and loads the decision register with the result and the index, tag and valid
bit of the search result. Code 255 is left free because the MAC's rate
selection reads it as no estimate. The stage keeps its own copy of
``SNR_OFFSET``, which every write of the register loads at the same edge as the
copy beside the definitions, and the core reset clears both. The bus reads back
the copy beside the definitions, and the add reads its own, so only the write
crosses the block and the two copies are equal at every edge. The reference
model applies the offset bit for bit.
The offset that a decision uses is given in the Lungwort-TAS interface, section
Offset and decisions. Releases 1.1 to 2.1 limit the sum at 255. In release 1.0
the search result register is the decision register and the decision carries
the effective SNR.

When no hypothesis is enabled, the decision carries the reserved index 63 and
an SNR of 0, and the offset is not applied. Index 63 cannot be a real
hypothesis, because a lane with ``h`` of 48 or more is not enabled.


Requests and throughput
=======================

A request reads its slot 512 times, one tone group per cycle. The next request's
first read follows the current request's last read on the next cycle, plus one
cycle for each write that the estimate port makes before no estimate for the
requested slot waits, a hold write for another slot ahead of it included (at
most two). Back-to-back requests are therefore 512 cycles apart. A request
covers 48 hypotheses of 256 tone groups, 12,288 hypothesis-tones, in 512
cycles, which is the specification's throughput of 24 hypothesis-tones per
cycle. The sustained-workload run of the testbench (``+test=workload``)
measured 24.0 at commit af6839b.

The request port opens only while the sequencer is idle or in the last seven
reads of the running request, so an accepted request does not wait long before
it starts, and at most one request waits. The request after next is therefore
accepted at least 505 + 512 = 1,017 cycles after a request's first read, when
that request's decision has left, so at most two tags are live and the tag queue
holds two. The push of a tag is registered three times on its way from the west
edge to the queue in the east strip, which is harmless because a pop comes more
than 500 cycles after its push. The exact rules for ``req_ready`` and
``est_ready`` are given in the interface document.

Latency budget
--------------

Latency is counted in ``core_clk`` edges, from the edge ``H`` that samples the
request handshake to the edge that loads the decision register and raises
``dec_valid``, as the testbench counts it. The table gives the edge at which
each register is loaded for a request that finds the sequencer idle and no
write to its slot waiting.

.. table:: Request to decision, sequencer idle

   =======  ==============================================================
   Edge     Register loaded
   =======  ==============================================================
   H        request register, read select and counter
   H+1      SRAM output, tone 0 of pass 0 (the first read)
   H+2      first read mux stage
   H+3      launch register (second read mux stage, control fields)
   H+4      west input register of tiles 0 and 4, tone 0
   H+515    west input register of tiles 0 and 4, tone 255 of pass 1
   H+518    west input register of tiles 3 and 7, the last tone
   H+523    accumulators of tiles 0 and 4, final sums
   H+524    tile best of tiles 0 and 4
   H+525    east best of tiles 0 and 4
   H+528    east best of tiles 3 and 7
   H+529    row merge compare, search levels 7 and 6
   H+530    merge select, search levels 5 and 4
   H+531    search levels 3 and 2
   H+532    search result register (``u_snr_convert``), search levels 1 and 0
   H+533    decision register (``u_snr_offset``), offset added and limited
   =======  ==============================================================

The idle latency is therefore 533 cycles. A request accepted at the first edge
of the ready window behind a running request waits six cycles more, because its
first read comes seven edges after its handshake instead of one, which gives
539 cycles in the sustained workload. Up to two drained estimate writes add one
cycle each, so the worst case without a reset is 533 + 6 + 2 = 541 cycles, three
below the specification's bound of 544. The sustained-workload run of the
testbench of release 1.1 measured 539 (run e1, attempt 1).

The offset stage adds one cycle to every latency. The add cannot go into the
cycle that loads the search result register, whose flat slack is +43.8 ps (run
t8), because an add with its limit needs about four more cell levels, 110 to
140 ps at SS. Adding it after the decision register would break the rule that
every output comes straight from a register. Release 1.0 has no offset stage,
so its decision register is loaded at edge H+532 and its latencies are 532
cycles idle, 538 in the sustained workload and 540 in the worst case. Its
sustained-workload run measured 538 at commit af6839b.

The tile part of these figures (ten edges from the west input register of the
first tile of a row to its east best, one for each further tile) belongs to the
tile and moves with it.


Clocks, clock gates and scan
============================

``core_clk`` (833.3 ps) clocks everything except the fabric half of the
AHB-Lite bridge, which runs on ``hclk`` (2.5 ns, asynchronous to
``core_clk``). ``core_clk`` enters on the west edge at the height of the middle
channel between the tile rows. Its trunk runs east along that channel to the
clock pins of the eight tiles, which all sit on the tile edges that face it. The
top balances the tile clock pins against the insertion delay in the tile's
Liberty views: delay buffers at the root of the early side bring the mean arrival
at the tile registers and at the top's registers together, at the clock stage on
the placement's estimates and again in the ECO stage on the extracted wires,
which in run g6 found the top's registers 35 ps early and took two more. The SRAM
clock pins are taken off the macro tree and hung on the
register tree. ``hclk`` enters on the north edge over the input strip and
clocks only the fabric half of the bridge in the north-west corner.

Clock gates, synchronizers and SRAMs sit behind wrappers.

================================  ================================================
Wrapper                           Contents
================================  ================================================
``tas_clock_gate``                ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``tas_sync``                      two flops in series
``tas_reset_sync``                a ``tas_sync`` and a third flop, with kit AO22
                                  cells that select the raw pin in ``test_mode``
``tas_sram``                      ``fakeram_256x128``
================================  ================================================

Every single-bit crossing between the clocks goes through ``tas_sync``. The
only multi-bit crossings are in the bridge, the holding register towards the
core and the core half's read data back, and the handshake keeps each stable
while it is read. In ``func`` every path between the clocks is constrained to a
maximum delay of 833.3 ps, one core period, without clock latency, and has no
hold check. The reason is that each such path ends in a synchronizer or starts
at one of these two registers, which the handshake gives more time than that.
The holding register is used no earlier than three core cycles after the
request rises, which leaves two core cycles (1.667 ns), and the read data is
taken no earlier than two ``hclk`` cycles after it changes, which leaves one
``hclk`` cycle.

The block has two modes, ``func`` and ``shift``. Both clocks appear in both
modes under the same SDC names, at 10 ns (100 MHz) in ``shift``. In ``shift``
``test_mode`` bypasses the reset synchronizers, so each reset pin reaches the
other domain's flops directly, and those paths are bounded by one shift period.

The bypass in ``tas_reset_sync`` is built from kit cells, so that synthesis
cannot fold the pin into the reset logic of the flops, and with ``test_mode`` low
the raw pin reaches only the synchronizer.

Every functional flop is a scan flop (``SDFH``). There are nine chains at the
top. Chains 0 to 7 are on ``core_clk``. Chain ``c`` for ``c`` in 0 to 3 runs
through chain ``c`` of tiles 0 to 3, and chain ``c`` for ``c`` in 4 to 7 through
chain ``c - 4`` of tiles 4 to 7, each with a share of the top's core flops.
Chain 8 holds the ``hclk`` flops. A tile has four chains. No chain mixes clock
domains without a lockup latch, and no chain ends on the first stage of a
synchronizer. ``scan_en`` is the test enable of every clock gate. In the RTL
the scan outputs are tied low and the scan inputs are unread. The chains are
stitched in the layout, by location after the first global placement.


Clock gates
===========

Registers that hold their values between requests, bus writes or decisions sit
behind clock gates, so that they take no clock edge while they idle. Every gate
is a ``tas_clock_gate`` in the ``core_clk`` domain, and every gate's test
enable is ``scan_en``, which opens it in ``shift``. The cell's latch is open
while the clock is low, so an enable that settles within a cycle opens the gate
for the edge at the end of that cycle. The tile's gates take the tile's ``rst_n`` pin,
and the top's gates the third stage of ``u_core_reset``. The fabric half of the
bridge has no gate.

Each gate keeps to the following rules.

* The enable is decoded from registers, never straight from a top input port.
  A tile's ``west_*`` valid inputs come from registers of the tile to the west
  or of the top.
* The enable contains every reset that clears a register behind the gate.
* A register behind a gate holds its value by a load enable of its own, or its
  gate opens exactly on its load condition. The second kind serves wide words
  without a valid bit of their own, where a load enable would cost a mux a bit.
* No enable is unknown once both resets have acted (``make xcheck-gates``).
* Every port keeps its cycles. The sustained workload keeps its latency of 539
  cycles and its throughput of 24 hypothesis-tones per cycle, and a transfer in
  the first cycle after an idle stretch is taken and answered in the cycles of
  the interface document.

While a gate of the first kind is shut, no register behind it would change if
it were clocked, so a gate held open changes no port. ``make gate-hold`` proves
this register by register for the tile's root gate, the lanes' definition
gates and the top's gates of that kind. A gate of the second kind
held open loads words that nothing reads, except that a tile's ``east_tone_*``
and ``east_upd_*`` outputs then follow the west inputs between words.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 22 10 30 38

   * - Instance
     - Level
     - Enable
     - Registers behind it
   * - ``u_tile0.u_root_gate`` to ``u_tile7.u_root_gate``
     - tile
     - ``rst_n`` low, ``west_tone_valid``, ``west_upd_valid``,
       ``west_best_valid``, ``tone_valid``, ``upd_valid``, any bit of
       ``first_stage`` or ``last_stage``, each lane's ``busy``,
       ``best_ready``, ``east_best_valid``
     - every register of the tile except ``tile_index``, and the gates
       below
   * - ``u_tone_gate`` of each tile
     - tile, under the root gate
     - ``west_tone_valid``, ``rst_n`` low
     - ``tone_start``, ``tone_first``, ``tone_last``, ``tone_pass``,
       ``tone_phase``, ``tone_data``
   * - ``u_update_gate`` of each tile
     - tile, under the root gate
     - ``west_upd_valid``
     - ``upd_addr``, ``upd_def``
   * - ``lane[0].u_lane.u_gate`` to ``lane[3].u_lane.u_gate`` of each tile
     - lane, under the root gate
     - ``live``, ``live_stage[6:1]``
     - stages 1 to 7 of the lane
   * - ``lane[0].u_lane.u_definition_gate`` to
       ``lane[3].u_lane.u_definition_gate`` of each tile
     - lane, under the root gate
     - ``rst_n`` low, ``upd_valid``, ``tone_valid`` with ``tone_start``
     - ``staging_pass0``, ``staging_pass1``, ``active_pass0``,
       ``active_pass1``
   * - ``u_sram0.u_gate`` to ``u_sram7.u_gate``
     - top
     - the macro's own enable, ``rst_n`` high with the slot's read select or
       write select
     - the macro's clock pin
   * - ``u_sequencer.u_gate``
     - top
     - ``rst_n`` low, any read select, ``pair_valid``, ``group_valid``,
       ``launch_valid``, ``launch_start``, ``launch_first``, ``launch_last``
     - ``read_count``, ``pair_*``, ``group_*`` and the launch register
   * - ``u_read_mux.u_pair_gate``
     - top
     - ``pair_valid``
     - ``pair_data``, on its load condition
   * - ``u_read_mux.u_launch_gate``
     - top
     - ``group_valid``
     - ``launch_data``, on its load condition
   * - ``u_definitions.u_gate``
     - top
     - ``rst_n`` low, ``cfg_valid``, ``written_valid``, ``delayed_valid``,
       ``update_valid``
     - the 48 definitions, ``SNR_OFFSET`` and the three stages of the
       update word
   * - ``u_tag_queue.u_gate``
     - top
     - ``rst_n`` low, any bit of ``push_stage``, the pop
     - ``tag_stage1``, ``tag_stage2``, ``count``, ``entry0``, ``entry1``
   * - ``u_row_merge.u_gate``
     - top
     - ``north_valid``
     - the compare result and both held rows, on their load condition
   * - ``u_snr_convert.u_gate_b``
     - top
     - ``in_valid``
     - the first conversion stage, on its load condition
   * - ``u_snr_convert.u_gate_c``
     - top
     - ``valid_b``
     - the second conversion stage, on its load condition
   * - ``u_snr_convert.u_gate_result``
     - top
     - ``rst_n`` low, ``valid_c``, ``out_valid``
     - the search result register
   * - ``u_snr_offset.u_gate``
     - top
     - ``rst_n`` low, ``in_valid``, ``out_valid``
     - the decision register

The enable of a tile's root gate lists each valid and stage bit that moves
without an input, so that it is exact for any input sequence and not only for
whole requests. A lane's ``busy`` is its own gate's enable with the stage 7 and
stage 8 valid bits. Past stage 1 the pass bits move only with the last tone of
a pass, and the index of each lane's sum loads only when the last tone is in
stage 7, because neither is read at any other tone, so they need no term of
their own. The enable is combinational, so that a shut gate implies each of
those bits low. A registered busy bit would be exact too, but the link between it and the
bits would then hold only in reachable states, which a proof that pairs the
registers of two designs cannot use.

The root gate is the first cell behind the root buffer of the tile's clock pin,
ahead of the whole tree, while the port budgets count from the mean clock
arrival at the registers. The ``west_*`` terms therefore have the 374.65 ps
that the budget leaves inside the tile less the tree's latency behind the gate
and the cell's setup of about 63 ps. They pass two gate levels before the cell.
The gate is placed with the tree near the middle of its registers and drives
only the root buffer of the tree below it. At the clock pin the enable would be
about 80 um from the ``west_tone_valid`` and ``west_upd_valid`` pins, and with
the gate held there it missed its setup by 49 to 65 ps after repair. The kit's
x2 cell gave the enable 8 ps more than the x1 cell in trials, but the x1 cell
drives only the 1.4 fF of the tree's root buffer and leaves the enable 34.7 ps, so
the gate keeps it. In the routed tile of release 2.3 the gate's clock pin is at
49 ps and the mean of the registers at 231 ps at the slow corner, and the
enable has 34.7 ps of setup slack with the derates and uncertainty.

The root gate, the lane gates and the tone and update gates below it make the
tree about 70 ps deeper than in release 2.2. The tile's slow view gives an
insertion delay of 225 ps for a rising and 263 ps for a falling edge at the
clock pin, against 157 and 164 ps in release 2.2, and the top's tree has to
allow for it. The ``east_best_*`` outputs keep 165 ps of the period, and in the
first layouts of release 2.3 they had under 2 ps of setup against 15.8 ps in
release 2.2. The derates on the deeper tree took about 3 ps of that and a
slower clock edge at the registers (38 against 31 ps) most of the rest, so
these registers take the SLVT flop of their drive. Their clock arrives within
5 ps of the mean, as does that of the west input register.

.. list-table:: Registers on the free clock
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Reason
   * - the ingest register and its valid bits, ``est_ready``, the
       sequencer's ``waiting``, ``waiting_slot``, ``read_select``,
       ``read_slot`` and ``req_ready``, the tag queue's ``tag_stage0`` and
       ``push_stage[0]``
     - They load in the cycle of a handshake, which only a port announces.
   * - the ingest's hold register
     - Its load is decided by the read selects of the same cycle, on paths
       that are among the top's tightest, and a gate's enable would have less
       time than the flops.
   * - ``cfg_rdata`` of ``u_definitions``
     - It follows the held bus address at every edge for the bridge's read.
   * - ``push_stage[2:1]``, ``merged_valid``, ``valid_b``, ``valid_c``
     - A valid bit that clears itself would hold its own gate open.
   * - the offset copy of ``u_snr_offset``
     - Its write is decoded from the fabric's holding register, and a gate
       opened by ``cfg_valid`` would take another net across the block.
   * - both halves of the bridge, the reset synchronizers, ``tile_rst_n``
     - The handshake and the synchronizers run in every cycle, and the
       fabric reset clears the core half's handshake.
   * - ``tile_index`` of each tile
     - It follows the tied ``tile_id`` pins, which a shut root gate would
       leave behind.


Resets
======

``core_rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each
pin is synchronized by a ``tas_reset_sync`` on its own clock, so assertion and
release both reach the logic as timed synchronous signals. All functional flops
use a synchronous reset, because no ASAP7 scan flop has an asynchronous reset
and an asynchronous assertion into synchronous-reset flops would be an untimed
path. The second stage of the synchronizer clears the ready registers, and the
third stage is the logic's reset, so the ready registers fall one cycle before
the logic enters reset. The tiles receive the core reset as a registered signal
from the top, one cycle after the top's logic. ``SNR_OFFSET`` and the offset
stage are reset with the top's logic. The SRAM enables are gated by the
core logic's reset. Each half of the bridge also takes the other domain's
logic reset through a ``tas_sync``. The bridge's holding register and the lane
accumulators have no reset. The cycles, the effects of each reset and the
minimum lengths are given in the interface document.


Floorplan
=========

The outline of ``tas`` is 431.19 by 205.2 um (88,480 um^2, a ratio of 2.10),
long axis west to east, as placed in run t4. It is derived from the sizes of the
two macros and from the data flow. The floorplan scripts read both macro sizes
from their LEF, so a new tile outline moves the tile array, the strips and the
height with it.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - Place (um)
     - Contents
   * - Input strip
     - x 0 to 15.12
     - ``est_*`` and ``req_*`` input registers under their pins, and at the
       north end the fabric half of the bridge under the ``ahb_*`` pins
   * - SRAM block
     - x 15.12 to 115.48
     - Eight SRAMs in two rows of four, columns in MY, R0, MY and R0, so that
       each pair faces a shared channel that holds its first read mux stage
   * - Sequencer strip
     - x 115.48 to 136.03
     - Launch registers, definition registers, core half of the bridge
   * - Tile array
     - x 136.03 to 411.21
     - ``u_tile0`` to ``u_tile3`` in the north row in R0, ``u_tile4`` to
       ``u_tile7`` in the south row in MX, so that the clock, reset and scan
       edges of both rows face the middle channel
   * - East strip
     - x 411.21 to 431.19
     - Row merge, tag queue, SNR conversion and decision register under the
       ``dec_*`` pins

.. table:: Width of the outline

   ==============================================  =========
   Item                                            um
   ==============================================  =========
   input strip                                     15.12
   four SRAM columns of 16.72                      66.88
   two SRAM channels of 16.2                       32.40
   gap between the backs of the middle SRAMs       1.08
   sequencer strip                                 20.52
   four tiles of 60.696                            242.78
   three tile channels of 10.8                     32.40
   east strip                                      19.98
   total, rounded to placement sites               431.19
   ==============================================  =========

The height is the larger of two stacks. Two tiles of 97.2 um with a 10.8 um
middle channel take 205.2 um, and two SRAM rows of 84 um with a 16.2 um channel
between them take 184.2 um. The tile stack sets the height, 760 placement rows
of 0.27 um. Spare height would widen the middle channel up to 12 um, and there
is none. The SRAM rows sit flush with the north and south edges, 37.2 um apart.

``fakeram_256x128`` is 16.72 by 84.0 um, with every signal pin on one long edge
on M4 and M1 to M4 blocked over the macro. Every macro has a halo of 1.08 um
without rows, so an SRAM channel of 16.2 um keeps 14.04 um of rows for taps, the
pins of four SRAMs, the first read mux stage of two pairs and the hold buffers
on the SRAM inputs. The channels between tiles carry only the hops and the M7
straps, so they hold a placement blockage and no rows. Row pieces narrower than
a tile channel are dropped, which also empties the gap behind the middle SRAM
columns.

Four fences keep units where the data flow puts them. The fabric half of the
bridge is held in the north 40 um of the input strip. The sequencer, the
definitions, the core half of the bridge and the launch register are held in the
sequencer strip, which leaves the SRAM channels to the read mux. The row merge,
the tag queue and the conversion are held in the east strip, so that the only
path across the block is the push of a tag, which is registered on its way: its
first stage is held in a small fence beside the ``req_tag`` pins and its second in
the sequencer strip, so that each of its three hops spans at most the tile array.
Release 1.0 held the whole queue in the east strip, which left the request tag the
width of the block in the cycle of its input budget, and at 833.3 ps that path
missed by 73 ps (run s1). The offset stage's output registers and their clock gate
are held in the east strip with the conversion. The write of ``SNR_OFFSET`` crosses
the block as well, from the bridge to the offset stage's copy, which is not fenced
and stands in the middle channel (x = 202 to 237 um in run g6). The copy that the
bus reads back stays in the sequencer strip.

The netlist is flat, so a fence named by units holds their registers and clock
gates, and the placer keeps every cell outside a fence's group out of its box. The
sequencer's and the east strip's groups therefore also take each cell whose loads,
through logic, all lie in the group (for the east strip, the ``dec_*`` ports too),
before global placement and again for the buffers that it adds, and the clock
stage adds each tree buffer whose sinks all lie in one group. Without that, the
east strip's logic and trees stood in the east end of the middle channel, and 547
nets crossed its 10.8 um mouth, the only way into the east strip between the tile
rows; with it, 125 do (run g6).

The signal pins of release 2.0 are drawn from a table of the LEF of release 1.1,
so that the macro is a drop-in for it. The sides above gave release 1.0 its pins.

The tile outline is 60.696 by 97.2 um with a core of 5,563 um^2. It was sized
for 58% utilization from the three-lane trial, which grew by 11.6% in cell area
from synthesis to the clock tree, and run t3 placed the four-lane tile at 57.2%
and 57.8% after the clock tree. Utilization counts every placed cell, scan flops,
clock tree and repair cells included, because synthesis area alone understates
it. A tile has 172 signal pins on each of its west and east edges (113 for the
tone word and its flags, 23 for the update channel, 36 for the best chain). The
``west_*`` pins face the ``east_*`` pins of the tile before at the same heights,
so a hop is a straight M4 wire across a channel. The clock, reset, ``tile_id``
and scan pins are on the edge that faces the middle channel. The pin sides of
``tas`` are listed in the Lungwort-TAS integration notes.

Tiles route on M1 to M6 and have their supply pins on M6. The top routes
signals on M2 to M7 and its clock on M4 to M7. M7 is vertical, so the top's
wires cross the tiles only from north to south. M8 and M9 carry only the power
grid.


Spare cells
===========

Spare cells serve no function. They are placed so that a fix of function found after
the base layers are made can be a metal-only change, which can only rewire cells that
are already placed. Release 2.1 adds them to both levels and changes nothing else.
Every spare instance is named ``spare_<region>_<n>_<role>``, and the cells of one group
share ``<region>_<n>``.

Group mix
---------

A group covers the usual small fixes: a gate or two in a control decode or a compare, a
changed register field or reset value, a mux on a data bit, an inverted polarity, a
repaired or rebuffered net, and a new state bit. Its cells are those that the routed
netlists of release 2.0 already use, in the flavour in which the design uses them most.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 16 26 8 50

   * - Role
     - Cell
     - Count
     - Use and drive
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - decode and compare terms. Synthesis chose x1 for 206 of these gates, and it drives a
       new net of the reach below.
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - decode terms and a synchronous reset into a new bit
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 1
     - inverted polarity, the select of a mux, or drive after a long new wire
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - an and-or term, or a changed reset value
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a mux on a data bit, or a hold term for a new bit, as the design builds its muxes
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare bit or a conditional inversion. The kit's fast library has no timing from
       ``A`` to ``Y`` for the RVT cell, so the group takes the LVT cell that the design uses.
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - a repaired, lengthened or split net, at the drive of the repair and port buffers
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1 in a tile, 2 at the top
     - new state bits, as the scan flop that the design uses for every register
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - free constants for a fix, because a metal-only change cannot add a tie cell
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every other input of the group low

A tile group has 14 cells in a run of 5.724 um on one row (1.545 um^2) and a top group 15
cells in 7.074 um (1.910 um^2). No spare is SLVT, so the spares lower the SLVT share that
the 28% limit counts over all cells.

Every gate input and the ``D``, ``SE`` and ``SI`` pins of the flops sit on the group's tie
net, driven by its ``tie`` cell. Every output is unconnected, the free tie cells' too. Gates
and tie cells are marked dont_touch, so that the repair steps neither remove nor resize
them. All spares are placed FIRM, so that no later stage moves them.

Spare flops
-----------

Spare flops are not on the scan chains and are clocked from the tree like any functional
flop. At the top they take the free-running clock of their domain, ``core_clk`` or
``hclk``. In a tile they take the output of the root gate, the one clock gate whose clock
pin is on the ``core_clk`` net. Every register of the tile that a spare flop could stand
in for is behind that gate, and a branch of the free clock would keep toggling in an idle
tile. A new bit built from a tile's spare flop therefore changes only while the root gate
is open, as every other register of the tile does. The chains of release 2.1 are those of
release 2.0, with the same lengths and output polarities, and the chip's scan patterns of
release 2.0 still fit. A spare flop with a tied clock would be an unclocked register, on
which the flow's constraint check and the router's own end-of-stage check stop. A clock
gate of the spares' own, held off in functional mode, would bring three hazards that this
scheme avoids. The tree builder may leave a gated clock of ten flops or fewer without a
tree, while sign-off requires a built tree. A flop marked dont_touch stops the tree
builder, which is why spare flops are kept by their placement status alone. A fix that
tied the gate's enable high would leave the flops behind it untimed in the flow, since the
timer passes no edge through such a gate, so the enable would have to come from a net.
The root gate has none of these hazards, because it carries every register of the tile
but ``tile_index`` and is opened by the tile's own work and by ``scan_en``.

A fix that uses a spare flop leaves its clock pin as it is, takes ``D`` from the new logic
built with spare gates, and takes the flop's inverted output ``QN`` into account in that
logic. ``SE`` and ``SI`` stay tied low. The register reset is synchronous in this design, so
the new logic includes the reset of the domain: the tile's registered reset in a tile, the
third synchronizer stage of ``u_core_reset`` in the top's core logic, and that of
``u_fabric_reset`` in the bridge's fabric half. A new bit for logic behind a lane clock gate
holds its value through the group's ``ao22`` instead of a gate. A spare flop taken into use
adds a functional flop that no scan chain tests, and the test plan of such a fix has to
cover it by function.

The fabric half of the bridge runs on ``hclk``, and a ``core_clk`` flop used there would
add a crossing that no crossing entry covers. The two groups in the bridge's fence therefore
have their flops on ``hclk``, and their reset is the fabric reset. The top's stitching
leaves out every ``spare_`` flop, so none can reach a chain of the other clock.

Reach
-----

A fix that adds one gate costs about 20 ps at the slow corner even beside its spare, and a
detour of 10 um costs about 35 ps. A spare at a distance ``d`` from the path adds about
``2d`` of wire, out and back, so a fix costs about 20 ps plus 7 ps for every um of ``d``.
With 5 ps kept for the difference between the flow's timing and sign-off's, an endpoint
with a slack ``S`` can take a gate from a spare within ``d = (S - 25 ps) / 7 ps/um``.
The slacks are flat setup slacks of run s3 at 833.3 ps (``make slack-classes``), for a tile
endpoint the worst of its eight copies, because a fix in the tile changes all eight.

.. list-table:: Slack and reach by class of path (run s3)
   :header-rows: 1
   :widths: 30 10 12 12 12 24

   * - Class
     - Endpoints
     - Worst (ps)
     - 10% (ps)
     - Median (ps)
     - Reach at 10% and median (um)
   * - tile accumulator loop
     - 112
     - 28.87
     - 81.44
     - 151.61
     - 8.1, 18.1
   * - tile lane pipeline
     - 1,780
     - 15.81
     - 41.65
     - 183.90
     - 2.4, 22.7
   * - tile best-hypothesis compare
     - 36
     - 35.82
     - 58.35
     - 66.90
     - 4.8, 6.0
   * - tile port paths
     - 172
     - 149.89
     - 167.00
     - 249.24
     - 20.3, 32.0
   * - top read mux
     - 520
     - 172.74
     - 230.03
     - 302.64
     - 29.3, 39.7
   * - top SRAM inputs
     - 912
     - 102.96
     - 144.17
     - 197.98
     - 17.0, 24.7
   * - top ingest
     - 233
     - 46.72
     - 50.93
     - 151.72
     - 3.7, 18.1
   * - top sequencer and definitions
     - 920
     - 47.02
     - 184.84
     - 231.32
     - 22.8, 29.5
   * - top tag queue
     - 45
     - 148.16
     - 172.59
     - 309.48
     - 21.1, 40.6
   * - top bridge, core half
     - 23
     - 232.27
     - 242.28
     - 359.62
     - 31.0, 47.8
   * - top bridge, fabric half (``hclk``)
     - 62
     - 459.29
     - 481.17
     - 1,006.98
     - 65.2, 140
   * - top row merge
     - 75
     - 34.96
     - 409.26
     - 430.10
     - 54.9, 57.9
   * - top SNR conversion
     - 107
     - 59.01
     - 244.69
     - 550.73
     - 31.4, 75
   * - top offset stage
     - 31
     - 186.69
     - 188.62
     - 218.49
     - 23.4, 27.6
   * - top output ports
     - 52
     - 62.68
     - 118.41
     - 179.26
     - 13.3, 22.0

Some paths cannot take an added gate in a metal-only fix at 833.3 ps, and a fix there needs
new base layers. These are the ten tile endpoints under 20 ps (the ``power`` registers of
lanes 2 and 3 and of lane 0, and one rotator output of lane 2) and, in practice, every
endpoint under 32 ps, whose reach is under 1 um. Such endpoints are among the 149 of the
lane pipeline between 20 and 40 ps (``power``, ``index`` and rotator outputs), and lane 0's
accumulator loop at 28.87 ps is one. The slowest bits of the best-hypothesis compare
(35.82 ps) and the two row-merge endpoints of the top fed from ``u_tile7`` (34.96 ps) need a
spare within about 1.5 um.
Each class as a whole can take a gate at its tenth percentile.

Groups and places
-----------------

The groups are placed by the flow right after the chains are stitched at global placement,
over the logic that each serves. In a tile, the cells of each lane are cut into three parts
of equal count along the longer side of their spread, and a group goes to the median of
each part. The best-hypothesis compare gets two groups the same way, over the tile best
registers. A group stays inside the box of the cells that it serves. Where that box is
narrower than a group, as when the 36 tile best registers lie in a column 4.6 um wide, it
is widened about its middle to the group's run. At the top, the regions
are found from the fences, the macros and the channels. In the bridge's fence and the east
strip the groups go over the cells that global placement put there, the same way. In the
input strip they keep out of the ingest registers, which sit under their pins on the input
path that sets the top's margin: one goes just south and one just north of the ingest's
cells in the strip, by the tag queue's first stage, and one at the strip's north end. In the sequencer strip, the SRAM channels and the middle channel they are spread
evenly along the region, because their logic lies along it: the definitions run the whole
sequencer strip, with the core half of the bridge at its north end; the SRAMs' pins line the
channels over the height of each SRAM; and the nets between the tiles and the east strip run
the length of the middle channel. Placed over their cells in release 2.1, when the offset
stage stood at the channel's east mouth beside the east strip's groups, five of the middle
channel's six groups fell within 25 um of that mouth, the sequencer strip's four kept the bridge's core
half 65 um from the nearest, the channels' six reached 30% of the SRAM input pins, and two of
the input strip's three sat in the middle of the ingest registers, where the top's worst
path fell in every such layout (run p1).

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 18 44 10 10 18

   * - Level
     - Region
     - Groups
     - Flops
     - Clock
   * - ``tas_tile``
     - each of lanes 0 to 3
     - 3
     - 3
     - ``core_clk`` behind the root gate
   * - ``tas_tile``
     - best-hypothesis compare
     - 2
     - 2
     - ``core_clk`` behind the root gate
   * - ``tas``
     - input strip, with the tag queue's first stage
     - 3
     - 6
     - ``core_clk``
   * - ``tas``
     - bridge fence, the fabric half of the bridge
     - 2
     - 4
     - ``hclk``
   * - ``tas``
     - SRAM channels with the read mux: three along each SRAM row in each of the two
       channels, and two between the SRAM rows
     - 14
     - 28
     - ``core_clk``
   * - ``tas``
     - sequencer strip, with the definitions, the tag queue's second stage and the core
       half of the bridge
     - 5
     - 10
     - ``core_clk``
   * - ``tas``
     - middle channel, with the offset stage
     - 6
     - 12
     - ``core_clk``
   * - ``tas``
     - east strip: row merge, tag queue, conversion and decision register
     - 5
     - 10
     - ``core_clk``

A tile has 14 groups (196 cells, 21.6 um^2, 0.39 points of its core) and the top 35 groups
(525 cells, 66.9 um^2). The tile's outline cannot grow, and its utilization of 60.4% by the
sign-off figure and 59.8% by the project's floorplan check in run s3 must both stay within
58% plus or minus 3 points, which leaves about 33 um^2. That holds at most 21 groups before
the repair and hold buffers that the spares bring. In release 2.1 the tile's utilization is
60.7% by the sign-off figure and 60.1% by the floorplan check (run p2), and the tile places
25,749 cells against 25,572 in release 2.0: the 196 spares, with 19 fewer functional cells,
so the spares brought no net repair or hold buffers. With 14 groups each serves about 400
um^2 of the core, a square of about 20 um, so a cell lies up to about 20 um from its nearest
group measured along the rows and columns. That is within the reach of the median lane
endpoint but not of its tenth percentile. A reach of 2.4 um for
the lane pipeline's tenth percentile would need a group every 5 um, about 220 groups, which
does not fit. The top has room for more groups, and its 35 groups are set by the reach of
its classes: three along each SRAM row of a channel put every SRAM input pin within about
14 um of a group, the reach of the tenth percentile of that class. Ingest is the exception:
its registers sit under their pins in the input strip, the groups keep out of them and sit
just south and north of them, and its endpoints under 60 ps can take a gate only from a
group within 5 um. The share of
each class's endpoints that can take a gate from the nearest group is given by ``make
slack-classes`` on a layout with spares; run p1 gives it for release 2.1.


Power grid
==========

.. table:: Grid of ``tas``

   ======  ===========  ===============================  ====================
   Layer   Direction    Straps                           Pitch of a pair (um)
   ======  ===========  ===============================  ====================
   M1, M2  horizontal   rails of the standard cells      0.54
   M5      vertical     0.12 um, standard-cell areas     5.4
   M6      horizontal   0.288 um, standard-cell areas    10.8
   M7      vertical     0.544 um, whole block            10.8
   M8      horizontal   2.0 um, whole block              6.75
   M9      vertical     4.0 um, whole block              13.5
   ======  ===========  ===============================  ====================

The M7 straps meet the M6 supply pins of the tiles with V6 cuts at a pitch of
0.34 by 0.08 um, and the V8 cuts between M8 and M9 are spread to 0.114 um to
keep the cut spacing of the kit. Over each SRAM, M5 straps at 2.16 um cross its
M4 supply pins and join the M6 straps. M8 and M9 in the kit are about as thin as
M7 (about 0.4 ohm a square), so the drop is set by the mesh between bumps, and
both layers are made wide because they carry no signals. M8 is at its width
limit of 2 um.

Power enters at an interleaved VDD and VSS bump array on M9 with a pitch of
27 um, laid out as given in the Lungwort-TAS integration notes. The nearest
bump of the same rail is 38.2 um away on the diagonal, and each bump feeds its
own M9 strap over the 8 um of its pad.

Static IR drop is at most 2% per rail, with every SRAM counted as active at
6 mW. Because the drops of the two levels add, the budget is split into 0.5%
inside a tile, from its M6 pins to its cells, and 1.5% from the bumps to the
tile pins and the top's own cells (3.5 mV and 10.5 mV at 0.7 V). The bump pitch
follows from the 1.5% share. A static analysis of the grid of the first
floorplan (397.5 by 184.1 um) with the eight SRAMs alone gave the drops below.

.. table:: Static drop with the SRAMs alone (estimate)

   ==========  ========  ========
   Pitch (um)  VDD (mV)  VSS (mV)
   ==========  ========  ========
   54          18.5      25.9
   27          5.7       6.8
   24          5.5       6.3
   ==========  ========  ========

Above 27 um the mesh between bumps sets the drop, which grows nearly with the
square of the pitch. Below it the grid under the bumps sets it, so a finer pitch
gains little, and 24 um is the finest pitch at which the M9 pairs keep the 12 um
that straps of this width need. The SRAMs alone take more than half of the
1.5% share before the tiles draw. These figures rest on the typical-only SRAM
view and on an analysis that joins each macro's current at one point, so they
are estimates. The drop with the tiles' own power is judged at sign-off.

The M5 straps are the only feed of the cell rails in the SRAM channels, where
the register tree's buffers and the first read-mux stage sit. With M5 at the
10.8 um pitch of M7, the rails at the east end of a channel reached up to 9 um
from the one strap of their rail, and the first sign-off run of the routed top
read 1.69% on VDD and 2.01% on VSS there (run t6). At 5.4 um it read 0.92% and
0.90% (run t7), so M5 takes half the pitch of M7.


Sizes and margins
=================

Timing
------

Timing is closed with 5% OCV at SS, 0.63 V, 100 C, and hold is closed at FF,
0.77 V, 0 C as well. The SRAMs are derated by 10%, because their view is typical
only.

.. table:: Setup budget of a register-to-register path

   ===========================================  ============  ============
   Item                                         ``core_clk``  ``hclk``
   ===========================================  ============  ============
   period                                       833.3 ps      2,500 ps
   setup uncertainty                            27 ps         75 ps
   available                                    806.3 ps      2,425 ps
   path delay before the 5% late derate         767.9 ps      2,309.5 ps
   ===========================================  ============  ============

The path delay includes the launching flop's clock-to-output and the capturing
flop's setup time. The early derate of the capture clock costs a further 10% of
the clock path that the two flops do not share, about 1 ps for every 10 ps of
uncommon clock latency. Hold uses 8 ps uncertainty on both clocks. In
``shift`` both clocks are at 10 ns with 75 ps setup and 8 ps hold
uncertainty. A hop between tiles gives each tile half a period, and the port
budgets of both levels are given in the interface document.

Port budgets count from the mean clock arrival at the registers. Synthesis counts
a delay on a real clock from the clock pin instead, so that an input gains the
estimated depth of the tree and an output loses it, and it counts a delay on a
virtual clock from the registers' edge. The tile's synthesis therefore reads its
budgets on a virtual clock of the core period. On ``core_clk`` the root gate's
deeper estimate left the west input register's outputs no slack, and synthesis
spent 85 um^2 and 10 points of SLVT share on the rest of the tile, 101 um^2 once
the tree was built.

The estimate on the virtual clock gives the root gate's enable about 42 ps less
than the layout, which puts that gate at the root of the tree. On one netlist it
read -28 ps where the layout read +14 ps at the tree. A clock missed by that much
let synthesis leave the lanes up to 8 ps short (25 ps at a miss of 37 ps), and
placement then repaired them with SLVT cells, up to 31.8% of the cells. The
tile's synthesis therefore gives that enable a margin, which brings the estimate
to +15 ps, and counts an SLVT cell as 10% larger than its twins. Its netlists
then come within 3 ps of the estimate with 15 to 19% SLVT cells, against 23 to 31%
before.
The placement repair still takes 14 to 27% SLVT cells on these netlists, the tree
stage 18 to 23% and the routed tile 18 to 22%.

The accumulator loop has to close in one cycle at this budget within the SLVT
cap. Its slack is reported for each of the 32 lanes of the eight placed tiles
from flat timing of the whole macro, with no timing exception on that path.
On the routed macro of release 2.0 (run s3) the loops of lanes 0 to 3 have
+28.87, +64.17, +68.73 and +70.67 ps at 833.3 ps, the same in all eight tiles to
within 0.01 ps. In release 2.1 (run p2) they have +53.62, +73.97, +72.75 and +71.65 ps,
again the same in all eight tiles. At 892.8 ps release 1.0 had +46.77, +65.09, +85.47 and +55.54 ps
(run t8), and the placed three-lane trial +57.3, +73.6 and +66.3 ps (run t1).

Cells
-----

Cell counts are placed counts of the routed layouts, with scan flops, clock tree and
repair cells, and without taps and fill. The spare cells of release 2.1 serve no function,
so every count gives the functional cells and the spares apart, and the functional count is
the one set against the size estimates of the requirements: 26,000 cells a tile and 16,000
for the top's own logic. With ``L`` at 4, the top of its range, the routed tile places 25,553
functional cells and 196 spares, and the top's own logic 12,617 and 525, in release 2.1
(run p2), against 25,572 and 11,650 cells in release 2.0 (run s3).

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 12 14 12

   * - Level
     - Estimate
     - Functional
     - Spare
     - SLVT limit
     - SLVT placed
   * - ``tas_tile``
     - 26,000
     - 25,553
     - 196
     - 7,209
     - 24.4%
   * - ``tas`` own logic
     - 16,000
     - 12,617
     - 525
     - 3,679
     - 12.6%
   * - ``tas`` in all
     - 224,000
     - 217,041
     - 2,093
     -
     -
   * - unique
     - 42,000
     - 38,170
     - 721
     -
     -

SLVT cells are at most 28% of the cells at every level, spares included, and LVT is
unrestricted, so the SLVT limits are 28% of the placed counts with the spares. No spare is
SLVT.

``make cell-units`` gives each unit its registers and the logic that feeds them, and counts
the buffers that the layout adds by kind, and the spare cells as a unit of their own. Logic
that feeds registers of two units at the same depth is counted as shared.

.. list-table:: Placed cells of a tile by unit (run p2)
   :header-rows: 1
   :widths: 40 14

   * - Unit
     - Cells
   * - lanes 0 to 3
     - 5,686, 5,502, 5,566, 5,631
   * - tile best
     - 695
   * - west input register
     - 204
   * - east best register
     - 179
   * - shared logic
     - 206
   * - tie cells
     - 12
   * - setup repair buffers
     - 697
   * - hold repair buffers
     - 718
   * - port buffers
     - 357
   * - clock tree
     - 100
   * - spare cells
     - 196

.. list-table:: Placed cells of the top's own logic by unit (run p2)
   :header-rows: 1
   :widths: 40 14

   * - Unit
     - Cells
   * - definitions
     - 3,081
   * - read mux
     - 1,363
   * - ingest
     - 930
   * - SNR conversion
     - 851
   * - SNR offset
     - 125
   * - AHB-Lite bridge
     - 280
   * - sequencer
     - 299
   * - row merge
     - 203
   * - tag queue
     - 105
   * - reset synchronizers
     - 12
   * - tie cells and shared logic
     - 314
   * - setup repair buffers
     - 2,901
   * - slew and length repair buffers
     - 711
   * - hold repair buffers
     - 1,012
   * - port buffers
     - 207
   * - clock tree
     - 223
   * - spare cells
     - 525

A lane places about 5,600 functional cells at 833.3 ps, where the estimate of 26,000 with
three lanes asked for about 8,000. Four lanes therefore fill a tile 447 functional cells
short of the estimate, and a fifth lane is outside the range of ``L``. The tile's shared
units take 1,296 cells and the layout's buffers and clock tree 1,872.

The top's own logic is 3,383 functional cells under its estimate. The definitions, the
largest unit, place 3,081 cells, and the words of the definitions, the ingest and the read
mux are wide but have little logic behind each bit. The buffers and clock tree that the
layout adds take 5,054 cells, two fifths of the top's functional logic, against 4,123 in
release 2.0. That count moves by hundreds between layouts: the four top layouts of run p1
placed 11,956 to 12,686 functional cells on the same netlist.

Neither count is padded and no function is cut, so the block places 217,041 functional
cells against the estimate of about 225,000, and 2,093 spare cells besides.

Targets
-------

=========================================  ===================================
Target                                     Value
=========================================  ===================================
core clock                                 1,200 MHz, constrained at 833.3 ps
fabric clock                               400 MHz, asynchronous
modes                                      functional, scan shift at 100 MHz
request to decision                        at most 544 cycles
throughput, sustained workload             24 hypothesis-tones per cycle
outline                                    about 2:1, long axis west to east
tile utilization                           58%
channels between tiles                     at most 12 um
layers                                     tiles M1 to M6, top to M7, M8 and
                                           M9 for power
SLVT                                       at most 28% of cells at each level
static IR drop                             2% per rail, 0.5% in a tile
=========================================  ===================================

The sustained-workload run of the testbench measures the request-to-decision
latency and the throughput, and gives the activity for the power analysis.

Release 2.0 keeps the port budgets of release 1.1 in absolute time (360 ps for
the estimate and request ports, 400 ps for the decision port, 1.25 ns for
AHB-Lite), because the neighbouring blocks give their figures in time. Each core
port path therefore has 59.5 ps less inside the block than at 892.8 ps.


Power
=====

Power is judged on the sustained workload of the testbench at TT, 0.7 V, 25 C,
with the parasitics of each routed level. The sign-off command counts each tile
as eight times the power of tile 0 in its own run (tile 0 sees every tone of
both passes), adds 6 mW for each SRAM as the specification's allowance for an
active macro, and adds the Liberty power of the SRAM stand-in. The stand-in
charges its clock pin 1.345 pJ on each edge whether or not the macro is
enabled, which a compiled memory that stops its own clock would mostly not
draw. The figure that the targets use is therefore the logic power: the
tiles and the top's own cells, without the SRAM allowance and without the
SRAMs' own Liberty power. A clock gate placed in front of an SRAM counts as
logic.

Idle power is the power of the whole block after traffic has filled the slots
and answered its requests, in a window of at least 2 us in which no pin other
than the two clocks moves and no request is in evaluation. It is measured on a
gate-level simulation of the routed top with the eight routed tiles
(``make idle-power``). No SRAM is enabled in that window, so no allowance
applies, and the SRAMs' own Liberty power is reported apart.

Release 2.2
-----------

The figures below are the power check of run q3 (build commit 7239b2a) and the
per-instance table of that check, summed by unit (``make power-breakdown``).

.. table:: Power check of release 2.2 (mW)

   =============  ======  =======
   Figure         Tile    Top
   =============  ======  =======
   internal        6.078   29.700
   switching       4.979    2.174
   leakage         0.068    1.053
   clock           1.098    1.970
   sequential      3.541    2.980
   combinational   6.486    1.104
   macro           0.000  163.876
   total          11.125  169.930
   =============  ======  =======

The top's macro power is the tiles (8 x 11.125 = 89.003 mW), the allowance
(48.000 mW) and the SRAMs' Liberty power (26.873 mW, of which 25.824 mW is the
clock pin and 1.03 mW leakage). The logic power of release 2.2 is therefore
95.057 mW: 89.003 mW in the tiles and 6.054 mW in the top's own cells.

.. table:: Power of release 2.2 by unit (mW)

   ============================  =====  ======  ==========  =============
   Unit                          Flops   Total  Clock pins  Share        
   ============================  =====  ======  ==========  =============
   lane datapaths, 4 lanes        1476   8.115       1.419  72.9% of tile
   accumulators                    112   0.462       0.149  4.2% of tile 
   definition copies               256   0.366       0.347  3.3% of tile 
   stage valid bits, index          56   0.086       0.077  0.8% of tile 
   west input register             136   0.740       0.187  6.7% of tile 
   compare, best, best chain        72   0.200       0.098  1.8% of tile 
   tile clock tree                   -   1.092           -  9.8% of tile 
   tile spares                      14   0.020       0.020  0.2% of tile 
   ingest                          233   0.390       0.309  6.4% of top  
   read mux                        520   1.231       0.707  20.3% of top 
   sequencer                        59   0.113       0.081  1.9% of top  
   definitions                     861   1.206       1.166  19.9% of top 
   tag queue                        45   0.064       0.062  1.1% of top  
   row merge                        75   0.102       0.101  1.7% of top  
   conversion and offset           138   0.193       0.187  3.2% of top  
   bridge, both halves              85   0.070       0.059  1.2% of top  
   SRAM ports, channel buffers       -   0.610           -  10.1% of top 
   top clock tree                    -   1.970           -  32.5% of top 
   top spares                       70   0.098       0.098  1.6% of top  
   ============================  =====  ======  ==========  =============

Clock power, the clock pins of the flops and the trees, is 3.43 mW of a tile
(31%) and 3.90 mW of the top's own cells (64%). The only clock gates of release
2.2 are the four lane gates of each tile, open in 76.6%, 73.5%, 62.6% and 65.7%
of the workload's cycles in tile 0. They hold 1,476 of the tile's 2,148 flops,
and no flop of the top is behind a gate, so 61.3% of the block's 19,277 flops
are gated. Tones reach tile 0 in one stretch of 12,288 cycles (24 requests of
512 cycles), 76.6% of the run; the rest of the run is the start of the
testbench and its end. Definition updates reach a tile in 1.4% of the cycles,
and each SRAM is enabled in 5.3% to 17.9% of them.

The idle power of release 2.2 is measured by ``make idle-power`` on the routed
layout of run q3 and given in the run record of the breakdown.

Targets of release 2.3
----------------------

Release 2.3 recovers power at the speed grade and function of release 2.2, as a
drop-in for it. The workload, its length and its traffic, and the power check's
settings stay as in release 2.2.

=========================================  =========================================
Target                                     Value
=========================================  =========================================
logic power, sustained workload            at most 90.30 mW (5% below 95.057 mW)
logic power, idle                          at most 6 mW, the SRAMs' own power apart
``power_mw`` of the power check            at most 150 mW
=========================================  =========================================

Every other target of release 2.2 stands, and so do its margins: setup at
sign-off +23.8 ps in the tile and +21.2 ps at the top, hold +12.6 and +8.6 ps,
flat setup +17.4 and +14.3 ps and flat hold +12.9 and +6.8 ps. Cell size and
threshold recovery takes no cell whose path would end below these margins.

Measures
--------

Each measure is judged after the clock stage, with placement parasitics and
propagated clocks, on each level, and the top adds eight times the tile's figure
and the SRAM allowance as the power check does. The savings below are predicted
from the breakdown of release 2.2 before the first layout of release 2.3. A
tile's saving counts eight times, because the top counts tile 0's figure for
every tile.

.. table:: Predicted savings (mW)

   ==========================================  ========  =========
   Measure                                     Workload  ``power``
                                               logic     ``_mw``
   ==========================================  ========  =========
   SRAM clock gates, on each SRAM's enable        -0.02      22.96
   tile root gates, 0.657 mW a tile                5.26       5.26
   top register gates                              2.08       2.08
   cell size and threshold recovery                0.80       0.80
   top clock tree                                  0.10       0.10
   total                                           8.22      31.20
   ==========================================  ========  =========

With these savings the logic power of the workload is predicted at 86.8 mW and
``power_mw`` at 138.7 mW. The SRAM clock
gates save 22.98 mW of the stand-in's clock pin, 74% of the fall of
``power_mw``, and add about 0.02 mW of their own. The top register gates are the
definitions (1.50 mW), the read mux (0.16 mW), the row merge (0.15 mW),
the conversion (0.14 mW), the tag queue after its first stage (0.07 mW), the
offset register (0.04 mW) and the sequencer's stages behind the read select
(0.03 mW). The root gate of a tile saves only the cycles in which no tone is on
its way, which in the workload are the start and the end of the run. Behind it,
each lane's definition copies have a gate of their own, which opens only for
reset, an update word and a start tone, because the copies load in few of the
cycles in which the root gate is open. That measure was added after the first
clock stages (run g2) showed the root gate saving 0.36 mW of a tile instead of
0.66 mW, and is predicted from them at 0.27 mW a tile, 2.1 mW in all. Recovery
is predicted at 1% of the tile's combinational and clock power, because the
tiles' margins leave little room and release 2.2 already used SLVT on 24.4% of
the tile's cells only where timing needed it. The top's clock tree gets smaller
roots on the trees behind its gates, and its free part is left as it is,
because it balances the tile clock pins.

When the block is idle, every tile's root gate and every SRAM gate is shut.
A tile then draws its leakage (0.068 mW) and the clock of its root gate and
of the three ``tile_index`` flops, about 0.08 mW. The top keeps its free
registers (the estimate and request input registers, the first stage of the
tag queue, the sequencer's handshake registers, the bridge, the reset
synchronizers and the spare flops, about 0.4 mW) and the free part of its
clock tree with the gates' clock pins (about 1.1 mW). The idle logic power is
therefore predicted at about 2.2 mW, and the SRAMs add their leakage of
1.03 mW apart.

The first synthesis of the gated tile was 43 um2 (1.4%) larger, which would
have taken the tile's utilization from 60.7% to about 61.6% against its
ceiling of 61%. The tile keeps its outline, so that the top's outline, channels
and pins stay those of release 2.2, and the area is found in synthesis: its
port budgets are read on a virtual clock of the core period, which takes the
netlist below release 2.2's (run g3). Size recovery was tried at the clock
stage and gave nothing, because every step that it took cost slack or saved no
area (run g3). The tile's spare
flops take the root gate's clock, because every register that they could
replace is behind that gate and a free branch would keep clocking an idle
tile. The top's spare flops stay on the free register tree.

Measured savings
----------------

.. table:: Measured against predicted savings (mW)

   ==============================  =============  ========  ===============
   Measure                         Predicted      Measured  Run
   ==============================  =============  ========  ===============
   SRAM gates, SRAM Liberty power  22.98          22.87     g2, clock stage
   top register gates              2.08           2.08      g2, clock stage
   tile root gate, a tile          0.657          0.357     g2, clock stage
   idle logic power of the block   2.2 (bound 6)  2.881     g4, routed
   ==============================  =============  ========  ===============

The root gate's prediction had counted the flops and trees behind the lane
gates, whose open shares already lie below the root gate's, so the root gate
shuts nothing more of them. The idle figure of run g4 is above its prediction
because an idle tile leaks 0.10 mW, not the 0.068 mW of the workload, and the
free part of the top's tree draws 1.04 mW. The definition gates, size
recovery and the top's tree are not measured yet.


Verification
============

The self-checking testbench of the top (``tb/``) runs twelve tests, one for each
``+test=NAME``, and compares every decision and register read with the
reference model. Every run takes the core period from ``+period_ns``, which is
833.3 ps, and starts the phase between ``core_clk`` and ``hclk`` from its seed.
At 833.3 ps three core periods are 0.1 ps short of one ``hclk`` period, so the
phase between the clocks drifts through a whole core period in about 21 us of a
run.

The offset run (``+test=offset``) runs at 831.8 ps instead. Its boundary test
finds the last ``hclk`` edge at which a write still reaches a request, for a
definition (the request's first read) and for ``SNR_OFFSET`` (the offset
stage's load, 532 core cycles later), with bus writes shifted by whole ``hclk``
cycles. It therefore needs the 532 core cycles within 50 ps of a whole number of
``hclk`` cycles. At 833.3 ps they are
443.32 ns, 816 ps from 177 ``hclk`` cycles, so the test can't place its write.
At 831.8 ps they are 442.52 ns, 18 ps from 177 cycles. The run therefore gives
``+period_ns=0.8318`` ahead of the period that the sign-off command adds to
every run, and the 1.5 ps shorter core period is only a harder case for the
design. The testbench is frozen for release 2.0, so this is the nearest period
at which the test can run.

The testbench fails any decision that carries a ``dec_snr`` of 255. The top's
sign-off configuration plants two faults from ``tests/faults`` in the offset
stage, the limit of release 2.1 (255) and a limit of 253, and the sign-off
command's faults check requires each of them to fail the bench.

A second testbench, ``tas_gating_tb``, checks the clock gates of section Clock
gates from the ports and from probes of the registers. It runs six tests, one
for each ``+test=NAME``, takes the core period from ``+period_ns`` and compares
every decision with the reference model. Where a test needs every gate shut, it
first leaves every port idle for 640 core cycles.

.. list-table:: Tests of the clock gating testbench
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What must hold
   * - ``idle_first_cycle``
     - An estimate, a request and a write or read of a definition or of
       ``SNR_OFFSET``, each in the first cycle of its port after the idle
       stretch, are taken in that cycle. The decision register is loaded at
       edge ``F + 532``, the ready outputs keep the rules of the interface
       document, and the wait states equal those of release 2.2 at the same
       phase of the clocks.
   * - ``reset_alone``
     - Each reset alone at its minimum length, once with every gate shut and
       once during a request and a register access. Every register that the
       reset clears is cleared, a fabric reset changes no definition, lane
       copy or offset, and a transfer in the first cycle after the reset is
       served as the interface document specifies.
   * - ``definition_while_stopped``
     - A definition written while every tile is stopped reaches its lane copy
       and moves the next decision as the reference model does.
   * - ``estimate_into_stopped_slot``
     - An estimate written into a slot whose SRAM gate is shut moves the next
       decision of that slot as the reference model does.
   * - ``sram_read_use``
     - Every tone that tiles 0 and 4 take at edge ``X`` is the read mux input
       of edge ``X-2``, from a read of the request's SRAM at edge ``X-3``, and
       equals the slot's word. A gated SRAM holds its last read data, which the
       testbench's SRAM model would have made unknown.
   * - ``gates_hold``
     - Each of the 106 gates is open at exactly the edges before which its
       enable in table Clock gates was high, its clock rises only with
       ``core_clk``, no register behind it changes while it is shut, and it is
       seen both open and shut.

The sign-off command runs an extra testbench only in its coverage and mutant
checks, and the mutant check builds it on a flattened copy of the design, in
which the instances that the probes name do not exist. The sign-off
configuration therefore leaves out the gate checks and lists
``tests/tas_gating_ports.sv`` ahead of the testbench. That file defines
``GATING_PORTS_ONLY``, which removes every probe from the testbench, and the
sign-off command counts four runs: ``idle_first_cycle``, ``reset_alone``,
``definition_while_stopped`` and ``estimate_into_stopped_slot``. In this form
``definition_while_stopped`` does not compare the lane copy, and
``reset_alone`` checks the outputs during each reset and, after a fabric
reset, reads every definition and ``SNR_OFFSET`` back over the bus in place of
the register probes. ``sram_read_use`` and ``gates_hold`` check registers and
gate clocks inside the design, so they run only in the simulator
(``make gating-bench``), where all six tests run with every probe.

A copy of the RTL with one gate's enable cut short by one cycle failed at
least one test in each of fourteen trials (run g1), and ``gates_hold`` failed
in every one. From the ports alone twelve of the first thirteen copies failed. The copy whose
tile root gate drops ``upd_valid`` gives every decision right, and only the
lane copy probe and ``gates_hold`` find it (run g1).
