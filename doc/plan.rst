Transaction rescue unit
=======================

The transaction rescue unit (``tru``) sits between the switch core and the flit
layer of one x8 port of a CXL switch. While the link is up, TLPs bound for the
link pass through it with a short, fixed latency. While the link retrains, the
unit holds them in an 8 KB hold buffer and sends them in PCIe order once the
link is back, at 64 or 32 GT/s. A request tracker records every non-posted
request taken from the core and retires it when its completion header is seen
on a tap of the receive path. A sent request that times out, and every tracked
request when the link stays down past the containment time, is answered with an
Unsupported Request (UR) completion on the core's completion port. The ports,
registers and every rule seen at them are given in the interface specification
(Interface of the transaction rescue unit), which this document does not
repeat.

The unit is hardened flat as one level named ``tru``. At about 50,000 cells and
ten macros a flat run fits the machine, and the clock mux and the matched lclk
insertion are easier to own in one tree than across a partition boundary. The
sizing parameter is ``HDR_LANES``, the number of TLP headers that the splitter
and the egress handle per beat. It is 2, and the design is meant to accept 1 to
3.

Design
------

Units and data flow
~~~~~~~~~~~~~~~~~~~

=================== ============ ==========================================================
Unit                Clock        Function
=================== ============ ==========================================================
``tru_splitter``    cclk         Registers the core stream, decodes up to ``HDR_LANES``
                                 headers a cycle, packs posted-ring TLPs into posted lines
                                 and puts each non-posted TLP in a line of its own
``tru_hold_buffer`` cclk, lclk   Eight ``fakeregfile_128x64`` macros forming 128 lines of
                                 512 bits, split into the posted and the non-posted ring,
                                 with Gray-coded line counts between the clocks
``tru_egress``      lclk         Parses headers out of the rings, applies ordering and
                                 credits, repacks into beats for the flit layer
``tru_tap_fifo``    lclk, cclk   8-entry asynchronous FIFO of completion-header fields
``tru_tracker``     cclk         256 entries in two ways of one ``fakeregfile_128x64``
                                 each, with valid, sent and timestamp state in flops, a fill
                                 queue and a 128-entry queue of unsent entries
``tru_cpl_synth``   cclk         Builds UR completions and drives the completion port
``tru_contain``     cclk         Containment state, its timer and the ring clear sequence
``tru_regs``        pclk         APB4 registers, with handshaked copies into cclk and lclk
``tru_clocks``      all          Test clock muxes, the lclk mux and the reset synchronizers
=================== ============ ==========================================================

Data enters on the west edge, is written into the hold buffer in the middle of
the die, and leaves from the egress on the east edge. The tracker and the
completion synthesizer lie beside the splitter in the core clock.

Lines and rings
~~~~~~~~~~~~~~~

A line is 512 bits, and macro k holds bits 64k+63 to 64k of every line, so a
line is written and read in one access of all eight macros. Every write is a
whole line, and the write masks are tied high.

Posted and completion TLPs are packed dword by dword into the posted ring. A
posted line is written when it is full, or when the TLP in it has ended and no
further posted-ring dword arrives in the next cycle. The unused dwords of a line
written early hold ``PAD_DWORD`` (32'hFFFF_FFFF, a reserved Fmt and Type), which
tells the egress to go on at the next line. A non-posted TLP of at most 12
dwords occupies dwords 0 to n-1 of a line of its own. Dword 15 of that line
carries its ordering stamp, the number of posted-ring TLPs taken from the core
before it, modulo 2^16, and the other dwords are zero.

One line is written and one read per cycle. A non-posted TLP therefore costs a
full line slot on both sides, and non-posted TLPs move at one a cycle while
posted-ring TLPs move at up to ``HDR_LANES`` a cycle. A beat that starts two
non-posted TLPs, or one that needs a posted and a non-posted line, holds the
second write for a cycle in the splitter. ``core_np_avail`` counts those held
writes against the non-posted ring, so that a backlog of line writes lowers it
before it lowers ``core_tlp_ready``.

The held writes wait in 2 x ``HDR_LANES`` + 1 request slots, five at
``HDR_LANES`` 2. A request is shifted as it is captured, so that its slot holds
it from its first dword, and a slot needs only 12 dwords and the stamp. The line
is then read out of the head slot without a further shift. A start's slot is the
tail moved on by the non-posted starts before it in the beat, and these offsets
are registered with the beat, so the capture selects wait for no decode.

``core_np_avail`` is set a cycle ahead, so a grant reserves ``HDR_LANES`` slots
for the beat at the port, which is not decoded yet, and ``HDR_LANES`` for the
beat that it admits. The requests in the input register, in the second stage
and in the slots are counted as decoded, less one when the head slot surely
empties at the same edge, and the same count is made against the free
non-posted lines and fill-queue entries. A line write counts as emptying the
head only while no posted dword waits, so the grant does not wait for the
posted line select. At one request a cycle in beats of two, the grant that
admits the next beat sees two requests in the input register and two in the
slots, one of which leaves, so five slots hold them and the next beat. A core
that starts one request a beat gets three in four cycles, since the beat at the
port then counts as two.

The fill queue must cover every request from the grant to the tracker at one
request a cycle. That is ``HDR_LANES`` for each of the two grants, the two
decoded requests that the slot check allows, the fill register and the entry
that leaves the queue in that cycle, or 2 x ``HDR_LANES`` + 4 in all. The
queue has that many entries but never fewer than 8, which gives 8 at
``HDR_LANES`` 1 and 2 and 10 at ``HDR_LANES`` 3. At 10 entries the queue
pointers wrap at the last entry.

A posted line takes the write port before a waiting request. A request that
has waited 15 cycles gets one idle beat in the core stream (``core_tlp_ready``
low for a cycle), which leaves the line stage free four cycles later, so a
request waits at most about 21 cycles and ``core_np_avail`` stays high under
the workload at full rate. A refused request
needs no line, so it leaves the head slot as soon as the completion synthesizer
takes it, at up to one a cycle, and a fill is handed to the tracker beside its
line write. While the unit is contained ``core_np_avail`` stays high and
``core_tlp_ready`` takes the slot check instead, because refused requests still
pass the slots.

The split register divides the 128 lines into a posted ring of SPLIT lines
(8 to 120) at the bottom of the address space and a non-posted ring above it.
Each ring has a write line count in cclk and a read line count in lclk, both
free-running modulo 256 and Gray-coded where they cross. A count moves by at
most one a cycle, so its Gray code changes by one bit per edge and a
synchronized value is always a count that existed. The addresses that wrap
inside each ring are kept separately on each side, because the ring sizes are
not powers of two. The writer's free space is the ring size less the
difference between its write count and the synchronized read count, and the
egress may read a line once the synchronized write count covers it.

Egress
~~~~~~

The egress works cut-through. It starts a TLP as soon as the line that holds
its header has crossed, and it never reads a line that the write count does
not cover. If the core stalls in the middle of a TLP and the ring runs dry,
``link_tx_valid`` falls until the next line arrives. Because nothing waits for
a whole TLP, no TLP size sets a minimum ring size.

The egress reads one line a cycle from either ring. A line lands in an egress
slot straight from the macro outputs, a cycle after its read, and the header
fields of its 16 dwords are registered beside it. In the next cycle they are
decoded into the place where a header at each dword would end. A read holds its
slot for four cycles before the slot can be read into again, so four posted
slots keep one posted line a cycle moving. Two non-posted slots of 12 dwords
carry one read every two cycles. Each non-posted read takes a read cycle from
the posted stream, which the throughput bound below counts. A fifth posted slot
lets the posted reads run one line ahead of the head. With four, a non-posted
read taken while the head moves every cycle leaves the head empty four cycles
later, and ``link_tx_valid`` falls for that cycle.

Headers are found in a table built a cycle ahead for the line that becomes head
next. For every dword it gives the class, pad flag and end of a header there and
of the header after it, and the whole lines that such a TLP leaves after its
first. The table is kept in two copies, one for the head and one loading, so
that moving the head does not switch the enables of the table. A registered
one-hot cursor selects from it, and up to ``HDR_LANES`` headers are parsed in a
cycle with no adder in the loop.

The egress keeps a count of posted-ring TLPs sent, modulo 2^16, and looks at the
head of each ring. It starts the older head when it may, and otherwise the
other head when that may go. A non-posted head may go when the posted count has
reached its stamp (compared modulo 2^16), ``link_np_avail`` is high and its
tracker fill has completed. The tracker's count of completed fills crosses from
cclk in Gray code, and a non-posted head whose line number that count does not
cover is blocked. A posted-ring head may go when its class's credit is high.
Posted and completion TLPs therefore pass a blocked non-posted TLP, and a
non-posted TLP never passes an older posted-ring TLP. The egress reads the
credit inputs and ``link_up`` at its choice stage only, so a started TLP always
finishes.

Each step of the non-posted read count marks one request as sent. The count
crosses back to cclk in Gray code, where the tracker uses it as the sent count.

Request tracker
~~~~~~~~~~~~~~~

Each entry's 64-bit word holds the 30-bit key, TC (3 bits), attributes (3), the
locked flag, and the UR completion's Byte Count (12) and Lower Address (7),
computed at fill time. That is 56 bits. The set index is the 7-bit fold of the
key given in the interface specification (Request tracking and UR completions).
Valid, sent and a 4-bit timestamp per entry are flops.

Fill
    The splitter hands over at most one fill a cycle, since non-posted lines
    are written one a cycle. The way is chosen from the valid flops (way 0 when
    both are free), so a fill needs no SRAM read. When both ways of the set are
    valid the fill waits in the fill queue, while its line still enters the
    ring. Fills leave the queue in order. A completed fill pushes its entry
    number into the unsent queue and steps the completed-fill count that
    crosses to lclk.

Sent
    Non-posted TLPs leave the ring in order, so each step of the synchronized
    sent count pops one entry number from the unsent queue, sets that entry's
    sent flop and restarts its timestamp. Only a sent entry can be retired or
    time out, because a request still held must not be answered and then sent.

Retire
    A tap entry reads both ways at its set. The SRAM access, the 30-bit key
    compare against the valid and sent ways and the way select complete in one
    cycle (about eight gates after the access), and the result clears the
    valid flop at the next edge, so back-to-back updates to one set need no
    forwarding. A way written by a fill at the edge that launched the read is
    left out of the compare. When both ways match (a duplicate key), way 0 is
    taken. A final completion frees the entry, and an earlier part of
    a split completion restarts its timestamp.

Sweep
    A sweep walks the timestamps eight entries a cycle, so every entry is
    checked once in 32 cycles, well inside the shortest tick of 64 cycles. An
    expired entry's word is read in a cycle with no retire, a UR is queued, the
    entry is freed and TIMEOUT_COUNT steps. An entry found expired stays
    expired until it is answered, even when the UR queue is full.

Completion synthesizer
~~~~~~~~~~~~~~~~~~~~~~

The completion synthesizer takes UR requests from the tracker (timeouts and
flushes) and from the splitter (requests refused during containment), and
builds each completion from the stored fields and the COMPLETER_ID copy.
Neither source can hold the other off for good. A full queue stalls the
tracker's flush and, during containment, ``core_tlp_ready``.

Containment and the ring clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Containment starts on the containment timer, a link reset or a framing error.
The splitter then stops writing lines, drops posted-ring TLPs and refuses
non-posted ones, and ``tru_contain`` runs the ring clear. The clear is two
four-phase handshakes, each a level request from cclk and an acknowledge from
lclk, with the tracker's flush between them.

==== ============================================= ============================================
Step cclk                                          lclk
==== ============================================= ============================================
1    Raises ``stop_req``                           The egress finishes the TLP in progress
                                                   (aborted if its data are not all in the
                                                   ring), stops and raises ``stopped``, and the
                                                   hold buffer returns ``stop_ack``. The
                                                   non-posted read count is final.
2    Waits until the synchronized sent count has
     settled, the splitter is idle and any link
     reset has ended, pops every sent entry from
     the unsent queue, then runs ``flush_held``, a
     UR for every entry still in the unsent queue
     and every fill in the fill queue. After a
     link reset it also runs ``flush_sent``, a UR
     for every sent entry, once the tap FIFO is
     empty.
3    Raises ``align_req``. Write addresses return  Read addresses return to the ring bases, the
     to the ring bases, the posted-accepted count  posted-sent count is cleared, and
     is cleared, and the completed-fill count is   ``align_ack`` is raised.
     set equal to the non-posted write count.
     ``align_req`` stays high for three cycles
     after ``align_ack``, until the Gray copy of
     the fill count holds the new value.
4    Both requests fall                            Both acknowledges fall
==== ============================================= ============================================

After step 3 the write and read counts of each ring are equal on both sides and
have known values, so that no count is unknown after power-up. Each side
ignores the other's counts from step 3 until the handshake is complete, so a
count that moves in step 3 is never read while it moves. Stamps start again
from zero on both sides.

The timer answers the requests that are marked sent in the tracker when it
fires. The tracker marks those entries at once and holds their URs until the
flush in step 2, which the timer runs also when the unit is already contained.
These URs are not counted as timeouts. The link can come back in the few
cycles before the egress sees ``stop_req``, and a request sent then keeps its
entry and is retired by its real completion or times out. A request sent
before the link went down is always among the marked ones, because the timer
needs at least 64 cycles of ``link_up`` low and a sent step reaches the tracker
within about eight cycles.

A link reset loses every request on the link, so its flush answers every sent
entry. The tap FIFO keeps the headers that it holds through the reset (see
Resets), and the flush waits for the end of the reset and for a cycle with no
tap entry. A completion that entered the tap before the reset therefore
retires its request, which then gets no UR.

A link reset while the unit is contained, or a timer that fires after step 2
has begun, runs the whole clear again with ``flush_sent``, at once if no clear
is running and otherwise after the one in progress. RELEASE waits for it. The
egress leaves a link reset stopped and lowers ``stopped`` only after it has
seen ``stop_req`` rise and fall, so a clear that must run again ends step 4
when ``align_ack`` has fallen, without waiting for ``stop_ack``.

When a clear starts, ``stop_ack`` can still be high from the clear before. This
happens when a reset of cclk lands in step 4 after the egress has seen
``stop_req`` fall. The egress then starts again with both rings empty, sees
``stop_req`` and stops. At degraded rate ``stop_ack`` is true again at most
13 ns after ``stop_req`` rose (three lclk cycles through the synchronizer, two
for the egress to stop and three cclk cycles back), and the 16 ns minimum of
``rst_core_n`` covers that time. Step 2 also goes back to step 1 whenever
``stop_ack`` falls before the flush.

The causes and their effects on requests are these:

================= ================ ================ ==========================================
Cause             Held requests    Sent requests    Notes
================= ================ ================ ==========================================
Timer             UR               UR if sent when  ``link_up`` low past CONT_TIME
                                   the timer fires
Link reset        UR               UR               ``rst_link_n``, seen in cclk through a
                                                    synchronizer
Framing error     UR               Tracked          Real completions still come over the link
================= ================ ================ ==========================================

Containment ends when a RELEASE write reaches cclk while the synchronized
``link_up`` is high and the clear has finished.

Resets
~~~~~~

The three resets are asynchronous at their ports. Each passes a two-flop
synchronizer in its own domain, and the logic behind it uses a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. ``rst_link_n``
also holds the ``link_tx`` valid, sop, eop and abort outputs low through a
gate, because at power-up lclk may not run until the lclk switch has left
reset, and until then the synchronized link reset can hold any value.

A reset of cclk alone clears the splitter, tracker, completion synthesizer and
containment state. The write counts seen by lclk do not change before the
egress has stopped, and ``stop_req`` comes out of reset high, so the clear
starts at once and the egress sees no count move before it has stopped. This
keeps the egress from reading old lines as new ones. After the clear the unit
runs normally without a release.

The ring counts of both sides (write, read and release counts) are cleared
only while the core and link resets are both asserted, as at power-up. Each
side sees the other's reset through a synchronizer of its own. The egress is
in reset before a cleared write count has crossed into lclk. The cleared
release counts reach cclk while the link reset lasts, and the flush and align
that read them wait for its end. Without this the
counts would stay unknown in four-state simulation, and the power-up clear
could not finish.

A reset of lclk alone clears the egress. The egress leaves reset stopped and
starts no TLP until a ring clear has finished. The link reset is synchronized
into cclk, where it starts containment with cause link reset. The write side of
the tap FIFO takes no header during the reset but keeps those it holds, and the
read side delivers them to the tracker before both pointers return to zero.
A reset of cclk alone empties the tap FIFO. In both cases the pointers return
to zero only while both sides hold, so that neither side reads a pointer that
the other has reset.

A reset of pclk alone returns the registers to their reset values, and the
datapaths keep the copies last applied. A write whose copy has not been taken
in cclk when the reset is seen there is not applied.

The pclk half of the register handshakes is unknown until the pclk reset has
reached it. The cclk side therefore takes no copy and starts no status snapshot
while the synchronized pclk reset is high, and both handshakes start from idle
when it falls, whatever the order in which the resets end. The copy request is
already low in cclk at that time. A pclk reset asserted together with the core
reset can reach cclk up to two pclk periods (20 ns) after the assertion, which
is later than the end of a core reset of minimum length. The copy side of cclk
therefore stays held for 8 cycles after the core reset ends, and a pclk reset
seen in that time counts as a reset of both, so the copies in cclk return to
their defaults.

Registers and copies
~~~~~~~~~~~~~~~~~~~~

The registers live in pclk. A write to an RW register starts a four-phase
handshake that carries into cclk the registers written since the last copy,
and no others, so a register that has been through a pclk reset and not been
written since leaves its setting as it was. A reset of cclk or lclk alone keeps
every setting.

The split in use is decided in cclk alone, and lclk only takes copies of it
through a second handshake. cclk takes the value last written to SPLIT in two
cases. The first is when ENABLE has been 0 for four cycles, both rings are
empty and neither the splitter nor the egress has a TLP open. The four cycles
cover the beat that the splitter can still take as ENABLE falls and the three
cycles before the ring state shows it. The second is the align of the ring
clear that follows a core or link reset, when both rings are empty and the
egress is stopped. A link reset returns the lclk copy to 64 lines, and that
align sends the copy again. From each change until lclk has taken it,
cfg_enable is held low, so no line is written while the two sides use
different ring sizes.

The counters and STATUS are kept in cclk and copied into pclk by a handshake
loop that runs continuously. A pclk reset restarts the loop from idle. A core
reset only pauses it, because pclk may still be about to take the snapshot.

A handshake crossing takes up to three cycles of the receiving clock, so a
round trip between pclk and cclk takes about 3 ns plus 30 ns for each of its two
phases, about seven pclk cycles. A read can return a value up to two copy
periods old, so 20 pclk cycles covers it with margin, and the same figure bounds
the time for a write to take effect.

Clocking
--------

========== ============== ============ ===============================================
Clock      Source         Period       Notes
========== ============== ============ ===============================================
``cclk``   ``cclk``       1.0 ns       Switch core PLL, asynchronous to the others
``lclk_f`` ``lclk_f``     1.0 ns       PHY at 64 GT/s
``lclk_d`` ``lclk_d``     2.0 ns       PHY at 32 GT/s, rising edges aligned with every
                                       other ``lclk_f`` edge
``lclk``   OR3 output     1.0 or 2.0   Generated clock, ``-combinational``, from
                          ns           ``lclk_f`` in full mode and ``lclk_d`` in
                                       degraded mode
``pclk``   ``pclk``       10 ns        APB, asynchronous
``tclk``   ``tclk``       10 ns        Scan shift, reaches every register in shift
                                       mode
========== ============== ============ ===============================================

========== ===================== =========================================== =============================
Mode       Constraints           Case analysis                               Active clocks
========== ===================== =========================================== =============================
full       ``constraints/        ``test_mode`` 0, lclk from ``lclk_f``       cclk, lclk_f, lclk_d, lclk,
           full.sdc``                                                        pclk
degraded   ``constraints/        ``test_mode`` 0, lclk from ``lclk_d``       cclk, lclk_f, lclk_d, lclk,
           degraded.sdc``                                                    pclk
shift      ``constraints/        ``test_mode`` 1, ``scan_en`` 1              tclk
           shift.sdc``
========== ===================== =========================================== =============================

The setup uncertainty is 3% of the period (30 ps at 1 ns, 60 ps at 2 ns, 300 ps
at 10 ns) and the hold uncertainty 8 ps, at SS (0.63 V, 100 C) with 5% OCV.
Hold is also checked at FF.

The lclk mux
~~~~~~~~~~~~

The lclk root is one level of gating. Three ICG cells (``u_lclk_gate_f``,
``u_lclk_gate_d`` and ``u_lclk_gate_t``) gate ``lclk_f``, ``lclk_d`` and
``tclk``, and their outputs meet in one OR3 (``u_lclk_or``). ``rate_sel`` is
synchronized by flops clocked from ``lclk_f`` and from ``lclk_d``, and the two
enables are cross-coupled, so a gate opens only after the other side has seen
its own gate closed. Each ICG changes its output only on the low phase of its
clock, so lclk shows no phase shorter than half a period of ``lclk_f`` (500 ps).
The switch takes at most three cycles of each clock, 9 ns, inside the 20 ns
that the interface allows. In
shift mode both functional enables are held low and ``u_lclk_gate_t`` passes
``tclk``. The enable flops are clocked through test muxes of their own, off the
lclk path, so they shift like every other flop.

The cclk and pclk ports each pass a test mux (``u_cclk_mux``, ``u_pclk_mux``)
that selects ``tclk`` when ``test_mode`` is 1. The root cells are placed at the
east edge between the ``lclk_f`` and ``lclk_d`` pins, with equal input routes,
so the two modes' insertion delays differ only by the two ICG arcs and the two
OR3 input arcs.

OpenSTA passes no rising edge through an ASAP7 ICG whose enable is held at 1 by
case analysis. The mode files therefore define lclk on the OR3 output from the
selected source and disable the arcs of the other two gates, and leave the
enables unconstrained.

Crossings
~~~~~~~~~

Only synchronizers, Gray counts, the tap FIFO and handshaked register copies
cross between asynchronous clocks. They are constrained by ``set_max_delay
-ignore_clock_latency`` of one period of the faster clock, with
``set_false_path -hold``. No multicycle path is used.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The core's port FIFO and the flit layer are balanced to an insertion delay of
350 ps, with the two lclk modes within 25 ps of each other, and a skew of 80 ps
per domain. The budget at SS is:

======== ========================== ============ ============ ==========
Clock    Root                       Root delay   Tree         Total
======== ========================== ============ ============ ==========
cclk     test mux (AO22)            45 ps        300 ps       345 ps
lclk     ICG and OR3, faster Vt     80 ps        270 ps       350 ps
         allowed
======== ========================== ============ ============ ==========

The macro clock pins are connected to the register tree after it is built, at
or slightly before the mean register arrival, which keeps the macros' 50 ps
input hold from costing many buffers.

Scan
~~~~

Scan replaces every flop by an ``SDFHx*`` cell after synthesis. Chains are
stitched by placement, at most 1,000 flops each, on ``scan_in[15:0]`` and
``scan_out[15:0]``, so the 16 chains hold up to 16,000 flops. No chain ends on
the first stage of a synchronizer. Each chain stays inside one functional
domain while chains of one domain each fit in 16 ports. When they do not, each
domain fills chains of exactly 1,000 flops from its far side, and the flops
left nearest the spine share the last chain with the pclk domain's. The shift
mode clocks every domain from tclk, so a chain across domains is timed and
repaired like any other shift path, and in the functional modes ``scan_en``
holds every scan input off. The RTL has the following flops and chains:

====== ======= ================================================
Domain Flops   Chains
====== ======= ================================================
cclk   9,373   9 of 1,000, and 373 flops in the shared chain
lclk   6,268   6 of 1,000, and 268 flops in the shared chain
pclk   287     287 flops in the shared chain (928 flops in all)
====== ======= ================================================

The 15,928 flops fill 99.55% of what 16 chains of 1,000 can hold, so the flop
count has almost no room left to grow.

Floorplan
---------

The die is a rectangle 1.5 times as tall as wide, fixed at the RTL freeze at
150.120 um by 225.180 um, with the core four rows (1.08 um) inside it, 147.960
um by 223.020 um. It was sized from the frozen netlist: 13,342 um2 of cells
after scan, grown by a tenth through repair, the clock trees and hold buffers,
and 2,809 um2 of macros ``fakeregfile_128x64`` (each 8.36 um by 33.6 um) fill
53% of the core. Utilization is the area of the cells and macros over that of
the core, without well taps, fill and decaps. The outline no longer follows
synthesis, so that the place that a parent floorplan reserves does not move.

The hold-buffer macros stand in two columns of four, east of the middle,
because about two thirds of the logic runs on cclk. The spine between the
columns is centred near x = 73 um. The west column is mirrored so that its pins,
which lie on the macro's west side in R0, face east, and the east column keeps
R0 so its pins face west. The channel of about 25 um between the columns holds
the line write registers and the count synchronizers. Write data from the
splitter and read data to the egress slots, which capture it from the macro
outputs, cross the columns on M5 to M7, which the macros leave free. The two
tracker macros stand at the north of the west region, mirrored about a small
channel that holds the key compare and way select. The registers and reset
logic lie along the south edge. The macros keep a 2 um halo, and the mouths of the channels get
partial placement blockages so that the placer does not choke them.

The cell area per region follows from the cell budget (about 0.18 um2 per cell
after repair):

============ ========== ============= ============= =========
Region       Width      Logic         Cell area     Density
============ ========== ============= ============= =========
West         about 51   splitter,     5,200 um2     about 62%
             um         tracker,
                        synthesizer
Channel      25 um      hold buffer   720 um2       low
                        control
East         about 24   egress        2,500 um2     about 57%
             um
============ ========== ============= ============= =========

The west region is about 51 um by 183 um less the tracker macros and their
halos, about 8,400 um2. With the spine centred instead, the west region's
density would come close to 90%.

Pins and layers
~~~~~~~~~~~~~~~

Core ports are on the west edge, link ports and the tap on the east edge, and
APB, rate select and test ports on the south edge. About 680 pins sit on each
of the west and east edges, ordered by dword, with dword k's sop and eop pins
beside its 32 data bits. They alternate between M4 and M6, about 0.5 um apart on
each layer, which is ten M4 tracks. The south edge has about 130 pins on M5 and
M7. Signals use M1 to M7.

Power grid
~~~~~~~~~~

The cell rails are on M1 and M2. The requirements put the supply straps on M8
and M9, but M8 runs parallel to the rails and cannot take them up. Pairs of M7
straps, 0.544 um wide and 0.544 um apart, therefore stand every 10.8 um and
reach the rails through via stacks at every crossing, so no rail carries its
current further than 5.4 um. They carry supply on a signal layer and take 19 of
the 169 M7 tracks in each 10.8 um (about 11%, counting the spacing to the
nearest signal wire). M8 and M9 straps, 1.6 um wide, stand at the same pitch,
and the M9 straps are the supply pins. The macros' M4
supply pins are reached by M5 straps over each macro, which are tied up to M8 by
stacks of four cut rows, because a stack as tall as the M8 strap leaves an M6
pad taller than the 0.64 um that M6 allows.

The static IR drop limit is 3% per rail, which is 21 mV at the 0.7 V of the
sign-off analysis. Run f1, with every strap 21.6 um apart, read 25.6 mV on VDD
and 25.8 mV on VSS, at the densest flops of the egress and beside the
hold-buffer columns. Halving the pitch halves the current that each strap and
each stack carries.

Sizes and margins
-----------------

Rings
~~~~~

One line a cycle can stream through a ring while the round trip of its counts
fits in the lines it holds. The write count needs one cycle to register and up
to three lclk cycles to cross, the read takes one cycle, and the read count
needs up to three cclk cycles to cross back, so the loop is about eight cycles.
That sets the smallest ring at 8 lines, so SPLIT runs from 8 to 120 and each
ring keeps at least 8. Counts modulo 256 tell a full ring from an empty one
because no ring exceeds 128 lines. The posted ring holds at most 120 x 16 / 3 =
640 posted-ring TLPs (a completion without data has 3 dwords), far below the
half range of the 16-bit stamp. The unsent queue holds entries whose lines are
in the non-posted ring, at most 120, so 128 entries cover it.

Throughput
~~~~~~~~~~

In the workload, seven posted writes of 256 bytes with 4-dword headers (476
dwords) and one read (4 dwords) fill 30 link beats. They need 29.75 posted lines
and one non-posted line, 30.75 line reads, so the link can carry at most
30 / 30.75 = 97.6% of its bytes. The link beats lose the same 0.75 beat per
read. The read leaves at dwords 0 to 3 of the beat after the older write ends,
and the posted line that holds that end is spread over those two beats, which
leaves 12 dwords idle. The goal is 95%.

A core that keeps its TLPs in order stops before a read while ``core_np_avail``
is low. Unless it is full, the posted line in which the older write ends is then
written early with pad dwords, and each such line costs a line write, a line
read and link beats. The write port also sets a floor under these waits,
because it takes 30.75 lines for every 30 beats, so the core must wait 0.75
cycle per read.

The workload and the two throughput cases measure 20 us after 2 us of traffic
from such a core, which is 20,000 lclk cycles at full rate and 10,000 at
degraded rate.

======== =========== ================ ================ ======================
Rate     Throughput  lclk cycles      Core cycles      Core cycles with
                     without a beat   holding a read   ``core_tlp_ready`` low
======== =========== ================ ================ ======================
Full     97.56%      0                0                487
Degraded 96.78%      0                0                10,325
======== =========== ================ ================ ======================

At full rate the workload reaches the bound. ``core_np_avail`` stays high, and
the core waits only at the cycles in which ``core_tlp_ready`` is low for the
write port. At degraded rate the core is twice as fast and waits behind a full
posted ring, and the loss beyond the bound is pad lines written while
``core_tlp_ready`` is low. A core that lets posted TLPs pass a read waiting for
``core_np_avail`` measures the same 97.56% at full rate.

Latency
~~~~~~~

======================================== ============== ====================
Stage                                    Clock          Cycles
======================================== ============== ====================
Splitter (input register, decode, pack,  cclk           4
line register)
Line write and count                     cclk           1
Count synchronizer, with phase           lclk           2 to 3
Egress (choose, read, pack, output)      lclk           4
Total                                                   11 to 12 of 14
======================================== ============== ====================

This leaves two cycles of margin. The latency run measures 12 cycles (run
record of the bench, commit 854783c).

Tracker retire cycle
~~~~~~~~~~~~~~~~~~~~

================================================= ===========
Item                                              SS budget
================================================= ===========
SRAM access, 218 ps with a 10% derate for the     240 ps
typical-only view
Key compare and way select, about eight gates     350 ps
Setup, uncertainty (30 ps) and skew               100 ps
Total                                             690 ps
================================================= ===========

That leaves 310 ps of the 1 ns cycle for wiring between the two tracker macros
and the compare logic, which is why the compare sits in the channel between
them.

Cells
~~~~~

========================================== ===========
Unit at ``HDR_LANES`` 2                    Cells
========================================== ===========
Splitter                                   12,000
Egress                                     14,000
Tracker                                    14,000
Completion synthesizer                     3,000
Hold buffer control and crossings          4,000
Registers                                  2,000
Clocks and resets                          under 1,000
Total in synthesis                         about 50,000
========================================== ===========

The estimate above is the statement of work's. The frozen RTL synthesizes to
93,687 cells (commit 42248b1). The kit has no flip-flop with an enable, so each
of the about 15,000 enabled flops is mapped to a flip-flop and a multiplexer,
and one step of ``HDR_LANES`` moves the total by about 10% (Synthesis size by
``HDR_LANES``, in the run records). ``HDR_LANES`` stays 2, the value that gives
the two TLPs a cycle that the requirements name. Clock gating in synthesis is
not part of this release.

The flow adds hold buffers on the 80 timed inputs of each macro (up to 4,000 if
the macro clocks are not connected early), the clock trees and repair, about
10% of the area.

Verification
------------

The reference model is a transaction-level model in SystemVerilog that the
self-checking top testbench uses as its scoreboard. The testbench is written
from the interface specification. It checks every TLP on ``link_tx`` against
the order rules, every non-posted request for its single outcome, every UR
field, and the registers. Its runs are selected with ``+test=NAME`` and take
under 40 s together. ``tb/run.sh`` builds the design and the testbench with
another ``HDR_LANES`` on request. With ``HDR_LANES`` 1 the cases and trials
that need two starts in one beat are skipped, and the log names each one.

======================== ======================================================================
Run                      What it shows
======================== ======================================================================
workload                 Sustained traffic at full rate, seven posted writes of 256 bytes to
                         one read from a core that keeps its TLPs in order, completions on
                         the tap, flit layer always ready. It prints ``FIGURE
                         link_throughput_pct`` and gives the activity for power.
throughput_full          The workload at full rate, which fails below 95%
throughput_degraded      The workload after a retrain to degraded rate, which fails below 95%
                         per lclk cycle
latency                  Single TLPs of 1 to 9 beats with idle gaps. It prints ``FIGURE
                         latency_cycles``, the largest first-in to first-out time in 1 ns
                         cycles.
rate_switch              Twenty retrains under the workload, each with a rate change while
                         traffic is held. It prints ``FIGURE rate_switches``.
degraded                 The workload at degraded rate
credits_order            Random credit inputs, checked against the order rules
back_to_back_reads       Beats of two reads each, back to back
held_4k_unaligned        A 4 KB write starting at dword 13, held while the link is down, at
                         SPLIT 8
np_shortage              A full non-posted ring with ``link_np_avail`` low, then a posted write
                         whose last beat would start a read
np_margin_set            One read a beat to one tracker set with the link down until
                         ``core_np_avail`` stays low, against the room in the fill queue
np_margin_ring           The same into the 8-line non-posted ring, each read on its own set
np_rate                  Dense 3-dword reads, two or more a beat, with the link down, taken at
                         one a cycle
np_avail_full_rate       ``core_np_avail`` high in every cycle of the workload at full rate
set_conflict             Reads to one set that fill the fill queue while posted writes go on
split_cpl                Split completions that restart the timeout
split_cpl_link_down      Split completions, then the link down past the containment time
cpl_no_data              A configuration write completed without data
cpl_timeout              The timeout window and the UR fields
timeout_wrap             More than 256 requests sent while one stays outstanding
duplicate_key            Two live requests with one key
fill_retire_same_set     A fill and a retire on one set in one cycle, with a stale key in the
                         free way
retire_timeout_race      A completion at the moment of timeout
stale_completion         A late completion for a request answered with UR, whose key a held
                         request uses again
contain_timer            Containment from the timer, release and traffic after it
contain_link_reset       Containment from a link reset in mid-traffic
contain_framing          A framing error with reads outstanding whose completions come later
contain_release_read     Containment and release, then posted writes and a read
contain_fill_queue       A framing error while a fill waits in the fill queue
np_avail_contained       ``core_np_avail`` high in every cycle while contained, also with the UR
                         completions held off
framing_while_sending    A framing error while one held read is being sent and another waits
framing_errors           Each framing fault alone, and FRAMING_COUNT
eop_dword15              A long write ended early by an eop on dword 15 of a beat after 3 to 12
                         full beats, and aborted on ``link_tx`` where it has begun there
timeout_in_framing_clear A sent request whose UR falls due from 11 cycles before to 64 cycles
                         after a stray eop, counted in TIMEOUT_COUNT
drop_after_stray_eop     A posted write that starts after a stray eop and ends in a later beat,
                         counted once in DROP_COUNT
drop_lanes               Posted-ring TLPs in every lane after a stray eop behind the open TLP,
                         the first start or the second start, the last one ending in that beat
                         or a later one, each counted once in DROP_COUNT
full_lanes               Beats of ``HDR_LANES`` four-dword TLPs at dwords 0, 5 and 10 in every
                         mix of classes
tap_overflow             Tap headers faster than cclk drains them
reset_core               A core reset alone in mid-traffic and in the middle of a TLP
reset_link               A link reset alone in mid-traffic and in the middle of a TLP
reset_apb                An APB reset alone in mid-traffic
reset_together           All three resets together from a random state
reset_min_length         Each reset at its minimum length, alone and together, at random
                         phases and in each cycle of a crossing
reset_rings_after_wrap   Each reset alone after more than 256 lines at SPLIT 80
reset_core_order         A core reset, then posted writes and a read
reset_core_no_resend     A core reset with both rings empty after traffic
reset_link_offered       A link reset while the flit layer holds a beat, which must be
                         withdrawn at once
contain_fill_jump        A link reset that discards four queued fills, at a cclk period of
                         1.25 ns, so the fill count jumps at the align
reset_first_access       A transfer on each interface in the first cycle after each reset
apb_registers            Register map, strobes, errors, SPLIT, RELEASE and the counters
split_field              SPLIT writes with the unused bit 7 set
counters_resets          The counters across an APB reset alone and a core reset alone
settings_kept            An APB reset, then a write of one register, with the timeout,
                         containment time and Completer ID checked
status_core_reset        Core resets at 100 phases of the status copy loop, judged by the
                         assertion in ``tru_regs`` that the snapshot holds while pclk takes it
split_open_tlp           ENABLE cleared while a long posted write is open at the core and on
                         ``link_tx``, with SPLIT written
split_held_last_beat     ENABLE cleared and SPLIT written while the beat that ends a posted
                         write waits on ``link_tx``, then the split applied once it is taken
split_after_reset        SPLIT written while enabled, then a core reset or a link reset
reset_overlap            The three resets overlapping for less than their minimum lengths, in
                         two orders at steps of 0.25 ns, then traffic at the split in use
======================== ======================================================================

Models
~~~~~~

The ordering and replay rules are model-checked in Murphi before the egress and
tracker RTL, and ``make model`` runs the models outside CI. The message model
holds the core, both rings, the egress, the link with its credits and
``link_up``, the tap, containment from each cause and the rate switch, with
two posted-ring TLPs and three requests whose tags take two values, rings of
one or two request lines and one tracker set of two ways. Three requests are
the fewest at which a fill waits in the fill queue while both ways are busy.
It runs four times with different budgets of events, so that each run stays
under five minutes, and it leaves out cut-through and abort, packing, a reset
of cclk alone and the second tracker set.
It checks that no TLP is lost, duplicated or reordered, that every request gets
exactly one completion, and that the unit does not deadlock. The pipeline model
follows the tracker cycle by cycle, with its fill queue, unsent queue, retire
read and compare, sweep and flushes, for two ways of one set, four requests
and three keys. It leaves out
data values, TLP sizes beyond one line, timestamps beyond two ticks and the
register copies. The models' sizes, run times and counterexamples are given
with the models, and the rules that the counterexamples forced are rows 19 to
23 of the review table.

Project scripts
~~~~~~~~~~~~~~~

The project's own scripts cover what ``signoff`` does not measure:

* a testbench of the lclk mux that measures every pulse at its output across
  random switch times,
* a scan shift simulation through every chain,
* a four-state Icarus run in which no control output is unknown after reset,
* measures of insertion delay and its match between the lclk modes, skew per
  domain, utilization, aspect ratio, pin sides, macro orientation, SLVT share
  (at most 32% of cells) and chain lengths,
* a floorplan check in CI on the placed design, with a density map by region.

The figures of these runs stand in the table of runs.

RTL freeze
----------

The RTL is frozen at commit 42248b1. Its synthesis gives 93,687 cells and
14,870 flops, and the floorplan sized from it is a die of 150.120 um by
225.180 um with a core of 147.960 um by 223.020 um, which cells and macros fill
to 53.0% once the cells have grown by the planned tenth (48.9% as
synthesized). A later change of the RTL needs a reason from a report, a review
or a failing test.
