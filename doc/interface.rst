Interface of the transaction rescue unit
========================================

The transaction rescue unit (``tru``) sits between the switch core and the flit
layer of one x8 port. TLPs from the core enter on a 512-bit stream in the core
clock and leave towards the flit layer on a 512-bit stream in the link clock,
in PCIe order. While the link is down they are held. Non-posted requests are
tracked until their completions are seen on a tap of the receive path, and the
unit answers with Unsupported Request (UR) completions the requests that time
out or that cannot be delivered. This document gives what is seen at the ports
and registers. The parameter ``HDR_LANES``, the number of TLP starts per beat,
is 2.

Dword k of a 512-bit or 128-bit bus is bits [32k+31:32k]. Header byte 0 of a
dword is bits [31:24], so Fmt is bits [31:29] and Type bits [28:24] of dword 0.
A transfer takes place at a rising clock edge at which valid and ready are both
high. lclk is the link clock after the unit's clock mux (``lclk_f`` at full rate,
``lclk_d`` at degraded rate).

Ports
-----

Core side (west edge)

============== ====== ===== ===== ==========================================================
Port           Dir    Width Clock Meaning
============== ====== ===== ===== ==========================================================
cclk           in     1           Core clock, 1.0 GHz
rst_core_n     in     1     async Core-domain reset, active low
core_tlp_valid in     1     cclk  A beat is presented
core_tlp_ready out    1     cclk  The unit takes the beat
core_tlp_data  in     512   cclk  Sixteen dwords of TLP data
core_tlp_sop   in     16    cclk  Bit k set when dword k is the first dword of a TLP
core_tlp_eop   in     16    cclk  Bit k set when dword k is the last dword of a TLP
core_np_avail  out    1     cclk  Non-posted TLPs may start in a beat accepted in this cycle
core_cpl_valid out    1     cclk  A UR completion is presented
core_cpl_ready in     1     cclk  The core takes the completion
core_cpl_data  out    128   cclk  Completion header
============== ====== ===== ===== ==========================================================

Link side (east edge)

============== ====== ===== ===== ==========================================================
Port           Dir    Width Clock Meaning
============== ====== ===== ===== ==========================================================
lclk_f         in     1           Link clock at 64 GT/s, 1.0 GHz
lclk_d         in     1           Link clock at 32 GT/s, 500 MHz, rising edges aligned with
                                  every other rising edge of ``lclk_f``
rst_link_n     in     1     async Link-domain reset, active low
link_tx_valid  out    1     lclk  A beat is presented to the flit layer
link_tx_ready  in     1     lclk  The flit layer takes the beat
link_tx_data   out    512   lclk  Sixteen dwords of TLP data
link_tx_sop    out    16    lclk  Bit k set when dword k is the first dword of a TLP
link_tx_eop    out    16    lclk  Bit k set when dword k is the last dword of a TLP
link_tx_abort  out    1     lclk  The TLP that ends in this beat must be nullified
link_p_avail   in     1     lclk  Posted TLPs may start
link_np_avail  in     1     lclk  Non-posted TLPs may start
link_cpl_avail in     1     lclk  Completions may start
link_up        in     1     lclk  The link is up
tap_valid      in     1     lclk  A header from the receive path is on ``tap_hdr``
tap_hdr        in     128   lclk  Received TLP header, dword 0 at [31:0]
============== ====== ===== ===== ==========================================================

Registers, rate select and test (south edge)

============== ====== ===== ===== ==========================================================
Port           Dir    Width Clock Meaning
============== ====== ===== ===== ==========================================================
pclk           in     1           APB clock, 100 MHz
rst_apb_n      in     1     async APB-domain reset, active low
apb_psel       in     1     pclk  APB4 select
apb_penable    in     1     pclk  APB4 enable
apb_pwrite     in     1     pclk  Write when high
apb_paddr      in     12    pclk  Byte address
apb_pwdata     in     32    pclk  Write data
apb_pstrb      in     4     pclk  Write strobes, one per byte
apb_pprot      in     3     pclk  Protection type, ignored
apb_prdata     out    32    pclk  Read data
apb_pready     out    1     pclk  Transfer complete
apb_pslverr    out    1     pclk  Transfer refused
rate_sel       in     1     async Link rate, 0 full (``lclk_f``), 1 degraded (``lclk_d``)
tclk           in     1           Scan shift clock, 100 MHz
test_mode      in     1           Held at 1 to select ``tclk`` for every register (static)
scan_en        in     1     tclk  Scan shift enable
scan_in        in     16    tclk  Scan chain inputs
scan_out       out    16    tclk  Scan chain outputs
============== ====== ===== ===== ==========================================================

No output depends combinationally on an input, with two exceptions.
``rst_link_n`` low holds ``link_tx_valid``, ``link_tx_sop``, ``link_tx_eop``
and ``link_tx_abort`` low, and ``apb_pslverr`` is the held error flag gated by
``apb_psel`` and ``apb_penable``. In functional operation
``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is undefined. With
``test_mode`` at 1 and ``scan_en`` at 0 the unit works as in functional
operation, except that ``tclk`` clocks every register in place of ``cclk``,
lclk and ``pclk``. ``test_mode`` may change only while the three resets are
asserted. The unit keeps ``link_tx_valid`` and ``core_cpl_valid`` high, and
the beat or completion unchanged, from the cycle a transfer is offered until it
is taken. Data outputs are undefined while their valid signal is low, and
``link_tx_sop``, ``link_tx_eop`` and ``link_tx_abort`` are 0 then.

TLP headers and classes
-----------------------

The unit reads the PCIe header layout with 14-bit tags shown below. It reads
no other field.

====== ======= ==================================================================
Dword  Bits    Field
====== ======= ==================================================================
0      [31:29] Fmt
0      [28:24] Type
0      [23]    Tag[9]
0      [22:20] TC
0      [19]    Tag[8]
0      [18]    Attr[2]
0      [17:16] Tag[13:12]
0      [15]    TD
0      [14]    EP
0      [13:12] Attr[1:0]
0      [11:10] Tag[11:10]
0      [9:0]   Length in dwords (0 means 1024)
1      [31:16] Requester ID (requests) or Completer ID (completions)
1      [15:8]  Tag[7:0] (requests)
1      [7:4]   Last DW BE (requests)
1      [3:0]   First DW BE (requests)
1      [15:13] Status (completions)
1      [12]    BCM (completions)
1      [11:0]  Byte Count (completions, 0 means 4096)
2      [31:16] Requester ID (completions)
2      [15:8]  Tag[7:0] (completions)
2      [6:0]   Lower Address (completions)
2 or 3 [6:2]   Address bits [6:2] (requests, dword 2 with a 3-dword header, dword 3 with a
               4-dword header)
====== ======= ==================================================================

The header has 4 dwords when Fmt[0] is 1 and 3 dwords otherwise. A TLP carries
Length data dwords when Fmt[1] is 1 and none otherwise, and one digest dword
when TD is 1. Its size in dwords is the sum of the three. The 30-bit key of a
request is its Requester ID and 14-bit tag.

============ ============== ============== ===========================================
Class        Fmt            Type           TLPs
============ ============== ============== ===========================================
posted       010, 011       00000          MWr
posted       001            10rrr          Msg
posted       011            10rrr          MsgD
non-posted   000, 001       00000          MRd
non-posted   000, 001       00001          MRdLk
non-posted   000            00010          IORd
non-posted   010            00010          IOWr
non-posted   000            00100, 00101   CfgRd0, CfgRd1
non-posted   010            00100, 00101   CfgWr0, CfgWr1
non-posted   010, 011       01100          FetchAdd
non-posted   010, 011       01101          Swap
non-posted   010, 011       01110          CAS
completion   000            01010          Cpl
completion   010            01010          CplD
completion   000            01011          CplLk
completion   010            01011          CplDLk
============ ============== ============== ===========================================

Every other combination of Fmt and Type is reserved. Posted TLPs and
completions share the posted ring and are called posted-ring TLPs below.

Core stream
-----------

A beat carries sixteen dwords. A TLP occupies consecutive dwords from the dword
marked by its ``core_tlp_sop`` bit to the dword marked by its ``core_tlp_eop``
bit, and continues at dword 0 of the next accepted beat when it passes dword 15.
Dwords outside any TLP are idle and ignored, so a beat can end one TLP, hold
idle dwords and start others. At most ``HDR_LANES`` sop bits may be set in one
beat. TLPs are taken in the order of their first dwords.

``core_np_avail`` is a registered output. A beat accepted while it is high may
start up to ``HDR_LANES`` non-posted TLPs, and a beat accepted while it is low
must start none. The unit keeps it high only while it can take ``HDR_LANES``
more non-posted TLPs beyond all that it has accepted, counting non-posted ring
lines and tracker fill-queue slots, and while contained it is high because
refused requests need no ring space. A shortage of non-posted space therefore
lowers ``core_np_avail`` and never ``core_tlp_ready``. ``core_tlp_ready`` is low
only in these cases:

* the posted ring has fewer than eight free lines, a posted line being in use
  from its write until eight cclk cycles after its last dword has been sent on
  ``link_tx``, or line writes wait for the write port,
* the core-domain logic is in reset, or in the ring clear that follows a core
  reset,
* CTRL.ENABLE is 0,
* the split in use has changed and the link domain has not yet taken it (up to
  30 cclk cycles, longer while the link-domain logic is in reset),
* the unit is contained and its queue of UR completions is full.

A framing error is one of the following faults in an accepted beat.

=============================================== =========================================
Fault                                           TLP in error
=============================================== =========================================
An eop before the last dword given by the       The TLP that it ends
header
No eop at the last dword given by the header    The open TLP
An sop while a TLP is open                      The open TLP
An eop while no TLP is open                     None
More than ``HDR_LANES`` sop bits in a beat      Each TLP starting after the
                                                ``HDR_LANES``-th sop
A reserved Fmt and Type at an sop               The TLP that starts there
A non-posted TLP longer than 12 dwords          That TLP
A non-posted sop in a beat accepted while       That TLP
``core_np_avail`` is low
=============================================== =========================================

A TLP in error is discarded, up to and including its next eop or up to the next
sop, whichever comes first. It is not answered, and if it has begun to leave
on ``link_tx`` it is aborted there. An eop or sop that ends a discarded TLP in
this way is not a further error. Parsing then goes on normally. A framing error
starts containment (cause framing, see Containment) from its own position in
the beat. FRAMING_COUNT counts the accepted beats that hold at least one
framing error.

Link stream
-----------

Beats on ``link_tx`` have the format of the core stream, with at most
``HDR_LANES`` sop bits per beat. Every beat holds at least one dword of a TLP,
and the dwords of a TLP are consecutive. Dword positions differ from those on
the core stream, and idle dwords can appear between TLPs. The egress works cut
through, so ``link_tx_valid`` can fall in the middle of a TLP while the core has
not yet delivered its remaining dwords.

A TLP that has started on ``link_tx`` is always finished, whatever ``link_up``
and the credit inputs do, except when ``rst_link_n`` is asserted. When the unit
must end a TLP whose dwords are not all in the hold buffer (a core reset or
containment in the middle of it), it ends the TLP with a beat that has
``link_tx_abort`` high, one eop bit and no sop bit. The data of that TLP in the
abort beat are undefined. Only posted-ring TLPs can be aborted, because a
non-posted TLP is in the hold buffer whole before it starts. When
``rst_link_n`` is asserted the unit stops presenting beats within four lclk
cycles without closing the TLP in progress, and the flit layer, which is reset
by the same signal, must discard it. The flit layer must take every beat of a
started TLP within a bounded time, because a ring clear waits for that TLP to
end.

Posted TLPs start only on ``link_p_avail``, non-posted TLPs only on
``link_np_avail`` and completions only on ``link_cpl_avail``, and no TLP starts
while ``link_up`` is low. These inputs are sampled when the egress chooses a
TLP, up to four lclk cycles before its first beat is presented. If an avail
input is low at each of the four lclk edges before the edge after which a beat
is first on ``link_tx``, that beat starts no TLP of its class, and the same holds for ``link_up`` and
every TLP. The flit layer must allow for TLPs that start in the four cycles
after it lowers an avail input.

TLPs leave in this order:

* posted-ring TLPs in the order in which the core delivered them,
* non-posted TLPs in the order in which the core delivered them,
* a non-posted TLP after every posted-ring TLP that the core delivered before it.

A posted-ring TLP can leave before an older non-posted TLP, and whether it does
depends on credits and on the tracker. That order is free. A non-posted TLP is
blocked while ``link_np_avail`` is low or while its tracker entry waits in the
fill queue, and the posted-ring TLPs behind it go on.

Completion-header tap
---------------------

Every lclk cycle with ``tap_valid`` high carries one header on ``tap_hdr``.
Headers may come in consecutive cycles. A header whose Fmt and Type are not a
completion is ignored. A completion header enters an 8-entry FIFO into the core
clock. If the FIFO is full the header is dropped and counted in TAP_DROP_COUNT,
and its request is later answered as if no completion had come. No header is
dropped while the tap carries no more than one header in any two cclk cycles.

A completion retires the request whose key it carries. A completion without
data (Fmt[1] = 0) always retires it. A completion with data retires it when its
Status is not Successful Completion (000), or when its Byte Count is at most
four times its Length. Any other completion is an earlier part of a split read
and restarts the request's timeout. A completion matches only requests that
have been sent on ``link_tx``, and one that matches none is ignored. A
completion that enters the tap fewer than 16 lclk cycles after the last beat of
its request was taken on ``link_tx`` may be ignored.

Request tracking and UR completions
-----------------------------------

Every non-posted request that the core delivers ends in exactly one of these
outcomes:

* it is sent on ``link_tx`` and retired by its final completion on the tap,
* it is sent, and times out or is lost with the link, and gets one UR
  completion on ``core_cpl``,
* it is held when containment starts, or refused during containment, and gets
  one UR completion,
* it is lost in a core reset, or is a TLP in error (see Core stream), and gets
  nothing.

The tracker has 128 sets of two entries. A request's set is its key folded to
seven bits, key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {5'b0, key[29:28]},
where the key is {Requester ID, Tag[13:0]}. A request whose set has both
entries in use waits in a fill queue of 8 entries (10 with ``HDR_LANES`` 3),
and fills leave that queue in order. Its TLP still enters the hold buffer but
is not sent until its fill has left the queue.

Only requests that have been sent can time out. A tick occurs every
max(TICK, 1) x 64 cclk cycles, and a sent request times out when
max(LIMIT, 1) ticks have passed since its timeout was last restarted. The
timeout restarts when the request is sent and at each earlier part of a split
completion. The restart is referred to the cycle in which the request's beat
is taken on ``link_tx``, or to the tap cycle of the earlier completion. With L
the limit in ticks and T the tick in cclk cycles, the UR is presented no
earlier than (L - 1) x T - 8 and no later than L x T + 96 cclk cycles after
that reference, plus the time spent behind other UR completions
and waiting for ``core_cpl_ready``. The later bound holds while the tap carries
no more than one header in any two cclk cycles.

``core_cpl`` presents one completion per transfer. Completions for different
requests can come in any order.

===== ======= ==================================================================
Dword Bits    Value
===== ======= ==================================================================
0     [31:29] Fmt 000
0     [28:24] Type 01011 (CplLk) for MRdLk, otherwise 01010 (Cpl)
0     [23]    Tag[9] of the request
0     [22:20] TC of the request
0     [19]    Tag[8]
0     [18]    Attr[2] of the request
0     [17:16] Tag[13:12]
0     [15:14] 0 (TD, EP)
0     [13:12] Attr[1:0] of the request
0     [11:10] Tag[11:10]
0     [9:0]   Length 0
1     [31:16] COMPLETER_ID register
1     [15:13] Status 001 (UR)
1     [12]    BCM 0
1     [11:0]  Byte Count
2     [31:16] Requester ID of the request
2     [15:8]  Tag[7:0]
2     [7]     0
2     [6:0]   Lower Address
3     [31:0]  0
===== ======= ==================================================================

The Byte Count and Lower Address depend on the request.

=================== =========================================== ==================
Request             Byte Count                                  Lower Address
=================== =========================================== ==================
MRd, MRdLk          Bytes from the first to the last enabled    Address [6:2], then
                    byte. With Length 1 it follows First DW BE  the offset of the
                    (1xx1 gives 4, 01x1 and 1x10 give 3, 0011,  lowest set bit of
                    0110 and 1100 give 2, all others 1). With   First DW BE (00
                    Length n above 1 it is 4n less the clear    when it is 0000)
                    bits below the lowest set bit of First DW
                    BE and above the highest set bit of Last DW
                    BE. 4096 is sent as 0.
IORd, IOWr, Cfg     4                                           0
FetchAdd, Swap      4 x Length                                  0
CAS                 2 x Length                                  0
=================== =========================================== ==================

Containment
-----------

Containment starts on any of three causes:

* ``link_up`` stays low for T = max(CONT_TIME, 1) x 64 cclk cycles. Containment
  then starts between T and T + 8 cclk cycles after ``link_up`` falls, and a
  low period shorter than T does not start it.
* ``rst_link_n`` is asserted. Containment starts within 8 cclk cycles.
* A framing error. Containment starts at the position of the error.

While contained, the unit takes the core stream and handles every TLP whose eop
it takes from the start of containment on as follows. A posted-ring TLP is
dropped and counted in DROP_COUNT, and a non-posted TLP is refused with a UR.
Dwords of such a TLP that entered the hold buffer before containment started
may have begun to leave on ``link_tx``, and that TLP is then aborted. A TLP
whose eop was taken before containment started is sent whole, sent and
aborted, or not sent, and which one depends on the timing of the crossing. No
TLP is sent twice and the order rules hold for every TLP sent.

Containment clears the hold buffer. Every request still held in it, and every
request whose tracker entry still waits in the fill queue, gets a UR. When the
cause is a link reset, every request already sent gets a UR too, because its
completion is lost with the link. When the cause is the timer, every request
sent when the timer fires gets a UR. A request sent after that, before the
egress has stopped, stays tracked and is retired by its completion or times
out. A completion that is in the tap FIFO when ``rst_link_n`` falls is
delivered and retires its request. After a framing error
with the link up, sent requests stay tracked and are retired or time out as
usual. A link cause that occurs while the unit is already contained after a
framing error answers the sent requests in the same way. With
``core_cpl_ready`` and ``link_tx_ready`` high the clear is finished within 1,000
cclk cycles. STATUS.CLEARING is high while it runs.

Containment ends when RELEASE is written while ``link_up`` is high and the clear
has finished. A RELEASE written at any other time is ignored and must be
written again. CONTAIN_COUNT counts the starts of containment, and a cause that
occurs while the unit is contained adds its bit in STATUS but no start. A core
reset ends containment.

Registers
---------

The registers are a 32-bit APB4 slave with a 12-bit byte address, of which bits
[1:0] are ignored. Every transfer completes with no wait state. ``apb_pready``
is low only while the APB-domain logic is in reset, so a transfer in progress
then waits. ``apb_pprot`` is ignored. ``apb_pstrb`` selects the bytes written
in RW registers. A read or write of an offset not listed below completes with
``apb_pslverr`` high, and a read then returns 0. Writes to RO registers and to
unused bits are ignored, without error. Unused bits read 0.

====== ============== ====== =========== =================================================
Offset Name           Access Reset       Contents
====== ============== ====== =========== =================================================
0x000  ID             RO     0x5452_5501 Block identifier
0x004  CTRL           RW     0x0000_0001 [0] ENABLE, [1] RELEASE
0x008  SPLIT          RW     0x0000_0040 [6:0] lines of the posted ring
0x00C  CONT_TIME      RW     0x0000_3D09 [15:0] containment time in units of 64 cclk
                                         cycles (1 ms)
0x010  CPL_TIMEOUT    RW     0x000F_061B [15:0] TICK in units of 64 cclk cycles
                                         (100 us), [19:16] LIMIT in ticks
0x014  COMPLETER_ID   RW     0x0000_0000 [15:0] Completer ID of UR completions
0x018  STATUS         RO     0x0000_0000 Unit state (see below)
0x020  DROP_COUNT     RW0    0           [15:0] posted-ring TLPs whose eop is taken while
                                         contained
0x024  UR_COUNT       RW0    0           [15:0] UR completions taken by the core
0x028  FRAMING_COUNT  RW0    0           [15:0] beats with a framing error
0x02C  TIMEOUT_COUNT  RW0    0           [15:0] requests timed out
0x030  TAP_DROP_COUNT RW0    0           [15:0] tap headers dropped on a full FIFO
0x034  CONTAIN_COUNT  RW0    0           [15:0] starts of containment
====== ============== ====== =========== =================================================

ENABLE at 0 holds the core stream (``core_tlp_ready`` low) and leaves the rest
of the unit running. Writing 1 to RELEASE ends containment as described above,
and RELEASE reads 0. A write to CTRL also writes ENABLE, so a release is
written as 0x3. A value of 0 in CONT_TIME, TICK or LIMIT acts as 1.

A SPLIT value outside 8 to 120 is refused with ``apb_pslverr`` and leaves the
register unchanged. The split in use changes to the value last written to SPLIT
when ENABLE is 0, both rings are empty and no TLP is partly taken from the core
or partly sent. It also takes the value last written to SPLIT at the end of the
ring clear that follows a reset of the core or link domain. The non-posted ring
has the other 128 - SPLIT lines.

============ ==============================================================================
STATUS bit   Meaning
============ ==============================================================================
[0]          CONTAINED
[1]          Containment cause timer
[2]          Containment cause link reset
[3]          Containment cause framing error
[4]          CLEARING, a ring clear is running
[5]          RINGS_EMPTY, both rings are empty and no TLP is partly taken or sent
[6]          SPLIT_PENDING, the value last written to SPLIT differs from the split in use
[7]          RATE, ``rate_sel`` synchronized
[8]          LINK_UP, ``link_up`` synchronized
============ ==============================================================================

The cause bits are set at the start of containment and by any later cause
while contained, and are cleared when containment ends.

The counters are 16 bits wide and saturate at 0xFFFF. Any write clears a
counter, whatever its data and strobes. The counters and STATUS are kept in the
core domain and copied into the APB domain continuously, so a read returns a
value that held at some time in the 20 pclk cycles before it. A write to an RW
register takes effect in the unit within 20 pclk cycles after the transfer. An
event within that window of a counter clear can be counted or lost, but it is
never counted twice.

Resets
------

Each reset input is asynchronous and is synchronized in its own domain, so the
logic behind it enters reset and leaves it up to four cycles of the domain's
clock after the input changes. The domain's clock must run while its reset is
asserted, and both link clocks must run while ``rst_link_n`` is asserted. No
port takes or offers a transfer while the logic behind it is in reset.
``link_tx_valid`` is low whenever ``rst_link_n`` is low, from the moment it
falls and whatever state the link domain starts in. At power-up the three
resets are asserted together, every register takes its reset value, and the
split in use is 64 lines. The ring counts are cleared only while the core and
link resets are both asserted, so every output and status bit is known once
the ring clear that follows power-up has finished. If ``rst_link_n`` rises
more than 10 cclk cycles after ``rst_core_n``, the core domain sees the link
reset, and the unit stays contained with cause link reset until RELEASE is
written.

========== ============= ===============================================================
Reset      Minimum       Effect when asserted alone
========== ============= ===============================================================
rst_core_n 16 ns         Clears the splitter, tracker and completion synthesizer, ends
                         containment and drops every request held or tracked without a
                         UR. A TLP held in the hold buffer can still start on
                         ``link_tx`` up to 16 lclk cycles after ``rst_core_n`` falls,
                         and none after that. After the reset the ring clear runs.
                         Containment does not start and no release is needed.
rst_link_n 32 ns         Clears the egress and cuts off the TLP on ``link_tx``. Tap
                         headers already in the tap FIFO are still delivered to the
                         tracker. The core domain sees containment with cause link
                         reset.
rst_apb_n  160 ns        Returns the registers to their reset values. The unit keeps
                         the settings last written until each register is written
                         again. STATUS and the counters read correctly again within 20
                         pclk cycles.
========== ============= ===============================================================

The minimum lengths are 16 cycles of the domain's clock at its slowest period
(2 ns for lclk). They cover the reset synchronizer, the crossing of the link
reset into the core domain and the synchronous reset of every pipeline. The
counters are cleared by ``rst_core_n`` and by no other reset. A reset of the
core or link domain alone keeps the settings last written. When the three
resets overlap for less than their minimum lengths, the settings in use are
either their reset values or those last written, and cclk and lclk use the same
split.

A transfer offered in the first cycle after a reset input rises is treated as
follows. A beat on the core stream waits, because ``core_tlp_ready`` stays low
until the ring clear has finished, which takes at most 1,000 cclk cycles with
``link_tx_ready`` high. A tap header within four lclk cycles after
``rst_link_n`` rises is ignored and not counted, and no TLP starts on
``link_tx`` until the ring clear has finished. An APB transfer waits with
``apb_pready`` low until the APB-domain logic leaves reset, and then completes
on the reset values, a write taking effect.

Rate switching
--------------

``rate_sel`` may change only while traffic is held. That is the case from
eight lclk cycles after ``link_up`` falls, once the TLP in progress on
``link_tx`` has ended and while ``tap_valid`` stays low, until ``link_up``
rises. ``link_up`` must stay low for at least 40 ns after ``rate_sel`` changes,
and both ``lclk_f`` and ``lclk_d`` must run throughout. The unit switches lclk
within 20 ns, and every high and low phase of lclk lasts at least 500 ps, during
the switch as at any other time. No TLP is lost, duplicated or reordered by a
switch.

A change of ``rate_sel`` while traffic flows violates this interface. lclk then
still has no phase under 500 ps and the unit's own state stays consistent, but
the outcome for beats on ``link_tx`` and headers on the tap around the change
is undefined.

Performance
-----------

============================== ============ ===============================================
Figure                         Requirement  Measured as
============================== ============ ===============================================
Throughput on the workload     at least 95% TLP bytes on ``link_tx`` over 64 bytes per lclk
                                            cycle, at full and at degraded rate
Latency                        at most 14   From the cclk edge that takes the first beat of
                               cycles       a TLP to the lclk edge that first presents its
                                            first beat, in 1 ns cycles, at full rate with
                                            the link up, credits high and no other traffic
Rate switches                  at least 20  Switches in the rate-switch run with no TLP
                                            lost, duplicated or reordered
============================== ============ ===============================================

The workload is sustained traffic of seven posted writes of 256 bytes to one
memory read, with completions on the tap and the flit layer always ready. The
core presents it densely and keeps its TLPs in order, so the TLPs behind a read
that waits for ``core_np_avail`` wait with it.
Non-posted TLPs enter the hold buffer at one per cclk cycle, because each one
takes a line and one line is written per cycle, and leave on ``link_tx`` at one
per two lclk cycles. With ``HDR_LANES`` 2 or 3 the entry rate holds while the
core starts at least two in a beat. A core that starts one a beat gets three in
four cycles, because ``core_np_avail`` counts the beat at the port as
``HDR_LANES`` requests before it is decoded.

Where requests meet
-------------------

=================================== ===========================================================
Case                                Outcome
=================================== ===========================================================
Two TLPs start in one beat          They are taken in dword order. A non-posted TLP's order
                                    against posted-ring TLPs counts those that start before it
                                    in the beat.
A fill and a retire on one tracker  The retire compares against the entries that were sent
set in one cycle                    before that cycle. The new entry is not retired and the
                                    older matching entry is.
A retire and a timeout on one entry Exactly one takes effect. Either the request retires with
                                    no UR, or it gets a UR and the completion is ignored.
                                    Which one is free.
A completion after its request's UR It is ignored, unless the key is in use again by a newer
                                    request that has been sent, which it then retires.
Tag reuse after a completion or UR  The new request is tracked on its own.
Duplicate key (a request whose key  Both are tracked. Which of the matching sent requests a
matches a live request)             completion retires is free. A request left over times out
                                    with its own UR fields.
A completion for a held request     It is ignored, because the request has not been sent.
Counter clear against an increment  The event is counted or lost (see Registers), and is
                                    not counted twice.
SPLIT written while enabled         The value is stored and SPLIT_PENDING is set until the split
                                    is applied.
RELEASE while the link is down or   It is ignored.
the clear is running
A cause in the cycle RELEASE takes  Containment goes on.
effect
A containment cause during the      The unit becomes contained and the clear goes on.
clear after a core reset
ENABLE cleared in the middle of a   The core stream stops at once. The TLP stays open and the
TLP                                 split is not applied until it ends.
``link_up`` or a credit falls in    The TLP finishes.
the middle of a TLP
``rate_sel`` changes while traffic  A violation, see Rate switching.
flows
Tap header when the tap FIFO is     The header is dropped and counted, and its request later
full                                times out or is answered by containment.
=================================== ===========================================================
