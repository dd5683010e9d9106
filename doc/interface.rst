======================
Lungwort-TAS interface
======================

``tas`` has two clock domains. The estimate, request and decision ports are on
``core_clk``, and the AHB-Lite slave that holds the hypothesis definitions and
the SNR offset is on ``hclk``, which is asynchronous to ``core_clk``. Every
output is driven directly by a register, except ``scan_out`` and the constant
``ahb_hrdata[31:16]``, and no path runs combinationally from an input port to
an output port. The function behind the ports is described in the Lungwort-TAS
specification. This document describes release 2.2, whose ports behave as those
of release 1.1 cycle for cycle at 1,200 MHz, but for the limit of ``dec_snr`` at
254, and says where earlier releases differ. Releases 2.0 and 2.1 have the ports
of release 1.1.

Times are given as rising edges of ``core_clk`` unless ``hclk`` is named. A
transfer on a valid/ready port takes place at the edge at which valid and ready
are both sampled high. The cycle that ends at an edge is the cycle of that edge.


Ports of ``tas``
================

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 12 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1,200 MHz, constrained at 833.3 ps
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core domain reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - none
     - Fabric domain reset, active low, synchronized inside
   * - ``est_valid``
     - in
     - 1
     - ``core_clk``
     - An estimate is offered
   * - ``est_ready``
     - out
     - 1
     - ``core_clk``
     - The estimate port can accept, registered
   * - ``est_slot``
     - in
     - 3
     - ``core_clk``
     - Station slot, 0 to 7
   * - ``est_tone``
     - in
     - 8
     - ``core_clk``
     - Tone group, 0 to 255
   * - ``est_data``
     - in
     - 104
     - ``core_clk``
     - Tone word (four chains of 12-bit I and Q, 8-bit noise estimate)
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - A request is offered
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - The request port can accept, registered
   * - ``req_slot``
     - in
     - 3
     - ``core_clk``
     - Station slot to evaluate
   * - ``req_tag``
     - in
     - 8
     - ``core_clk``
     - Returned with the decision, not interpreted
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse for each decision
   * - ``dec_hyp``
     - out
     - 6
     - ``core_clk``
     - Winning hypothesis, 0 to 47, or 63 when no hypothesis is enabled
   * - ``dec_snr``
     - out
     - 8
     - ``core_clk``
     - Effective SNR plus ``SNR_OFFSET`` in quarter dB, limited to 0 to 254,
       and 0 with index 63
   * - ``dec_tag``
     - out
     - 8
     - ``core_clk``
     - Tag of the request
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only word (``3'b010``) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, bits 15:0 used (bits 7:0 for ``SNR_OFFSET``)
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Bus HREADY, the previous transfer has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, bits 31:16 are zero
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Low for wait states and the first cycle of ERROR
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, test enable of every clock gate, low in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - Takes both resets straight from their pins, low in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs, tied low in the RTL and connected when the chains are
       stitched

The AHB-Lite slave has no ``HBURST``, ``HPROT`` or ``HMASTLOCK`` inputs. A
sequential transfer is served like a nonsequential one.

Port timing
-----------

The external delays are the specification's port budgets. They count from the
mean clock arrival at the registers. The last column is what is left inside
``tas`` before the 5% derate, after the setup uncertainty.

.. table:: Port budgets in ``func``

   =========================================  ==========  ==========  ===========
   Ports                                      Clock       Delay       Inside
   =========================================  ==========  ==========  ===========
   ``est_*`` and ``req_*`` inputs             core_clk    360 ps      505.8 ps
   ``est_ready``, ``req_ready``               core_clk    360 ps      505.8 ps
   ``dec_*``                                  core_clk    400 ps      465.8 ps
   ``ahb_*`` inputs and outputs               hclk        1,250 ps    1,175 ps
   =========================================  ==========  ==========  ===========

The resets, ``scan_en``, ``test_mode`` and the scan ports have 360 ps at inputs
and 400 ps at outputs on their own clock (``scan_in[8]`` and ``scan_out[8]`` on
``hclk``, the other scan ports on ``core_clk``). Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. In ``shift`` every port has
40% of the 10 ns period outside the macro.


Estimate port
=============

An estimate carries a slot, a tone group and a 104-bit tone word (format in the
Lungwort-TAS specification). It is written into the slot's SRAM at the tone
group's address and replaces the previous word. The port can take one estimate
at every edge while ``est_ready`` is high. ``est_ready`` is low in the following
cases and high otherwise.

* The core is in reset, as given under Resets.
* A request has been accepted and has not made its first read. With the
  request's handshake at edge ``H`` and its first read at edge ``F``,
  ``est_ready`` is low at edges ``H+1`` to ``F-1``.
* The hold register holds an estimate for the slot being read and the ingest
  register holds another estimate for that slot. ``est_ready`` is then low for
  every slot at every edge up to ``R``, the request's last read, and high again
  at ``R+1``.

The payload is sampled only at the handshake. ``est_valid`` can be dropped or
changed at any time, and ``est_ready`` never depends on it combinationally.

An accepted estimate is in the ingest register in the next cycle and is written
to its SRAM in that cycle. If its slot is being read, or the hold register uses
the write port in that cycle, it moves into the hold register instead, which
must be empty or be emptied in that cycle. The hold register writes in the
first cycle in which its slot is not being read.


Request port
============

A request names a slot and carries a tag. The slot and tag are sampled only at
the handshake. ``req_valid`` can be dropped or changed at any time, and
``req_ready`` never depends on it combinationally. ``req_ready`` is high when
all of the following hold.

* The core is out of reset.
* No accepted request is waiting to start.
* The sequencer is idle, or the running request is in its last seven reads
  (reads 505 to 511, counting from 0).

``req_ready`` is therefore low after every handshake until the ready window of
that request, and at most one request waits behind the running one.

A request reads its slot 512 times at consecutive edges, tones 0 to 255 for
pass 0 and then again for pass 1. Its first read is at edge ``F``.

* If the sequencer is idle at the handshake edge ``H``, ``F = H + 1 + D``.
* If a request is running, ``F = R + 1 + D``, where ``R`` is the edge of the
  running request's last read.

``D`` is the number of writes, one a cycle, that the estimate port makes from
the cycle in which the request could otherwise start until no estimate for the
requested slot waits in the ingest or hold register. A write for another slot
from the hold register, ahead of the slot's estimate in the ingest register,
counts. ``D`` is 0, 1 or 2. It is 1 when an estimate and a request for one idle
slot are accepted at the same edge. When a request waits behind one for the
same slot, ``D`` counts the estimates for that slot accepted after the running
request's first read and up to the new handshake, at most two because
``est_ready`` falls on the second.


Decision port
=============

``dec_valid`` is high for one cycle for each decision, and ``dec_hyp``,
``dec_snr`` and ``dec_tag`` are valid in that cycle only. The port has no
back-pressure, so the receiver must take every decision. Decisions are at
least 512 cycles apart.

``dec_hyp`` is the hypothesis with the smallest sum, the lower index winning a
tie, and ``dec_snr`` is its effective SNR plus the offset in ``SNR_OFFSET``,
limited to 0 and 254. Code 255 never appears on ``dec_snr``, because the MAC's
rate selection reads it as no estimate. When no hypothesis is enabled,
``dec_hyp`` is 63 and ``dec_snr`` is 0, and the offset is not applied. The
values are those of the reference model for the slot contents and definitions
that the request sees and for the offset that the decision takes (see
Ordering). The limit of 254 holds from release 2.2 on. In releases 1.1 to 2.1
the sum is limited to 0 and 255, so 255 can appear, and in release 1.0
``dec_snr`` is the effective SNR, with no offset, which can be 255.

The decision register is loaded, and ``dec_valid`` rises, at edge ``F + 532``.
The request to decision latency is counted from the handshake edge ``H`` to
that edge, so it is ``F - H + 532`` cycles, 533 for a request that finds the
sequencer idle and no write waiting. Release 1.0 loads the decision register at
edge ``F + 531``, so each of its latencies is one cycle shorter. The
Lungwort-TAS specification, section Latency budget, derives the largest value.
The specification's bound is 544 cycles for every request that no reset cuts.


AHB-Lite slave
==============

The slave samples an address phase at the ``hclk`` edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (a nonsequential or sequential
transfer). The write data is taken in the data phase.

.. list-table:: Register map
   :header-rows: 1
   :widths: 26 10 8 56

   * - Byte address
     - Name
     - Access
     - Contents
   * - ``0x00 + 4*n``, n = 0 to 47
     - ``DEFn``
     - RW
     - Definition ``n`` in bits 15:0 (format in the Lungwort-TAS
       specification), reset value 0. Bits 31:16 read as zero and ignore
       writes.
   * - ``0xC0``
     - ``SNR_OFFSET``
     - RW
     - Offset on the effective SNR in bits 7:0, two's complement in quarter
       dB, -128 to +127 (-32 dB to +31.75 dB), reset to 0 by the core reset.
       Bits 31:8 read as zero and ignore writes. Unmapped in release 1.0.
   * - ``0xC4`` to ``0xFC``
     -
     -
     - Unmapped, ERROR

.. list-table:: Responses
   :header-rows: 1
   :widths: 64 36

   * - Transfer
     - Response
   * - not selected, or IDLE or BUSY
     - OKAY, no wait state
   * - address ``0xC4`` or above (``0xC0`` or above in release 1.0)
     - ERROR, no wait state
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR, no wait state
   * - ``ahb_hsize`` other than word
     - ERROR, no wait state
   * - any transfer while the core is seen in reset
     - ERROR, no wait state
   * - a register access whose crossing a core reset cuts
     - ERROR, after the wait states so far
   * - a read or write of a definition or of ``SNR_OFFSET``
     - OKAY, after the wait states below

ERROR is the standard two-cycle response, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then ``ahb_hresp`` high with ``ahb_hreadyout`` high.
An access that ends in ERROR changes no register. While the slave is idle or in
reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. ``ahb_hrdata[15:0]``
changes only when a read completes with OKAY, and holds the last value so read.
A fabric reset clears it to 0.

A register access, to a definition or to ``SNR_OFFSET``, crosses into the core
domain by a four-phase request and acknowledge handshake. It waits in the
fabric half until the previous handshake has returned to idle. The address, the
write flag and the write data are then loaded into a holding register, which
the core uses while the request is high, and the bus sees wait states until the
acknowledge returns. A read raises the request in the same cycle. A write
raises it four ``hclk`` cycles after its data was sampled, so that a fabric
reset that may have cut the data phase reaches the slave first and the write is
dropped. A read returns the core register, not the copies in the lanes.

.. list-table:: Wait states of a register access, in ``hclk`` cycles
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Access
     - From idle, typical
     - Behind another crossing, typical
     - From idle, at most
     - Behind another crossing, at most
   * - Read
     - 5
     - 6 to 7
     - 7
     - 11
   * - Write
     - 9
     - 10 to 11
     - 11
     - 15

The typical figures are those of simulation over random phases of the two
clocks. The limits add one ``hclk`` cycle for each synchronizer pass whose first
stage resolves late, which simulation does not show. A crossing from idle
depends on two such passes and one behind another crossing on four. A transfer
whose address phase is sampled in the release cycles of the fabric reset, at
``hclk`` edge m, m+1 or m+2, waits for edge m+3. A register access then takes two
more wait states at edge m, one more at m+1 and none at m+2 (a read from idle
takes 7, 6 and 5), and a transfer answered with ERROR takes three, two or one
wait states before it. The longest run of wait states in the testbench's
definition run (``+test=definitions``) was 11.


Ordering
========

Estimates and requests on one slot
----------------------------------

A request sees every estimate accepted at its handshake edge or earlier, and no
estimate accepted later. For each tone group it sees the last such estimate.
The rule holds because a request starts only when neither the ingest register
nor the hold register holds a write for its slot, and because ``est_ready``
stays low from the edge after the handshake until the first read.

* **Write and request at the same edge.** For one idle slot, the write is first
  and the request sees it. The first read comes one cycle later than it would
  otherwise (``D = 1``).
* **Estimate for the slot under evaluation.** An estimate accepted after a
  request's first read, for the slot that the request is reading, moves from the
  ingest register into the one-entry hold register and is written after the
  request's last read, so no request ever sees a partly updated slot. Estimates
  to other slots go straight on, because each slot has its own SRAM.
* **A second estimate for that slot** stays in the ingest register, and
  ``est_ready`` is low up to the request's last read, edge ``R``, and high again
  at ``R+1``. Estimates to every slot wait during that time.
* **A stream of estimates to a requested slot** never holds a request off.
  After the handshake ``est_ready`` stays low until the first read, so at most
  the ingest and hold registers are drained, and the first read comes at most
  two cycles late.

Estimates to one slot are written in the order in which they are accepted.
Writes to different slots are independent, and their relative order cannot be
observed.

Requests and tags
-----------------

Requests are served one at a time in the order in which they are accepted.
Decisions leave in the same order, each with its request's tag. Tags are
returned unchanged, and the same tag can be used by several requests in flight.
At most two requests are accepted and not yet decided at any time, because the
ready window lets the request after next in only after the decision of the
first has left. ``req_ready`` does not wait for a tag.

Definitions and requests
------------------------

A request uses every definition written in the core register at or before the
edge that begins the cycle of its first read (edge ``F-1``), and no definition
written later. Pass 0 and pass 1 use the same set. A write lands in the core
register at the ``core_clk`` edge that ends the core half's one-cycle
``cfg_valid``, and the acknowledge rises at the same edge.

The bus master cannot see the first read, so it can rely on the following.

* A write whose OKAY response has ended before the request's handshake edge is
  used by the request.
* A write whose address phase comes after the request's first read is not used
  by the request. It takes effect from the next request.
* A write in between can be used or not. The request then uses either the old
  or the new definition in both passes, never a mix.

Register accesses are served one at a time in bus order, so a read returns
the value of the last write to the same address that ended with OKAY since the
last core reset, or 0.

Offset and decisions
--------------------

The offset belongs to the decision, not to the request. A decision uses the
value that ``SNR_OFFSET`` holds in the cycle before its decision register is
loaded, which is every write that landed in the core register at or before edge
``F+531``, and no write that landed later. A write of ``SNR_OFFSET`` lands like
a definition write, at the ``core_clk`` edge that ends the core half's one-cycle
``cfg_valid``, and all eight bits change at that edge.

The bus master can rely on the following.

* A write whose OKAY response has ended before ``dec_valid`` rises is used by
  that decision.
* A write whose address phase comes after ``dec_valid`` rose is not used by
  that decision. It applies to later decisions.
* A write in between can be used or not. The decision then has either the old
  or the new offset whole, never a mix of bits.

Nothing travels with a request. Two requests can be in flight, and the second
request's first read comes before the first request's decision, so a write can
land between the two decisions although both requests were accepted, and the
second had made its first read, before it. Such a write is used by the second
decision and not by the first. A definition write that lands at the same edge
is used by neither request, because definitions follow the first read.

For example, request A finds the sequencer idle and is accepted at edge 100.
Its first read is at edge 101, its last read at edge 612 and its decision
register is loaded at edge 633. Request B, for any slot, is accepted at edge
606, the first edge of the ready window, and with no estimate to drain its first
read is at edge 613 and its decision register is loaded at edge 1,145 (a
latency of 539).

.. table:: Decisions that use a write of ``SNR_OFFSET``, by the edge at which
   it lands

   =================  ==========================  ==========================
   Write lands at     Decision of A (edge 633)    Decision of B (edge 1,145)
   =================  ==========================  ==========================
   edge 632           used                        used
   edge 633           not used                    used
   edge 700           not used                    used
   edge 1,144         not used                    used
   edge 1,145         not used                    not used
   =================  ==========================  ==========================

``SNR_OFFSET`` is held in the core domain and is not sent down the tiles'
definition chain. A write of it therefore changes no lane
copy of a definition and has no effect on the definitions that any request
uses.

AHB-Lite during a core reset
----------------------------

The fabric half sees the core logic's reset through a two-flop synchronizer on
the last stage of the core reset synchronizer, which changes at ``core_clk``
edge n+2 (m+2 on release). The view changes after the second, third or fourth
``hclk`` edge that follows that ``core_clk`` edge, since an ``hclk`` edge within
the crossing net's delay does not see the change. The view is checked when an
address phase is sampled, again before the request is raised, and while the
request waits for its acknowledge.

* A transfer whose address phase comes while the core is seen in reset gets
  ERROR.
* A crossing that is waiting for its acknowledge when the view begins ends in
  ERROR.
* A write acknowledged before the core entered reset completes with OKAY and is
  then cleared with the definitions and ``SNR_OFFSET``.
* Verification must accept either OKAY or ERROR for an access whose address
  phase or wait states fall within four ``hclk`` cycles of the core logic
  entering or leaving reset.

After a core reset every definition and ``SNR_OFFSET`` read as 0 until
written again, and a write that ended in ERROR is never applied after the
reset.


Resets
======

Each reset pin is synchronized by three scan flops in series on its own clock.
The pin drives the first stage. The second stage clears the ready registers and
the third stage is the synchronous reset of the logic. In ``test_mode`` both
resets come straight from their pins, so that scan can control them.

.. table:: Reset edges, counted from the edge ``n`` of the domain's clock that
   first samples the pin low and the edge ``m`` that first samples it high

   =============================  ============================  ==================
   Logic                          Enters reset                  Leaves reset
   =============================  ============================  ==================
   ``est_ready``, ``req_ready``   low after core edge n+2       can be high after
                                                                core edge m+2
   top core logic                 at core edge n+3              runs from core
                                                                edge m+3
   tiles                          at core edge n+4              run from core edge
                                                                m+4
   fabric half of the bridge      at hclk edge n+3              runs from hclk edge
                                                                m+3
   =============================  ============================  ==================

A handshake on the estimate or request port can therefore take place at core
edge n+2 at the latest and at core edge m+3 at the earliest, which is the first
edge at which the logic runs. No port accepts a transfer while the logic behind
it is in reset.

Core reset alone
----------------

* The request being read and the waiting request are dropped and the tag queue
  is cleared. ``dec_valid`` is low after edge n+3, so a decision whose register
  is loaded at edge n+2 or earlier still leaves, and no decision leaves for any
  other request accepted before the reset.
* The definitions and the lane copies are cleared to 0, so every hypothesis is
  disabled until it is written again, and a request then returns index 63.
* ``SNR_OFFSET`` is cleared to 0 at edge n+3, so decisions carry the effective
  SNR until it is written again. A decision that still leaves uses the offset
  from before the reset.
* The SRAM contents are kept. The SRAM enables are gated by the logic's reset,
  so an estimate whose write would fall at edge n+3 or later is discarded. That
  covers an estimate accepted at edge n+2 and every estimate still in the ingest
  or hold register at edge n+3.
* AHB-Lite accesses get ERROR as given under Ordering, and the fabric half of the
  handshake follows the synchronized core reset.

At power-up the SRAM contents are unknown, so a slot must be written in full
before it is requested.

Fabric reset alone
------------------

* The AHB-Lite slave is reset. As AHB-Lite requires, the bus drives no transfer
  while ``hresetn`` is low.
* A transfer whose address phase comes at ``hclk`` edges m to m+2, the first
  cycles after ``hresetn`` rises, is sampled although the slave is still held.
  ``ahb_hreadyout`` goes low at that edge and stays low, and the transfer starts
  at edge m+3 and is served normally.
* A register write that was crossing, to a definition or to ``SNR_OFFSET``, is
  applied in full or not at all. The holding register has no reset and is
  loaded only while request and acknowledge are both low, so the reset clears
  the request but never the data that the core may be capturing.
* The core half of the handshake is reset through the synchronized fabric
  reset. Definitions, ``SNR_OFFSET``, estimates, requests and decisions are not
  affected.

Both resets together have the effect of each. Both resets must be asserted at
power-up.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 18 ``core_clk`` cycles, and ``hresetn``
for at least 8 ``hclk`` cycles. The lengths come from the bridge handshake,
whose two halves are each reset by both domains. In the worst case a
synchronizer shows a change to the logic four cycles of the receiving clock
after it happens: one cycle to the first sampling edge, one more if the first
stage resolves late, one for the second stage and one for the register that acts
on it. Each net that the handshake crosses, from the core logic's reset to the
fabric half's core reset synchronizer, from the request to the core half's
request synchronizer and from the acknowledge to the fabric half's acknowledge
synchronizer, counts at the 833.3 ps that the functional constraints allow it.

A core reset that cuts a crossing must end only after the fabric half has
dropped its request and the core half has seen it fall. Otherwise the stale
request would be served after the reset, although the bus was given ERROR. With
the core logic's reset falling at time t0 (core edge n+2), the request falls by
t0 + 0.8333 ns + 4 x 2.5 ns = t0 + 10.83 ns, and the core half's request
synchronizer shows it low by t0 + 10.83 ns + 0.8333 ns + 3 x 0.8333 ns =
t0 + 14.17 ns. A pin that is low for ``L`` cycles lets the handshake run again
from core edge m+3, which acts on what the synchronizer shows at edge m+2,
t0 + L x 0.8333 ns, so ``L`` must be at least 17. The specified 18 cycles give
15.00 ns, one cycle of margin.

A fabric reset must outlast the end of the handshake that it cut, so that the
first request after it does not meet the old acknowledge. The request falls at
the first reset edge, hclk edge n+3. The acknowledge falls within the request
net and four core cycles (0.83 ns + 3.33 ns), and the fabric half sees it low
within the acknowledge net and four ``hclk`` cycles (0.83 ns + 10 ns) after
that, 15.00 ns in all. The first new request can be loaded at edge m+3,
L x 2.5 ns after edge n+3, so ``L`` must be at least 6. The specified 8 cycles
give 20 ns, two cycles of margin. Six cycles also let the idle cycles at the
start of a reset clear the record of a transfer sampled in the release cycles,
which matters only at power-up. The holding register needs less, because the
core half uses its data for at most the request net and six core cycles
(5.83 ns) after the request falls, and the register cannot be reloaded within
three ``hclk`` cycles (7.5 ns) of the reset edge.


Ports of ``tas_tile``
=====================

The tile registers every ``west_tone_*`` and ``west_upd_*`` input once, in its
west input register, and drives ``east_tone_*`` and ``east_upd_*`` from that same
register, so one hop costs one cycle. The ``west_best_*`` inputs go through one
34-bit compare and a 2:1 select into the ``east_best_*`` registers. The other
``west_tone_*`` inputs are read only while ``west_tone_valid`` is high, and
``west_upd_addr`` and ``west_upd_def`` only while ``west_upd_valid`` is high.
``LANES`` is 4.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, a registered signal from the top
   * - ``tile_id``
     - in
     - 3
     - Tile index ``t``, tied at the top
   * - ``scan_en``
     - in
     - 1
     - Test enable of the tile's clock gates
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, tied low in the RTL
   * - ``west_tone_valid``
     - in
     - 1
     - A tone group is present
   * - ``west_tone_start``
     - in
     - 1
     - First tone of a request (tone 0 of pass 0)
   * - ``west_tone_first``
     - in
     - 1
     - Tone 0 of a pass
   * - ``west_tone_last``
     - in
     - 1
     - Tone 255 of a pass
   * - ``west_tone_pass``
     - in
     - 1
     - Pass number
   * - ``west_tone_phase``
     - in
     - 4
     - Tone group index ``k mod 16``
   * - ``west_tone_data``
     - in
     - 104
     - Tone word
   * - ``west_upd_valid``
     - in
     - 1
     - An update word is present
   * - ``west_upd_addr``
     - in
     - 6
     - Hypothesis index of the update
   * - ``west_upd_def``
     - in
     - 16
     - Definition
   * - ``west_best_valid``
     - in
     - 1
     - One pulse per request, after its last tone
   * - ``west_best_found``
     - in
     - 1
     - Some enabled hypothesis was seen west of the tile
   * - ``west_best_sum``
     - in
     - 28
     - Sum of the best candidate so far
   * - ``west_best_hyp``
     - in
     - 6
     - Index of the best candidate so far
   * - ``east_tone_*``, ``east_upd_*``, ``east_best_*``
     - out
     - as west
     - The same set, towards the next tile or the row merge

Tiles 0 and 4 have ``west_best_valid`` and ``west_best_found`` tied to 0.

Tile port timing
----------------

Every ``west_*`` input is launched by a register in the tile to the west or by
the launch register of ``tas``, and every ``east_*`` output is captured by a
register in the next tile or in ``tas``, across a channel of at most 12 um. A
hop has one period. The channel is charged outside at both ends with 15 ps,
against about 5 ps for 12 um of M4 and one input pin (about 4 fF) behind a
``BUFx4`` at the slow corner. The delays count from the mean clock arrival at
the tile's registers.

.. list-table:: Port budgets of ``tas_tile``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - ``shift``
   * - ``west_tone_*``, ``west_upd_*``, ``east_tone_*``, ``east_upd_*``
     - 431.65 ps
     - 431.65 ps
     - 5,015 ps
   * - ``west_best_*``, ``east_best_*``
     - 165 ps
     - 668.3 ps
     - 5,000 ps
   * - ``rst_n``, ``tile_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - 431.65 ps
     - 431.65 ps
     - 5,015 ps

The tone and update chain gives each tile half the period for its own part of a
hop, 833.3 / 2 + 15 = 431.65 ps outside, which leaves 833.3 - 27 - 431.65 =
374.65 ps inside before the derate. The best key enters its compare straight
from the pins, so the sending tile keeps only its clock-to-output and the
channel (165 ps) and the receiving tile gets the rest of the period. In
``func`` an input changes no earlier than 20 ps after the clock edge and an
output must hold for 20 ps after it, which the sending flop's clock-to-output
alone covers (about 28 ps for an ``SDFH`` flop at the fast corner). In ``shift``
the hold figure is 0. Inputs are driven by a ``BUFx4`` and outputs load 4 fF.
