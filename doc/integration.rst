Integration notes
=================

The transaction rescue unit (``tru``) is delivered as one hard block in ASAP7,
150.12 um wide and 225.18 um tall, with core ports on the west edge, link ports
on the east edge, and registers, rate select and test ports on the south edge.
It is placed between the switch core's port FIFO and the flit layer of one x8
port, and the chip holds 32 of them. The behaviour at the ports is given in the
interface specification (Interface of the transaction rescue unit), and the
floorplan and clocking in the specification (Transaction rescue unit).

Pins
----

Every signal pin is one wire wide, centred on a track of its layer at the die
edge, and the pins of an edge alternate between two layers, so that each
layer's pitch is twice the spacing below. Pins are spread evenly along the
core's span of their edge (147.96 um on the south edge, 223.02 um on the west
and east edges).

====== ======= ====== =============== ==================================================
Edge   Layers  Pins   Spacing         Order (south to north, or west to east)
====== ======= ====== =============== ==================================================
west   M4, M6  679    0.328 um        ``core_tlp`` dwords 0 to 7 (32 data bits, then
                                      ``sop`` and ``eop`` of the dword), ``cclk``,
                                      ``rst_core_n``, dwords 8 to 15,
                                      ``core_tlp_valid``, ``core_tlp_ready``,
                                      ``core_np_avail``, ``core_cpl_data[0:127]``,
                                      ``core_cpl_valid``, ``core_cpl_ready``
east   M4, M6  683    0.326 um        ``link_tx`` dwords 0 to 7, ``lclk_f``,
                                      ``rst_link_n``, ``lclk_d``, dwords 8 to 15,
                                      ``link_tx_valid``, ``link_tx_ready``,
                                      ``link_tx_abort``, ``link_p_avail``,
                                      ``link_np_avail``, ``link_cpl_avail``,
                                      ``link_up``, ``tap_valid``, ``tap_hdr[0:127]``
south  M5, M7  126    1.165 um        ``scan_in[0:15]``, ``tclk``, ``test_mode``,
                                      ``scan_en``, the APB inputs and outputs,
                                      ``pclk``, ``rst_apb_n``, ``rate_sel``,
                                      ``scan_out[0:15]``
====== ======= ====== =============== ==================================================

The spacings are means, since each pin lies on a track of its layer (0.316 to
0.340 um on the west and east edges, 1.148 to 1.172 um on the south edge). The
exact positions are those of the abstract (``views/tru.lef``).

The block is placed in R0, with its origin on a grid of 1.728 um in x and
8.64 um in y. That grid keeps every pin on its layer's track and the block's
rows in step with the chip's. A mirrored or rotated copy moves the pin edges.

Clocks
------

========== =========== ===================================================== ==============
Clock      Frequency   Source and relation                                   Insertion
========== =========== ===================================================== ==============
cclk       1.0 GHz     Switch core PLL, asynchronous to the others           350 ps
lclk_f     1.0 GHz     PHY at 64 GT/s                                        350 ps
lclk_d     500 MHz     PHY at 32 GT/s, rising edges aligned with every       350 ps, within
                       other rising edge of lclk_f                           25 ps of lclk_f
pclk       100 MHz     APB, asynchronous                                     not balanced
tclk       100 MHz     Scan shift                                            not balanced
========== =========== ===================================================== ==============

The core's port FIFO and the flit layer are balanced to the insertion figures
above, which are the limits at SS from the block's clock pin to its registers.
Run f18's final database, measured on its extraction at SS (``make
check-clocks-final``), gives the means below. The FF corner was not measured.

========================= =========== =========== ===========
Clock                     Mean        Earliest    Latest
========================= =========== =========== ===========
cclk                      333.7 ps    310.3 ps    362.0 ps
lclk, full (lclk_f)       296.1 ps    275.5 ps    340.4 ps
lclk, degraded (lclk_d)   296.8 ps    276.3 ps    341.2 ps
pclk                      179.1 ps    175.5 ps    182.8 ps
========================= =========== =========== ===========

The two link modes differ by 0.7 ps. For lclk the
figure includes the unit's clock mux, and the two link clocks are matched
within 25 ps so that the flit layer needs one balance for both rates. The skew
inside each domain is at most 80 ps. Both link clocks must run while
``rst_link_n`` is asserted, whenever the link domain is out of reset, and during
every rate switch.

``rate_sel`` comes from the link state machine and is synchronized inside the
block. It may change only while traffic is held, as the interface
specification states under Rate switching, and the flit layer must move to the
same clock in that window. ``test_mode`` is static. It is 0 in functional
operation and 1 during scan, when ``tclk`` clocks every register.

Resets
------

``rst_core_n``, ``rst_link_n`` and ``rst_apb_n`` are active low and
asynchronous, and each is synchronized in its own domain. Each must be held for
at least 16 cycles of its domain's clock at the slowest period, with that clock
running, and ``rst_link_n`` with both link clocks running.

========== ======== =============================================================
Reset      Minimum  Source
========== ======== =============================================================
rst_core_n 16 ns    The switch core's reset
rst_link_n 32 ns    The link reset shared with the flit layer, which must discard
                    a TLP cut off by it
rst_apb_n  160 ns   The APB reset
========== ======== =============================================================

The resets may be asserted and released in any order and alone. At power-up the
three are asserted together.

Port timing
-----------

The ports are timed in the two functional modes. Each input is assumed to be
driven by a ``BUFx2_ASAP7_75t_R``. Budgets count from the mean clock arrival
at the registers of the port's domain, on the block's side and on the chip's,
so a chip that balances its registers to the insertion figures above meets the
block with the budgets below. The minimum input and output delays are 0 ps.

================== ============ ============== ============== =========
Ports              Clock        Input delay    Output delay   Load
================== ============ ============== ============== =========
``core_*``         cclk         500 ps         450 ps         10 fF
``link_*``,        lclk_f       400 ps (40%)   400 ps (40%)   4 fF
``tap_*`` in full
mode
``link_*``,        lclk_d       800 ps (40%)   800 ps (40%)   4 fF
``tap_*`` in
degraded mode
``apb_*``          pclk         4 ns           4 ns           4 fF
``scan_*``         tclk, shift  4 ns           4 ns           4 fF
                   mode only
================== ============ ============== ============== =========

The core-side budget reflects the distance to the crossbar, and the link-side
budget an abutting flit layer. In degraded mode the link ports are timed to
``lclk_d``, the clock that the flit layer runs on at that rate. Each clock
carries an uncertainty of 3% of its period for setup and 8 ps for hold, and
every path a derate of 5% (10% on the register file's arcs, whose view is
typical only).

``rate_sel``, ``test_mode`` and the resets are asynchronous or static and have
no budget. Inside the block their wires to the synchronizers are held to 1 ns.
``link_up`` is also sampled in cclk, through a synchronizer. The chip meets it
with the lclk input budget alone, and inside the block the path from the port
to that synchronizer is held to one cclk period plus that budget (1.4 ns in
full mode, 1.8 ns in degraded mode). Outside shift mode ``scan_en`` and ``scan_in`` are
held static by the chip, and the block holds their wires and those of
``scan_out`` to 10 ns. Two outputs depend combinationally on inputs, as the
interface specification states: the link beat markers on ``rst_link_n``, and
``apb_pslverr`` on ``apb_psel`` and ``apb_penable``.

The flit layer must allow for TLPs that start in the four lclk cycles after it
lowers ``link_p_avail``, ``link_np_avail`` or ``link_cpl_avail``, take every
beat of a started TLP, and nullify a TLP that ends with ``link_tx_abort``. The
core must start non-posted TLPs only in beats accepted while ``core_np_avail``
is high.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide on a pitch of 10.8 um,
with VDD and VSS alternating (VSS from x = 5.68 um, VDD from x = 8.88 um), each
running from y = 1.071 um to 224.109 um. The M8 straps below them are inside the
block and are no pins. M9 is blocked around the straps, so the chip reaches
them from its pad layer through V9. In the parent netlist VDD and VSS are left
out of the instance and joined by global connection, because the timing models
list them as plain inputs.

The block's static IR drop is limited to 3% per rail at 0.63 V, assuming
1.2 mW per macro, and the drops of the block and the chip add at the straps.
Run f18 measured 1.44% on VDD and 1.39% on VSS inside the block, fed at every
strap, at a power of 117.4 mW on the workload at the typical corner. The
chip grid must hold its drop at the straps within the chip's limit less the
block's share. Signals inside the block use M1 to M7.

Scan
----

Scan shift runs on ``tclk`` at 100 MHz with ``test_mode`` and ``scan_en`` at
1. The 16 chains run from ``scan_in[k]`` to ``scan_out[k]``, each holding flops
of one clock tree only, at most 1,000 of them (1,000 in run f18, 15,928 scan flops
in all). The kit's scan flop has only an inverting output, so a chain inverts
where its number of flops is odd (``make scan-shift`` prints the sense of each
chain). No chain ends on a synchronizer's first stage.

Known misses
------------

The figures of this document are those of run f18, whose views are in
``views/``. Run f18 holds the mended RTL and is not a release: its release
run ended SIGNOFF FAIL because the final database fills 55.3% of the core,
above the 55% that the project's floorplan check allows around the outline's
53%, and every timing, clock, electrical, IR, DRC, LVS and routing check
passed. The outline, the pins and the abstract are release 1.4's, so the
place that a parent reserves does not change. Release 1.4 (run f14) is the
last release that passed the release run; its RTL has faults that the head
mends (README, Status). The last scan chain holds flops of all three clock
trees (Transaction rescue unit, Scan). The size of 101,291 cells against the
statement of work's estimate of about 50,000 stands in ``signoff/pending``
with its cause. It has no effect at integration beyond the block's power and
outline, which are given above.

The parent-level trial (``make handoff-parent``) repairs the parent's own
nets and paths after placement, as a top does. On the views of runs f10,
f12, f14 and f18 no path of the trial misses in any mode or corner (review row 31). Before that
repair, the parent's own paths from its unbuffered input pins to its flops
missed setup by up to 40.2 ps; they held no path of the block.

Views
-----

``make handoff`` builds the views from the final database into
``build/tru/handoff/``. A clone holds no database, so in a clone the target
first runs ``make final``, which takes about four hours and up to 43 GB. A
clone alone gives the committed abstract, timing models and resolved
constraints, and the link-side ports and shift-mode hold can be timed on the
netlist and SPEF only after ``make handoff``. ``make views`` copies the abstract, the timing models
and the constraints into ``views/``, where they are committed, together with
``views/manifest.txt``, which gives the size and SHA-256 of every file of the
hand-off. The GDS, the netlists and the parasitics are not committed. The
sign-off compares each committed view with the one built in its run.

======================== ==========================================================
File                     Contents
======================== ==========================================================
``tru.gds``              Routed layout with fill. The register file cells are
                         empty, because the kit ships only their abstract.
``tru_lvs.v``            Routed netlist with supply pins, fill and taps, for LVS
``tru.v``                Routed netlist without supply pins or physical cells, for
                         simulation and timing
``tru_ss.spef``,         Parasitics extracted from the routed layout with the kit's
``tru_ff.spef``          rules and via resistances, as the sign-off extracts them.
                         The kit has one set of rules, so both files hold the same
                         extraction.
``tru.lef``              Abstract: the outline, each signal pin as placed on its
                         edge (M4 and M6 on the west and east edges, M5 and M7 on
                         the south edge), VDD and VSS on the M9 straps, and each
                         layer that holds a shape blocked over the whole block
``tru_full_ss.lib``,     Timing models of the full and the degraded mode at SS and
``tru_full_ff.lib``,     FF
``tru_degraded_ss.lib``,
``tru_degraded_ff.lib``
``tru_full_ss.sdc``,     The mode constraints below with every figure resolved,
``tru_full_ff.sdc``,     in ps and fF, one file for each mode and corner
``tru_degraded_ss.sdc``,
``tru_degraded_ff.sdc``,
``tru_shift_ss.sdc``,
``tru_shift_ff.sdc``
======================== ==========================================================

The port budgets of the mode constraints are measured from the register that
lies nearest the mean clock arrival of its domain, and the resolved files name
its clock pin as the reference pin of each input and output delay. That
register depends on the corner, so each corner has its own resolved file,
written in a session that holds that corner alone, as the sign-off times it.
``make check-handoff`` times the block with the mode file and with its resolved
copy in every mode at both corners, and the worst setup and hold slack of each
capture clock must agree within 0.5 ps. On run f18's database the largest
difference was under 0.01 ps.

The timing models are written from the resolved constraints without their
driving cells, because the model writer would count the clock port's driver
into every arc. The chip adds its own drivers. Each model is written in a
session that holds its corner alone. The area that the models give is the
model writer's count of the block's cells, not the outline.

Each clock-to-output and input-to-output arc holds the latest delay, and a
second arc between the same pins holds the earliest. Both run over the
transition at the input or clock port and the load, because the model writer
times its arcs with no transition at the port, which made them up to 5.6 ps
fast at SS behind a BUFx2. The arcs of ``rst_link_n``, whose paths are false,
keep the model writer's tables and have no second arc. The second arc carries
``sdf_cond : "1'b1"``, because OpenSTA otherwise gives it the tables of the
first. A tool that reads the models must keep both arcs and take the larger for
setup and the smaller for hold, as OpenSTA does. The setup and hold arcs of the
inputs are tables of the input's and the clock pin's transition. ``make
check-model`` compares each model in a small parent with the flat block and its
SPEF, and every group of ports must agree within 5 ps in setup and hold. On run
f18's database the largest difference was 3.14 ps in setup and 2.56 ps in
hold.

The two functional models differ only in their link-side arcs, which are
related to ``lclk_f`` in the full model and to ``lclk_d`` in the degraded one.
There is no shift-mode model, so shift-mode timing at the chip uses the
netlist, the SPEF and ``tru_shift_ss.sdc`` or ``tru_shift_ff.sdc``. The models list VDD and VSS as plain
inputs. Outputs that are constant in function have no arc (56 bits of
``core_cpl_data`` and the ID bits of ``apb_prdata``), and neither do the scan
ports, which are static outside shift mode. ``rate_sel`` and the resets carry
setup arcs to their synchronizers, which the chip need not meet, since their
only bound is the block's own 1 ns.

The resolved constraints apply to the block's netlist and SPEF, not to a chip
that instances the abstract: they name the block's internal pins as reference
pins and define lclk as a clock generated inside the block.

The abstract blocks every layer from the die's south edge to 224.127 um, which
covers every shape of the block. The strip of 1.053 um above it, at the north
edge, holds no shape and is left open.

The model writer leaves out set_timing_derate, so the 5% derates (10% on the
register file) are read as scaled copies of the Liberty delay tables and of the
SPEF resistances, late ones for the latest and early ones for the earliest
paths. The arcs therefore hold the derates, and the chip must not derate the
block's instance again. A chip whose constraints derate every cell sets the
block's instances back to 1.0, as the parent-level trial does::

    set_timing_derate -early 1.0 -cell_delay [get_cells {u_port0 u_port1}]
    set_timing_derate -late 1.0 -cell_delay [get_cells {u_port0 u_port1}]

Derated twice, the clock-to-output arcs of the link outputs read 5% (about
27 ps) late at SS, and the trial's straight-through copy missed its link
output budget by 6.6 ps where it meets it with 36.4 ps once derated once
(views of run f9, trial at commit 75999e6). lclk is a generated clock inside the block, which would
get no arcs, so the model session times the selected source (``lclk_f`` or
``lclk_d``) through the mux in its place. The link-side arcs are related to that
port, and its insertion delay includes the mux. Timed flat, the block credits
its link inputs with the common part of the path from the link clock ports
through the mux (12.3 ps at SS on a global-route trial), which a model cannot
carry, so the models read the link inputs that much pessimistic. The model
check gives the parent's link input budgets that credit before it compares.

Note that M8 and M9 are blocked whole as well, the M9 supply pins included,
because every layer that holds a shape is blocked. The chip's grid reaches the
block through those pins.

========== ============================= ==================================================
Mode       Constraints                   Use
========== ============================= ==================================================
full       ``constraints/full.sdc``      Functional at 64 GT/s, lclk from ``lclk_f``
degraded   ``constraints/degraded.sdc``  Functional at 32 GT/s, lclk from ``lclk_d``
shift      ``constraints/shift.sdc``     Scan shift on ``tclk``, 16 chains of at most
                                         1,000 flops on ``scan_in`` and ``scan_out``
========== ============================= ==================================================

Paths between asynchronous clocks are constrained with ``set_max_delay
-ignore_clock_latency`` of one period of the faster clock and
``set_false_path -hold``. The mode files hold no blanket false path, and each
exception they hold carries its reason beside it.
