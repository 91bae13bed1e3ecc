..
   ===========================================================================
   interface.rst : ports, registers and ordering rules
   ===========================================================================

=====================
UGLICH-DPOA interface
=====================

1 Top-level ports
=================

The ports of ``dpoa_top`` are listed in the following table. Budgets are at
the slow corner and count from the mean clock arrival at the port registers
(plan, Section 7.3).

===================  =====  =========  =======  ==================================================
Port                 Dir    Width      Clock    Function
===================  =====  =========  =======  ==================================================
clk                  in     1                   core clock, 888.9 ps
rst_n                in     1                   core reset, asynchronous, active low
pclk                 in     1                   APB clock, 10 ns
presetn              in     1                   APB reset, asynchronous, active low
lnk_rx_valid         in     1          clk      word valid, 400 ps input delay
lnk_rx_ready         out    1          clk      top can accept, 400 ps output delay
lnk_rx_sop           in     1          clk      first word of a packet, qualifies ``lnk_rx_hdr``
lnk_rx_eop           in     1          clk      last word of a packet
lnk_rx_hdr           in     32         clk      tunnel header (plan, Section 3.1)
lnk_rx_data          in     128        clk      payload word
lnk_crd_valid        out    1          clk      credit message (plan, Section 3.3)
lnk_crd_hopid        out    11         clk      HopID of the message
lnk_crd_count        out    4          clk      credits returned, 1 to 15
lnk_crd_clear        out    1          clk      withdrawal (with valid) or global clear
apb_psel             in     1          pclk     APB select, 5 ns input delay
apb_penable          in     1          pclk     APB access phase
apb_pwrite           in     1          pclk     APB write
apb_paddr            in     12         pclk     byte address
apb_pwdata           in     32         pclk     write data
apb_prdata           out    32         pclk     read data, 5 ns output delay
apb_pready           out    1          pclk     transfer done
apb_pslverr          out    1          pclk     error response
phyN_sym             out    80         clk      two symbols per lane, lane L in [20L+19:20L], 360 ps
phyN_valid           out    4          clk      lane valid, 8 of every 9 cycles
scan_en              in     1                   scan shift enable, 0 in function mode
test_mode            in     1                   reset bypass, 0 in function mode
scan_in              in     19                  scan chain inputs (plan, Section 2.3)
scan_out             out    19                  scan chain outputs
===================  =====  =========  =======  ==================================================

Within a lane's 20 bits, bits [9:0] are the first symbol in time
(interleave A) and bits [19:10] the second (interleave B). Symbol bit 0 is the
first bit in time.

2 Partition ports
=================

The ports of ``dpoa_adapter`` carry the same names at every instance. Every
port except ``clk`` and the scan ports is registered inside the partition
next to its pin, and every top-level driver of a partition input is a
register in the spine.

===============  =====  =======  =================================================================
Port             Dir    Width    Function
===============  =====  =======  =================================================================
clk              in     1        core clock
rst_n            in     1        synchronous reset from the top's reset pipeline, active low
in_valid         in     1        word for this partition
in_stream        in     2        its stream
in_data          in     128      the word
crd_free         out    STREAMS  one pulse per word that leaves a stream
cfg_valid        in     1        shadow register write
cfg_addr         in     6        its address
cfg_data         in     32       its data
cfg_apply        in     1        load the pending slot table from the shadow
sts_addr         in     6        status address
sts_data         out    32       status word, two cycles after its address
lane_sym         out    80       lane symbols, laid out as ``phyN_sym``
lane_valid       out    4        lane valid
scan_en          in     1        scan shift enable
scan_in          in     4        chain inputs
scan_out         out    4        chain outputs
===============  =====  =======  =================================================================

3 APB registers
===============

3.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses. An access to an
unmapped or unaligned address completes with ``PSLVERR`` high, reads zero and
writes nothing. A read of a write-only register returns zero, and a write of
a read-only register is ignored, both without an error. Reserved bits read zero. Fields of streams at or above ``STREAMS``
read zero and ignore writes. Accesses that need a command (Section 3.4) hold
``PREADY`` low until the command engine takes them and, for reads, until the
data is back. All other accesses complete with ``PREADY`` high in their access
phase.

3.2 Global registers
--------------------

The global registers are listed in the following table.

=======  ==============  ======  ===================================================================
Offset   Name            Access  Fields
=======  ==============  ======  ===================================================================
0x000    ID              RO      [31:8] 24'h44504F, [7:4] adapters (4), [3:0] ``STREAMS``
0x004    GLOBAL_CONTROL  WO      [0] clear_top: clear the top's clk-domain stickies (a command)
0x008    GLOBAL_STATUS   RO      [0] core_reset, [1] busy, [2] resend_pending
0x010    DROP_COUNT      RO      dropped words, wrapping (a read command)
0x014    TOP_ERRORS      RO      [0] unknown_hopid, [1] credit_overrun, [2] framing (a read command)
=======  ==============  ======  ===================================================================

``core_reset`` is the pclk side's view of the core reset. ``busy`` is high while
a command is in flight. ``resend_pending`` rises one ``pclk`` edge after
``core_reset`` and stays high until the four re-sent applies are complete.

3.3 Adapter registers
---------------------

Adapter ``a`` (0 to 3) has its registers at base ``0x100 * (a + 1)``. They are
listed in the following table, with ``s`` the stream (0 to 3) and ``k`` the
partition status word (0 to 15).

=============  ==============  ======  ============================================================
Offset         Name            Access  Fields
=============  ==============  ======  ============================================================
0x00 + 4s      PATH[s]         RW      [10:0] hopid, [16] enable
0x10 + 4s      SLOTS[s]        RW      [5:0] start, [13:8] count, [22:16] level
0x20           CONTROL         WO      [0] apply, [1] clear_status (each a command)
0x24           APPLY_STATUS    RO/W1C  [2:0] rule of the last rejection (0 after a pass),
                                       [8] apply_error (W1C), [9] aborted (W1C)
0x40 + 4k      STATUS[k]       RO      partition status word ``k`` (a read command)
=============  ==============  ======  ============================================================

``PATH`` and ``SLOTS`` reset to zero. ``apply`` latches the eight registers into
the command register, so later writes go to the next apply. A write with both
bits set runs the apply and then the clear. ``clear_status`` clears every
stream of the partition. The applies re-sent after a core reset leave
``APPLY_STATUS`` unchanged. ``DROP_COUNT`` is not cleared by ``clear_top``. ``aborted`` is set
when a core reset abandons an apply or clear that software started. A re-sent
apply that a core reset cuts is sent again.

3.4 Commands
------------

A write of ``CONTROL`` with ``apply`` or ``clear_status`` set, a write of
``GLOBAL_CONTROL`` with ``clear_top`` set, and a read of ``DROP_COUNT``,
``TOP_ERRORS`` or ``STATUS[k]`` each need the command engine. While a command
is in flight such an access waits with ``PREADY`` low. A command write
completes at the ``pclk`` edge after the one at which its command starts, and
a read completes when its data is back.
While the core is in reset, or the re-sent applies are pending, these accesses
wait too, except that a read waiting at the start of a core reset completes
with ``PSLVERR`` high and zero data, unless an APB reset holds ``PREADY`` at
that edge.

4 Partition registers
=====================

4.1 Configuration writes
------------------------

A write on the ``cfg_`` bus (``cfg_valid`` high) stores ``cfg_data`` at
``cfg_addr``. The addresses are listed in the following table.

=======  ===============  ===============================================================
Address  Name             Fields
=======  ===============  ===============================================================
0x00+s   SHADOW_SLOTS[s]  [5:0] start, [13:8] count, [22:16] level
0x3F     STATUS_CLEAR     bit ``s`` clears stream ``s``'s ``overflow`` and ``rate_high`` at once
=======  ===============  ===============================================================

``cfg_apply`` copies the shadow into the pending copy and sets ``pending``.

4.2 Status reads
----------------

``sts_data`` gives, two cycles after ``sts_addr``, the word listed in the
following table. Other addresses read zero. The data and fill word counters
count a take one edge after it, to keep their carry chains off the take
path.

=======  =================  ============================================================
Address  Name               Fields
=======  =================  ============================================================
0x00+s   STREAM_STATUS[s]   [7:0] occupancy, words written to the stream's buffer and
                            not yet taken, [8] overflow, [9] rate_high,
                            [31:16] data words sent (wrapping)
0x04+s   STREAM_FILL[s]     [15:0] fill words sent in the stream's slots (wrapping)
0x08     ADAPTER_STATUS     [0] pending, [31:16] MTP sequence number
0x09+s   ACTIVE_SLOTS[s]    the active slot word, laid out as SHADOW_SLOTS
=======  =================  ============================================================

5 Outcomes where requests meet
==============================

The outcome wherever two requests meet on one address or resource is given in
the following table.

===============================================  =====================================================================
Meeting                                          Outcome
===============================================  =====================================================================
credit return and a word of one path, one edge   both apply: ``credits`` = ``credits`` + count - 1
withdrawal and a word of that path, one edge     the word is dropped and ``credits`` is zero
crd_free pulse and a word of one path, one edge  both apply to ``held``
enable and disable in one apply                  both take effect at one edge; withdrawals go one a cycle, ahead of returns
words of a path that is being disabled           dropped from the edge at which the path table changes
apply against traffic                            the path table changes at one edge; the slot table at the first take of slot 63 after ``cfg_apply`` reaches the partition
apply while a command is in flight               waits with ``PREADY`` low; executed in order
register write while its apply is in flight      goes into the next apply
APB read against a status update                 returns the value at the edge the clk side reads it
status read and counter update, one edge         the read returns the value before the update
cfg_apply while pending                          cannot happen: the next apply waits for ``pending`` low
two packets' words for one stream                kept in link order
===============================================  =====================================================================
