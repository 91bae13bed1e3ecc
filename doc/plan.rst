..
   ===========================================================================
   plan.rst : UGLICH-DPOA specification
   ===========================================================================

==========================================
UGLICH-DPOA DisplayPort OUT tunnel adapter
==========================================

1 Design
========

UGLICH-DPOA is the DisplayPort OUT tunnel adapter of a USB4 v2 dock router.
It receives DisplayPort tunnel packets from the router's transport layer on
one 128-bit credit-based link and drives four DisplayPort outputs of four
lanes each toward PHY adapters outside the block. It is built in ASAP7 for a
core clock of 1.125 GHz (888.9 ps).

The design has two levels. The top level, ``dpoa_top``, holds the link
ingress, the HopID lookup, credit return, the APB registers and the
clock-domain crossings in a north-south spine. The partition,
``dpoa_adapter``, is hardened once and placed four times. Each partition
buffers up to four MST streams, builds 64-slot multi-stream transport packets
(MTPs), applies 128b/132b framing and scrambling, and adds RS(198,194) parity
on four lanes.

The units, their level and planned size are listed in the following table.

=================  =========  ===================================================  ======
Unit               Level      Function                                             Cells
=================  =========  ===================================================  ======
link_ingress       top        link input register, header decode, HopID lookup     1,500
spine_station      top        steer register at the spine centre, one per adapter  1,500
credit_return      top        router credit model, returns, withdrawals, clear     1,200
apb_regs           top        APB slave, register file, applied copies (pclk)      4,800
cfg_cdc            top        command crossing, apply check, cfg and sts buses     2,200
reset and test     top        reset synchronizers and pipelines, scan ports          500
adapter_ingress    partition  input register, write control, bypass, credits       1,500
adapter_config     partition  shadow, pending and active slot tables, status mux   1,000
stream_buffer      partition  two 128x64 1R1W macros, pointers, occupancy (x4)     1,200
fill_control       partition  data or fill choice, rate check, counters (x4)         300
slot_mapper        partition  slot table, MTP header, slot word select             3,000
lane_encoder       partition  scrambler, gearbox, RS(198,194), cadence (x4)        3,500
=================  =========  ===================================================  ======

The sizing parameter is ``STREAMS`` in ``dpoa_pkg`` (2 to 4). It sets the
number of stream buffers, fill loops, path entries and macros. It is never a
module parameter of ``dpoa_adapter``, because the hardened partition is
instantiated without overrides.

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

The clocks are listed in the following table.

======  ======  ================  ===========  ====================================
Clock   Port    Function mode     Shift mode   Relation
======  ======  ================  ===========  ====================================
clk     clk     888.9 ps          10 ns        core clock of the link and lanes
pclk    pclk    10 ns             10 ns        asynchronous to clk in function mode
======  ======  ================  ===========  ====================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``scan_en`` is held at 1 and ``test_mode`` at 1. In ``func`` both are held at 0.
All flops are rising-edge.

2.2 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
asynchronous and active low. Each enters its domain through ``reset_sync``
(asynchronous assertion, release after two edges). No ASAP7 scan flop has an
asynchronous reset, so every other flop has a synchronous reset or none.

The output of ``reset_sync`` can change at any time during assertion, so it
is passed through two further plain flops before it reaches the synchronous
reset of any logic. The core reset pipeline is therefore::

   rst_n -> reset_sync -> sync1 -> sync2 -> logic reset -> spine reset 1 -> spine reset 2 -> partition rst_n

``lnk_rx_ready`` is driven by a flop whose reset is the OR of every stage from
``sync2`` to one stage beyond the last partition stage. It therefore falls at
least one edge before any logic behind the link enters reset and rises at
least one edge after the last of that logic leaves it. No port accepts a
transfer at an edge where the logic behind it is in reset.

``apb_pready`` is held low by the OR of every stage of the pclk reset pipeline
from ``sync1`` to one stage beyond the logic, and no command starts while it
is held. A ``presetn`` pulse with no pclk edge inside reaches ``sync1`` at the
first edge after it but the logic two edges later, so an access set up after
the pulse must already wait at ``sync1``. Only this hold and the command start
take ``sync1``, and their flops sample it a whole pclk period after it can go
metastable. A pulse that falls within a setup time before an edge and rises
before that edge can reach ``sync1`` one edge late, and an access set up at
that edge is then lost. A transfer in flight when ``presetn`` falls can
complete and then be undone by the reset.

The partitions leave reset up to three edges after the top's logic, and until
then they can still free words. The credit model and the registers that
receive ``crd_free`` are therefore reset over the same span as the ready flop,
so a pulse from before the reset never reaches the fresh counters.

A core reset alone has the following effect:

* the datapath, stream buffers, credit counters, path table and partition
  configuration return to their reset values;
* ``lnk_rx_ready`` and every ``phyN_valid`` fall;
* ``lnk_crd_clear`` is asserted from the start of the reset until the first
  credit return after it (Section 3.3);
* ``DROP_COUNT``, ``TOP_ERRORS`` and every partition status word are cleared;
* ``PATH``, ``SLOTS``, ``APPLY_STATUS`` and the applied copies are kept (a core
  reset can set ``aborted``). The pclk side sees the reset through its own
  ``reset_sync`` of ``rst_n``, which catches a pulse of any width, aborts the
  command in flight, and re-sends the applied copy of every adapter once the
  core is out of reset (Section 5.4).

An APB reset alone returns the APB registers and applied copies to their
defaults. It does not touch the clk domain, so the active configuration and
traffic continue unchanged until the next apply. A command that the clk side
has already taken completes there, and its result is discarded. One that it
has not taken is never started. The acknowledge and ``busy`` synchronizers
have no reset, so they keep following the clk side through an APB reset.

2.3 Scan
--------

Scan is full. Flops are swapped to SDFH cells and stitched by location after
placement. Each partition has 4 chains on ``clk``. The top has 2 chains on
``clk`` and 1 on ``pclk``, so the top has 19 scan inputs and outputs. Top
scan port ``4*N+k`` connects chain ``k`` of ``u_adapterN``; ports 16 and 17 are
the top's clk chains and port 18 its pclk chain. No chain mixes clocks or ends
on a synchronizer's first stage. ``test_mode`` makes every ``reset_sync``
transparent, so the tester controls each reset from its port. Clock gates take
``scan_en`` on their test enable.

3 Router link and credits
=========================

3.1 Link transfers
------------------

A transfer happens at every rising edge of ``clk`` where ``lnk_rx_valid`` and
``lnk_rx_ready`` are both high. Every transfer carries one 128-bit payload word.
A packet is one or more words of one MST stream. Its first word has
``lnk_rx_sop`` high and carries the tunnel header on ``lnk_rx_hdr``; its last
word has ``lnk_rx_eop`` high. A one-word packet has both. Words of one packet
are contiguous on the link, although the router may leave idle cycles between
them.

The header fields are listed in the following table. ``lnk_rx_hdr`` is read
only with ``lnk_rx_sop``.

=========  ========  =====================================================
Bits       Field     Use
=========  ========  =====================================================
[10:0]     hopid     path lookup
[15:11]    --        reserved, ignored
[23:16]    length    words in the packet; carried for the router, not checked
[31:24]    --        reserved, ignored
=========  ========  =====================================================

``lnk_rx_ready`` is high whenever the top is out of reset. The top never
applies back-pressure, because credits bound every buffer.

3.2 Steering and drops
----------------------

A path is one stream of one adapter, numbered ``p = STREAMS * adapter +
stream``. Each path has an 11-bit HopID, an enable and a known bit in the
path table. The known bit is set when the path is first enabled after a core
reset, so a path that was never enabled matches nothing. At a
start-of-packet word the HopID is compared with every known path. The packet is
steered to the path that is enabled and matches. If no enabled path matches,
the packet is dropped. The following words of the packet take the decision of
its first word.

A word is dropped, counted in ``DROP_COUNT`` and not steered when:

* its packet matched no path (sticky ``unknown_hopid``);
* its packet matched only a disabled path, or its path was disabled after the
  packet started. No sticky is set, because a router that keeps the contract
  can still send such words until it samples the withdrawal;
* its path had no credit left in the top's credit model (sticky
  ``credit_overrun``), which only a router that breaks the credit contract
  causes;
* it has no start of packet and no packet is open (sticky ``framing``).

A start of packet while a packet is open closes the open one and sets sticky
``framing``. A withdrawal of a path's credits (Section 3.3) closes an open
packet of that path for the words sampled after the edge at which the router
samples the withdrawal.

3.3 Credits
-----------

The router holds credits for each path and spends one for every word it sends
on that path, dropped words included. The top keeps two counters for each path:

* ``credits``, the router's credits as the top models them (0 to 128);
* ``held``, words accepted for the path and not yet freed by its partition
  (in the spine, the partition input register or the buffer, 0 to 128).

A word steered to a path moves one count from ``credits`` to ``held``. A word
freed by the partition (a ``crd_free`` pulse) decrements ``held``. While a path
is enabled the top returns credits until ``credits + held`` is 128, so the
router and the buffer together never hold more than the buffer's 128 words.
Enabling a path therefore tops the router up to 128 less its credits and the
words still held, and a disable and re-enable never over-grants.

The credit port carries one message per cycle, registered at the top. The
router acts on it at the rising edge where ``lnk_crd_valid`` or
``lnk_crd_clear`` is high. The top counts a message in its model at the edge
where it loads the message register, one edge earlier, so a message that is
still in the register is never granted twice, and the model's ``credits`` is
never below the router's.

=================  ===============  ==============  ===========================================
lnk_crd_valid      lnk_crd_clear    lnk_crd_count   Meaning
=================  ===============  ==============  ===========================================
0                  0                0               idle
1                  0                1 to 15         return ``count`` credits of ``hopid``
1                  1                0               withdraw every credit of ``hopid``
0                  1                0               clear every credit of every HopID
=================  ===============  ==============  ===========================================

Returns go by a fixed rotation that visits one path a cycle, every path in
turn. A visited path that is enabled and has room gets a return of ``min(15,
128 - credits - held)``. A path is therefore visited once in 4 x ``STREAMS``
cycles, unless a withdrawal takes its visit. This refills it far faster than
any stream drains. Withdrawals come before returns, and withdrawals still
queued while the global clear is high are dropped, since the clear covers
them. A word is checked against ``credits`` as they were before the edge that
accepts it.

The router's credit contract, which the integration notes repeat:

* it sends a word of a path only while it holds a credit for that path;
* it starts a packet only when it holds credits for the whole packet;
* a withdrawal or a clear removes the credits at the edge where it is sampled.
  The router then discards the unsent remainder of any packet that lost its
  credits, so its next word on the link carries ``sop``;
* it holds no credits while ``lnk_crd_clear`` is high.

When a path is disabled, its credits are withdrawn and its ``credits``
counter is set to zero. A disabled path keeps the HopID it had while enabled,
whatever the disabling apply writes, until an apply enables it again, so that
words the router sends before it samples the withdrawal still match it. Words for it that the router sent before the
withdrawal are dropped. The buffered words of a disabled path still leave in
its slots, and their ``crd_free`` pulses decrement ``held`` without a return.
A HopID therefore leaves the router as soon as its path is disabled, and it
may be given to another path by the next apply.

After a core reset the top cannot know what the router holds, so
``lnk_crd_clear`` is high (with ``lnk_crd_valid`` low) from the start of the
reset until the first return after it.

4 Partition datapath
====================

4.1 Partition input and stream buffers
--------------------------------------

The spine delivers at most one word a cycle on ``in_valid``, ``in_stream`` and
``in_data``. The partition registers them at its pins (the partition input
register). Each stream has a first-in first-out buffer of 128 words, built from
two 128x64 1R1W macros side by side. A word written at one edge can be read at
the next.

A word leaves its stream at a slot take (Section 4.3) by one of three routes,
in this order of preference:

#. from the macros, if the buffer holds words and its oldest word was written
   before the last edge;
#. from the late bypass register, if the oldest word was written at the last
   edge. This register keeps a copy of the word written at the last edge;
#. straight from the partition input register, if the buffer is empty and
   that register holds a word of the stream (the empty-buffer bypass). The
   word is then not written.

Every word that leaves a stream produces one pulse on ``crd_free[stream]``,
which is high in the cycle after the edge of the take. A word that arrives
when the buffer would still hold 128 words after that edge's take is dropped
and sets the stream's sticky ``overflow``. It also produces a ``crd_free``
pulse in the cycle after its drop, so the top's count stays right. Only a
router that breaks the credit contract can cause this, and the top drops such
words first.

4.2 Slot table and MTP
----------------------

An MTP is 64 slots. One slot is one 128-bit word, split into four 32-bit
shares, share ``L`` (bits ``32L+31:32L``) to lane ``L``. Slot 0 carries the MTP
header. Slots 1 to 63 belong to streams by the slot table: stream ``s`` owns
slots ``start[s]`` to ``start[s] + count[s] - 1`` when ``count[s]`` is not zero.

In each slot that a stream owns, the slot mapper sends the stream's oldest word
if one can leave (Section 4.1), and a fill word otherwise. Slots that no stream
owns carry fill. A fill word is 128 zero bits before scrambling. A word is
never held back from a slot that it could fill.

The MTP header word is laid out as follows.

==========  ================================================================
Bits        Content
==========  ================================================================
[15:0]      MTP sequence number, 0 for the first MTP after reset, wrapping;
            it advances at the take of slot 63
[19:16]     stream present mask, bit ``s`` set when ``count[s]`` is not zero
[31:20]     zero
[47:32]     stream 0: ``start`` in [37:32], ``count`` in [45:40], others zero
[63:48]     stream 1, laid out as stream 0
[79:64]     stream 2
[95:80]     stream 3
[127:96]    32'h4D54_5048
==========  ================================================================

A stream with a zero ``count`` still shows its ``start``. Fields of streams
at or above ``STREAMS`` read zero.

The partition holds three copies of the slot table: the shadow, written on
the ``cfg_`` bus; the pending copy, loaded from the shadow by ``cfg_apply``;
and the active copy, which the slot mapper uses. At the take of slot 63 a
pending copy becomes active, so the next MTP, header included, uses it. The
status bit ``pending`` is high from ``cfg_apply`` until that take.

4.3 Lane timing and slot takes
------------------------------

The four lanes of an adapter run in lockstep from one controller. Its state is
the cadence count ``c`` (0 to 8), the FEC position ``f`` (0 to 197), the
gearbox fill ``occ`` (0 to 55 bits), the slot number ``slot`` (0 to 63) and
the MTP sequence number. Each lane has its own gearbox register ``G`` (56
bits), scrambler and RS encoders. After reset ``c`` = 8, and ``f``, ``occ``,
``slot`` and ``G`` are zero.

At every edge the controller does the following, in this order:

#. A cycle is valid when ``c`` is not 8. A valid cycle with ``f`` below 194 is
   a data cycle: the output register takes ``G[19:0]`` of each lane, ``G``
   shifts right by 20 bits and ``occ`` falls by 20. A valid cycle with ``f``
   from 194 to 197 is a parity cycle (Section 4.6). ``f`` advances on every
   valid cycle and wraps after 197.
#. If ``occ`` after that step is below 20, a slot is taken. Its word's shares,
   scrambled, are placed into each lane's ``G`` starting at bit ``occ``. When
   the slot opens a block (``slot`` is a multiple of 4), the 4-bit sync header
   goes first, at bit ``occ``, and the share follows it. ``occ`` grows by 36 or
   32 and ``slot`` advances, wrapping after 63.
#. ``c`` advances and wraps after 8.

``phyN_valid[L]`` is high in a cycle whose output register was loaded at a
valid edge, so it is high in 8 of every 9 cycles. In other cycles the
symbols are zero.

4.4 128b/132b framing and sync header
-------------------------------------

A lane block is 132 bits: a 4-bit sync header and the lane's shares of four
consecutive slots. The sync header is ``4'hA`` for the block that holds
slot 0 and ``4'h5`` for every other block. It is set by the block's position
in the MTP, so a block starts before its last slot is read. Bits are sent
least significant first in every field.

4.5 Scrambler
-------------

Each lane has a 23-bit additive scrambler with the polynomial
``x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1``. Its state ``s[22:0]`` steps as::

   key = s[22]
   s   = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}

and bit ``i`` of a 32-bit share is XORed with ``key`` of step ``i``. The
scrambler steps 32 times for every share and never for a sync header. At the
take of slot 0 the state is loaded with the lane's seed before the share is
scrambled. The seeds are 23'h7FFFFF, 23'h5A5A5A, 23'h3C3C3C and 23'h0F0F0F for
lanes 0 to 3. After reset the state is the seed.

4.6 RS(198,194) parity
----------------------

The code is over GF(2^10) with the field polynomial ``x^10 + x^3 + 1`` and
``alpha = x``. The generator is ``(x - alpha^0)(x - alpha^1)(x - alpha^2)(x -
alpha^3)`` = ``x^4 + 0x00F x^3 + 0x036 x^2 + 0x078 x + 0x040``. Symbol bit 0
is the coefficient of ``x^0``.

In a data cycle the symbol in ``G[9:0]`` goes to interleave A and the symbol in
``G[19:10]`` to interleave B. Each interleave has parity registers ``p0`` to
``p3``. For each data symbol ``d``::

   fb = d ^ p3
   p3 = p2 ^ g3*fb
   p2 = p1 ^ g2*fb
   p1 = p0 ^ g1*fb
   p0 = g0*fb

After 194 data cycles the four parity cycles send ``p3`` of A in bits [9:0] and
``p3`` of B in bits [19:10], and shift each interleave (``p3 = p2``, ``p2 =
p1``, ``p1 = p0``, ``p0 = 0``). The parity is then zero for the next codeword.
Each codeword is ``d_0 x^197 + ... + d_193 x^4 + p3 x^3 + p2 x^2 + p1 x + p0``
and is divisible by the generator.

4.7 Fill loop and rate check
----------------------------

The slot choice of Section 4.2 is the fill loop. It compares the buffer with
the level that the stream's allocation predicts. A stream that receives no
more than its slots carry keeps its buffer below ``level``, a field of its slot
word that software sets from the stream's burst size. At every take of slot 0
each stream's occupancy before that edge is compared with its ``level``, and
a stream above it sets its sticky ``rate_high``. The stream also counts data words and fill words
sent in its own slots. Where a sticky is set and cleared at one edge, the set
wins.

5 Configuration and status
==========================

5.1 Registers and apply
-----------------------

Software writes an adapter's path and slot registers in the pclk domain and
then sets the adapter's ``CONTROL.apply``. The write completes at once and
starts a command. The register map is in the interface document.

5.2 Command crossing
--------------------

Commands cross from pclk to clk by a four-phase request and acknowledge. The
pclk side loads a command register (kind, adapter, path and slot words) and
raises the request. The command register is held stable while the request is
high and has no reset. The clk side synchronizes the request, acts only on its
rising edge, executes the command, loads a result register (pass or reject,
reason, read data) and raises the acknowledge. The pclk side synchronizes the
acknowledge, takes the result and drops the request, and the clk side drops
the acknowledge when it sees the request low. A new command waits for the
acknowledge to fall.

The clk side accepts a request only while its synchronized copy of the pclk
side's view of the core reset (Section 5.4) shows the core out of reset. It
also returns a ``busy`` level, high while it executes a command or holds the
acknowledge, through a synchronizer. After an APB reset, and after abandoning
a command, the pclk side starts no command until it sees both the acknowledge
and ``busy`` low, so a late acknowledge of an old command can never complete a
new one.

The commands are listed in the following table.

============  =====================================================================
Command       Action in the clk domain
============  =====================================================================
apply         check the adapter's candidate (Section 5.3); if it passes, load the
              path table entries, queue the withdrawals, write the slot words to
              the partition, pulse ``cfg_apply`` and wait until the partition's
              ``pending`` is low
clear         write ``STATUS_CLEAR`` of the adapter's partition
clear top     clear the top's clk-domain stickies
read          read one status word of a partition or of the top
============  =====================================================================

The clk side executes one command at a time. An apply completes only after
its partition has adopted the table, so a second apply can never overwrite the
shadow before the first is active. The engine reads ``pending`` for the first
time at least four edges after it drives ``cfg_apply``, so that read already
sees the new table pending.

5.3 Apply check
---------------

The check runs in the clk domain against the active path table, so it sees
what is really active, also after an APB reset. An apply is rejected, and
nothing changes, when any of these holds:

#. two enabled paths of the candidate have the same HopID, or an enabled path
   of the candidate has the HopID of another path that is enabled in the
   active table, in any adapter, this one included. A HopID therefore moves
   between paths only by a disabling apply followed by an enabling one, so its
   withdrawal is complete before it is granted again;
#. a path that is enabled in the active table and stays enabled changes its
   HopID (disable it first);
#. a stream with a non-zero ``count`` has ``start`` of 0 or ``start + count``
   above 64;
#. two streams with non-zero ``count`` have overlapping slot ranges;
#. a stream at or above ``STREAMS`` is enabled or has a non-zero ``count``;
#. a path that is disabled in the active table is enabled while it still
   holds words (``held`` above zero), or the candidate gives a stream a zero
   ``count`` while its path holds words. Words of an old source never leave under a new
   one, and a stream keeps its slots while it holds words. A path enabled with
   a zero ``count`` keeps its words until an apply gives it slots.

A rejected apply sets the adapter's sticky ``apply_error`` with the number of
the first failing rule. A passing apply stores the candidate as the applied
copy in the pclk domain.

5.4 Re-send after a core reset
------------------------------

The pclk side holds its own ``reset_sync`` of ``rst_n`` (the view of the core
reset). Its flops are reset by ``rst_n`` alone, so an APB reset does not touch
it. The view passes through two flops, so ``GLOBAL_STATUS.core_reset`` is
high from the second pclk edge after ``rst_n`` falls, or from the third when
the fall is close to an edge. At the next edge the pclk side drops any
request, abandons the command in flight, completes a waiting status read with
``PSLVERR`` high and sets ``resend_pending``. The view is released at
least one pclk edge later, and only then does the clk side accept requests
again, so no command from before the reset runs on the reset core. When the
view shows the core out of reset and ``busy`` is low, the pclk side re-sends
the applied copy of adapters 0 to 3 as four apply commands, ahead of any new
command. These passed together before, so they pass again.

The clk side's own reset ends about 6 ns after ``rst_n`` rises and the view's
10 to 20 ns after it, so the clk side never sees the view released before its
own reset ends.

5.5 Status
----------

Each partition answers reads on its ``sts_`` bus two cycles after the address
(one register at each pin). A status read command drives the address, waits,
and returns the word. The pclk side holds ``PREADY`` low until then, so an
APB read returns the value at the moment the clk side read it.

6 Latency and throughput
========================

6.1 Pipeline
------------

Latency counts from the edge that accepts a payload word on the link to the
edge that loads the last lane symbol that carries any of its bits into the
output register, with empty buffers and the word's slot next. The pipeline of
that case is given in the following table.

====  ==============================================================  =========
Edge  Stage                                                           Level
====  ==============================================================  =========
0     link input register at the north pins                           top
1     lookup and steer register at the spine centre                   top
2     partition input register                                        partition
3     slot take into the gearbox register, through the bypass         partition
4     lane output register, data or parity                            partition
====  ==============================================================  =========

6.2 Worst case
--------------

The share of a slot lies at bits ``occ`` to ``occ + 35`` of ``G`` with
``occ`` at most 19, so its last bit leaves in the third data cycle after the
take. The take can come one cycle after the word reaches the partition input
register, since takes come at least every second data cycle, and the late
bypass serves that case. A parity burst adds 4 cycles and can fall once in the
window, and the window holds at most 2 cadence gaps. The worst case is therefore
3 + 1 + 3 + 4 + 2 = 13 edges, against the limit of 15. The testbench sweeps the arrival phase against the MTP, parity
and cadence and reports the worst case it sees.

6.3 Throughput
--------------

The link carries one word per cycle, 144 Gb/s. Each adapter sends 20 bits per
lane in 8 of 9 cycles, of which 194 of 198 are data and 128 of 132 bits
payload, so an MTP lasts about 121.2 cycles and an adapter drains up to 0.52
words per cycle when all 63 slots are allocated. Four adapters with at least
32 allocated slots each therefore absorb the full link rate.

7 Implementation
================

7.1 Memories and wrappers
-------------------------

The memory is ``fakeregfile_128x64`` (128 words of 64 bits, one read and one
write port, pins on its west edge on M4). Every instance sits behind
``sram_1r1w_128x64``, whose write mask is all ones. The kit ships no usable
model, so the project's behavioural model is used in simulation. The macro has
a single typical timing view, so figures that depend on it are estimates and
carry a 10% derate. Clock gates (``clock_gate`` on ICGx1), synchronizers
(``sync_2ff``) and reset synchronizers (``reset_sync``) are the other wrappers.

The macro's view charges 1.345 pJ at every rising and every falling edge of
``wclk`` and of ``rclk``, whatever its enables. Clocked at every cycle that is
6.05 mW a macro, and about 6.2 mW with its data pins. Inside
``sram_1r1w_128x64`` the write clock is therefore gated by the buffer's write
enable and the read clock by its read enable, each through a ``clock_gate``.
The macro's own ``wen_in`` and ``ren_in`` are tied high, so the gated clocks
alone decide every access. The read enable is high at an edge that pops a
word, which reads the next one, and at the edge after a word was written as
the only word of the buffer, which reads it again. A read at the edge that
writes the same word returns the old contents and is never used, so the
order of the two gated edges at the macro does not matter. The gates behave
as listed in the following table.

==============================  ==================================  ====================
Condition                       Write clock                         Read clock
==============================  ==================================  ====================
``scan_en`` low (function)      pulses at each edge with a write    pulses at each edge
                                                                    with a read
``scan_en`` high (shift)        pulses at every edge                pulses at every edge
==============================  ==================================  ====================

``test_mode`` does not reach the partitions and has no effect on the gates.
In shift the macros are written and read at every edge, so their contents are
lost. This is an RTL change after the freeze of Section 7.6, made because the
power and IR reports of run top-signoff-3 read 262 of 288 mW in the register
files. Each gate stands in the row strip beside its macro's clock pins and
drives that pin through a BUFx8. The macro pins then sit at the late end of
the registers' range, 484.2 to 514.2 ps against 474.5 to 515.6 ps for the
partition flops at the slow corner (run closure-2), within the bars of
Section 7.3.

7.2 Floorplan
-------------

The die is a rectangle about twice as wide as tall, with a north-south spine
of 11.664 um that holds the top logic. The west partitions are placed R0 and
the east ones MY, so one abstract and one pin assignment serve all four.
Channels between partitions are at most 12 um. Partition width and height,
instance origins and the north-south pitch lie on 0.432 um in x and 2.16 um in
y. The outline is derived from the first synthesis in Section 7.5.

Inside a partition, data flows from the inner edge (east in R0) to the outer
edge. The eight macros stand in one row flush with the north core edge, paired
face to face (MY then R0) so that each stream's pair shares one pin channel,
and start at least 10 um from the inner edge. The RS encoders and lane output
registers stand against the outer edge next to the lane pins.

7.3 Clock plan
--------------

The neighbouring router core and PHY adapter are balanced to 595 ps of
insertion at the slow corner. Every flop and macro clock pin of the block is
held within 595 ps and within 100 ps of each other across both levels. The
partition's own tree is planned at 280 ps (255 to 305 ps) and the top trunk
reaches the four partition clock pins at 180 ps matched within 10 ps.
Insertion and skew are read at nominal delays, because the 5% derate is a
margin that every path carries in its own timing.

The top's own flops are balanced to 460 ps. Their window follows from the
two bars and the partitions' sinks: every top flop must lie within 100 ps of
the earliest and the latest partition sink, with 10 ps kept for the
difference between routed trees, and at most 585 ps against 595 ps. The
partition sinks reached 450 to 485 ps across the four instances in run
top-signoff-3, which sets a window of 395 to 540 ps, and 492.9 to 529.8 ps in
run closure-1 (a trunk of 205 ps), which sets 440 to 583 ps, and 474.5 to
515.6 ps in run closure-2 (a trunk of 178 ps), which sets 426 to 564 ps.
The first plan's 420 to 500 ps was a placement target, not a bound. The
top's flops reached 467.6 to 512.9 ps in run top-signoff-3, 471.9 to 504.4
ps in run closure-1 and 433.6 to 515.8 ps in run closure-2, each inside its
own window, with spreads of 62.9, 58.0 and 82.2 ps over both levels. The
earliest top flops of closure-2 are the input registers of one spine
station (``gen_spine[1]``), the latest the configuration engine's path
table.

Port budgets count from the mean clock arrival at the port registers, while
the neighbours' flops see 595 ps. The constraints therefore add the
difference between 595 ps (scaled to the corner) and the mean arrival to every
input's maximum delay and subtract it from every output's minimum delay, so
that output hold is fixed against the neighbours' real clock.

7.4 Budgets
-----------

A stage launched by a scan flop has about 678 ps of logic and wire at the
slow corner, and one launched by the macro about 559 ps. The boundary between
the levels is registered on both sides, and each side owns about 351 ps of
it: (862 - 80 - 44) / 2 / 1.05, after uncertainty, clock spread, the derate on
the unshared clock path and the 5% derate on the data path itself. That gives
the partition's maximum port delays of 431 ps (spine) and 400 ps (lanes).

The two rows and the two orientations see different arrivals at the same
partition pins, so every port group is measured in each of the four
instances of the assembled top (``scripts/partition_budgets.sh``, first on
the databases of run top-signoff-3, now on every final layout). A figure is
the input or output delay that an instance really sees, counted from its own
mean register clock arrival: setup at the slow corner and hold at both
corners, in function and shift mode. The plan's budgets were 431 ps (spine)
and 400 ps (lanes) for setup and 0 for every hold minimum but the lanes'.
The budgets and the figures of the worst instance and mode on the layouts
of run closure-2 are listed in the following table (setup in function mode;
shift mode has 60% of its 10 ns period). The lanes' hold minimum is the
neighbour offset of Section 7.3, so it follows the corner and the mode.

=========  =====  ======  =====  ==========  ========  =========  ======
Group      Check  Corner  Mode   Instance    Measured  Budget     Margin
=========  =====  ======  =====  ==========  ========  =========  ======
spine in   setup  slow    func   u_adapter1  325.2 ps  431 ps     105.8
spine in   hold   slow    func   u_adapter1  0.6 ps    -15 ps     15.6
spine in   hold   fast    shift  u_adapter1  -14.6 ps  -15 ps     0.4
rst_n      setup  slow    func   u_adapter1  308.7 ps  431 ps     122.3
rst_n      hold   fast    shift  u_adapter0  24.4 ps   -15 ps     39.4
spine out  setup  slow    func   u_adapter3  135.4 ps  431 ps     295.6
spine out  hold   slow    shift  u_adapter2  -45.9 ps  -100 ps    54.1
spine out  hold   fast    func   u_adapter2  -23.0 ps  -60 ps     37.0
lanes      setup  slow    func   u_adapter2  381.1 ps  400 ps     18.9
lanes      hold   slow    shift  u_adapter1  -67.9 ps  -117.3 ps  49.5
lanes      hold   fast    func   u_adapter1  -36.8 ps  -66.1 ps   29.3
scan in    hold   slow    func   u_adapter1  2.6 ps    -15 ps     17.6
scan in    hold   fast    shift  u_adapter1  -4.0 ps   -15 ps     11.0
scan out   hold   slow    shift  u_adapter3  -41.2 ps  -90 ps     48.8
scan out   hold   fast    func   u_adapter3  -25.8 ps  -54 ps     28.2
=========  =====  ======  =====  ==========  ========  =========  ======

The spine and scan outputs needed up to 75 ps more hold than the partition
assumed, because the top's spine and scan registers are clocked after the
partition's mean: the top's own registers reach 513 ps against the
partitions' 450 to 485 ps at the slow corner (Section 7.3). Their minimum
delays therefore scale with the insertion, as the lane offset does, and keep
at least 15 ps to spare, since the reference register's early clock in the
partition's own analysis hides 12 to 19 ps of output hold. Flat timing at the
top read hold 7.2 ps lower than the partition alone (run top-signoff-3), so
the partition repairs hold on extracted wires up to 12 ps. The table is
measured again on every final layout by ``make signoff``. On the rebuilt
layout of run closure-1 a spine input of u_adapter2 arrived 1.8 ps before
the mean at the fast corner in shift, so spine inputs take -15 ps as well.
On run closure-2 no row is over; the thinnest is that group's hold in shift
at the fast corner, 0.4 ps over its budget (``in_data[0]`` of u_adapter1).

SLVT cells stay at or below 35% of the cells at each level.

7.5 Outline
-----------

The outline follows from the first synthesis of the partition (run
``synth-1`` in the run records). Its derivation is given in the following
table.

==========================================  ==============  ==============================================
Item                                        Value           Derivation
==========================================  ==============  ==============================================
Partition standard cells after synthesis    1,323 um2       9,652 cells
Scan, taps                                  156 um2         SDFH swap and one tap column every 30 um
Macros                                      2,247 um2       8 x 8.36 x 33.6 um
Core area at 52% utilization                7,170 um2       (1,323 + 156 + 2,247) / 0.52
Core width                                  124.416 um      macro row: 8 x 8.36 + 4 pin channels of 11.04,
                                                            2.0 um halo west, at least 10 um free east
Core height                                 57.24 um        7,170 / 124.416, taken down to 212 rows of
                                                            0.27 um (52.3% utilization)
Partition die                               126.576 x       core plus 1.08 um west, east and south
                                            60.48 um        and 2.16 um north, on the 0.432 by
                                                            2.16 um grid
Spine                                       11.664 um       at most 12 um, on the 0.432 um grid
Channel between north and south partitions  10.8 um         largest multiple of 2.16 um under 12 um
Margins west, east, north, south            6.048, 6.048,   port buffers west and east, link and APB
                                            17.28, 4.32 um  pins and the link input registers north,
                                                            scan ports south
Top die                                     276.912 x       2 x 126.576 + 11.664 + 2 x 6.048 wide,
                                            153.36 um       2 x 60.48 + 10.8 + 17.28 + 4.32 tall
==========================================  ==============  ==============================================

The partition comes out at about 40% of the planned 24,000 cells, so the die is
smaller than the first estimate of about 305 x 161 um. The north margin was
first 8.64 um. There the link input registers, the configuration engine and
some 300 link pins shared 32 cell rows, and global routing sent their nets and the
clock down through the channel (run top-route-1), so the margin is twice that.
The top logic (15,905 cells after synthesis and 19,211 after layout, with
2,585 um2 of cells) sits in the cross of the spine and the east-west channel
and in the north margin. That is 24% of the 10,921 um2 of core outside the
partitions (run top-signoff-1). The 266 north pins stand on M5 over 25.4 um
centred on the spine (x = 125.7 to 151.2 um).

7.6 RTL freeze
--------------

The RTL was frozen at commit 3e86866 of the repository. One change followed
it, at commit 154dd49, the register-file clock gates of Section 7.1, made for
the power and IR drop reported by run top-signoff-3. The freeze followed a bench that covers 99.9% of the top's lines
and 99.7% of its branches, and all of the partition's, with every run of the
bench list together (runs top-signoff-1 and adapter-signoff-3). The outline is fixed with it: a die of 276.912 x
153.36 um (42,467 um2), with partitions of 126.576 x 60.48 um at 52.3%
utilization at the floorplan. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

7.7 Power grid
--------------

The static IR drop of 2.5% per rail is shared as 0.5% inside a partition and
2.0% in the top grid, with 2 mW per macro, at the slow corner (0.63 V). The
top's share is 12.6 mV per rail. The top grid is fed from an assumed array of
micro-bumps on M9, 40 um apart for each rail, with 20 um between a VSS and a
VDD column (integration notes, Section 5). Each bump lands on a pad of
10 um, half the spacing between neighbouring bumps, and feeds the grid at
nine points over the pad. M8 and M9 carry no signals, so they are given to
the mesh.

The grid is sized for 150 mW (238 mA per rail), half as much again as the
load expected with the register files' clocks gated, and for partitions of
35 mW (55.6 mA per rail). That is 9.9 mA for each of the 24 VDD bumps and
8.5 mA for each of the 28 VSS bumps on average. M7 to M9 have 0.40 ohm a
square, V6 and V7 8.2 ohm a cut and V8 6.3 ohm a cut. The parts of the path
from a bump to the cells that a hand estimate bounds are listed in the
following table, for one VDD bump.

===================  ==============================================  ========  ==========
Part                 Structure and model                             Current   Drop
===================  ==============================================  ========  ==========
Pad to M8            nine feed points on three 1.6 um M9 straps;     9.9 mA    0.1 mV
                     one or two M8 straps of the rail under the
                     pad, V8 arrays of about 13 x 13 cuts
M9 between rows      three 1.6 um straps (0.083 ohm/um) carry half   5.0 mA    4.1 mV
                     the bump's current each way, drawn evenly over
                     20 um
M8 between columns   1.6 um straps (0.25 ohm/um) every 5.4 um, each  0.67 mA   1.7 mV
                     way over 20 um
Partition pin        0.544 um of 0.608 um M6 (0.36 ohm) and a V6     2.5 mA    1.7 mV
                     array of about 25 cuts (0.33 ohm) from an M7
                     strap to the pin's middle
===================  ==============================================  ========  ==========

An even load over the die thus drops about 6 mV on M8 and M9. The drop
analysis, however, takes a partition's current at the middle of each of its
22 M6 pins per rail, so the partitions' whole 55.6 mA converges on their
middles, where the M7 and M8 straps nearest the middle carry most of it. A
hand estimate that sends it all through one M7 strap and its 11 M8
crossings, each fed from the nearest M9 straps of its rail (3.4 to 8.2 um
away), gives 8 to 13 mV for that part alone, which bounds it but does not
size it. The grid was therefore sized by the drop analysis of the routed
top with candidate grids and partition pins (run record grid-1). With the
M8 and M9 mesh above in place, the three choices below took the worst
partition from 2.51% to 0.94% of VDD at 30 mW a partition:

* M7 pairs every 8.64 um, placed so that a strap of each rail passes
  0.544 um from both columns' middles (138.24 um apart, 16 pitches): 1.84%;
* partition supply pins 0.608 um wide in place of 0.288 um: 1.32%;
* those pins every 2.7 um in place of 5.4 um, so that each takes half the
  current: 0.94%.

The grids of both levels are listed in the following table. The register
files have their supply pins on M4 only, and M1 to M4 are blocked over them,
so inside a partition a macro draws its current through M5 alone. A macro's
3.2 mA per rail spread along straps fed from M6 drops by the square of the
distance between feeds, and straps every 1.08 um over each macro keep it
within the partition's share.

=======  ==============================  ==============================
Layer    Partition                       Top
=======  ==============================  ==============================
M1, M2   rails on every row              rails on every row
M5       0.12 um pairs every 2.7 um,     0.12 um pairs every 5.4 um
         and every 1.08 um over macros   outside the partitions
M6       0.608 um pairs every 2.7 um,    0.288 um pairs every 5.4 um
         the partition's supply pins     outside the partitions
M7       --                              0.544 um pairs every 8.64 um,
                                         one of each rail 0.544 um from
                                         each partition's middle
M8       --                              1.6 um pairs every 5.4 um
M9       --                              three 1.6 um straps 4.2 um
                                         apart under each bump column,
                                         the columns' rails in turn
=======  ==============================  ==============================

The top's own straps stop at the partitions on M1 to M6, and the power
stage fails if one crosses a partition. Sign-off read 0.74% on VDD and
0.96% on VSS at 98.2 mW with partitions of 23.6 mW (run closure-1), and
0.74% and 1.15% at 98.3 mW on the release layout (run closure-2); the maps
of each rail, over the macro rows too, are in those runs' records.

8 Speed grade 1250
==================

8.1 Grade
---------

Grade 1250 is the same block at a core clock of 1.25 GHz (800 ps), for
products whose router core runs faster. It has the same RTL, outline, pin
assignment, bump array and power grid as the 1.125 GHz grade, so that it
drops into the same chip floorplan. Every other target stands: 27 ps and
10 ps of uncertainty, 5% derates, insertion at most 595 ps and spread at
most 100 ps across both levels, the link, lane and APB budgets, scan shift
at 100 MHz, SLVT at most 35% of the cells of each level, the drop shares
and the latency of 15 cycles. The link then carries 160 Gb/s, and the
workload must sustain 159 Gb/s. The 1.125 GHz grade stays the default.

The grade is built by ``make <target> GRADE=1250`` into
``build/grade_1250``. Its settings and constraints are in
``flow/grade_1250``, which only the grade reads: each block's ``setup.tcl``
takes the default grade's settings and changes the clock and the Vt list,
and its ``constraints.sdc`` holds the grade's period and budgets. Files that
the grade does not change are links to the default grade's. The sign-off
configurations are ``dpoa_adapter_1250`` and ``dpoa_top_1250``.

8.2 Budgets at 800 ps
---------------------

A stage launched by a scan flop has about 590 ps of logic and wire after
uncertainty, clock to output, setup and derate, and one launched by the
register file about 470 ps. Each side of the registered partition boundary
owns (773 - 80 - 40) / 2, or 327 ps, after uncertainty, clock spread and
the derate on the unshared clock path. The partition's spine ports
therefore take 327 + 60 = 387 ps of outside delay, where the 1.125 GHz
grade has 431 ps. The lane budget (the top's 360 ps and 40 ps of wire and
port buffer), the scan budget and every hold minimum are the same figures
as in Section 7.4, since they follow the top's clocks and not the period.

8.3 Cell Vt
-----------

Synthesis maps to LVT and RVT only, as in the 1.125 GHz grade, because an
SLVT cell has the same area as its LVT twin and ABC would take it on every
path. The physical stages add the SLVT views, and timing repair swaps a
cell to SLVT only on a path that misses the period, so SLVT stays on the
critical cones. Flops, clock buffers, clock gates and tie cells are placed
in LVT, the first Vt named: the clock tree then keeps the insertion and
leakage of the 1.125 GHz grade, and a flop moves to SLVT only where repair
finds it on a failing path. ``scripts/slvt_share.py`` holds each level to
35% of its cells on the final netlists.

8.4 Hold in the flow's sessions
-------------------------------

The flow repairs timing with the slow and fast corners loaded together,
while the output minimum delays of the partition scale with the corner
(Section 7.4). Read at the slow corner's figure, they asked the fast corner
for 25 to 40 ps more hold than sign-off does, and the hold buffers that
repair added for it cost 60 to 100 ps at the slow corner, more than the
lane and status outputs had at 800 ps. Once the tree is built, the flow's
sessions of the grade take the fast corner's own figures, as the top does
for its outputs. For the same reason the flow leaves out the setup of the
scan data pins, which shift at 10 ns: at 800 ps it kept hold repair off the
longer scan hops. Sign-off times both as before, in their own modes and
corners.

At the top's clock stage the fast corner's arrival is read on the unrouted
tree, about 15 ps earlier than routing gives in this grade, so the outputs'
neighbour offset came out 15 ps too large and hold repair padded the link
outputs for it. That stage therefore adds the routed tree offset that
global route applies (25 ps at the slow corner, 15 ps at the fast one) to
the arrival from which the top's output minima are taken. The link inputs
need their hold buffers once routed as well, and whatever setup those cost
is won back after routing by faster Vt on their paths.
