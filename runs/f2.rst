f2: second pass to GDS, the frozen RTL
======================================

Run f2 took the frozen RTL (commit 42248b1) from synthesis to GDS with
``make signoff`` in a clean checkout, and then through a whole ``signoff``
run. The flow changed from run f1 as follows, each for a finding of f1:

=================================== ==========================================
Change                              Finding of f1
=================================== ==========================================
M7, M8 and M9 straps every 10.8 um  IR drop 3.65% (VDD) and 3.69% (VSS)
(21.6 before)
Macro stacks from M5 to M8 keep     7 M6.W.2 markers (M6 pads 1.6 um tall)
four rows of cuts
``buffer_ports`` before placement,  80 ports with no buffer, 0.73 ns of slew
buffers for tclk, test_mode and     on the tclk wire to the rate-switch muxes
each clock port
``link_up`` bound counted from the  -366 ps in the degraded mode, because the
port, one cclk period               800 ps input budget counted in the bound
Hold margin 10 ps at global route   -5 ps of hold at FF after routing
ECO stage on the routed database    -39 ps of setup after routing
=================================== ==========================================

The stages up to detailed routing ran at commit 1789e6c, whose flow inputs
are those of the later commits. The first detailed route of this pass, and a
baseline run of commit 4d4c263 beside it, were stopped by the kernel's memory
limit: the router needs up to 35 GB in its last iterations, so two routes (or
a route and an ECO trial) cannot run side by side on this machine. The route
was then run alone from the global-route checkpoint.

Flow figures
------------

Timing in the flow is at SS (setup) and FF (hold), full mode, with estimated
parasitics up to global route and with the platform's extraction rules after
detailed routing.

=============================== ========= ========= ========= =========
Step                            WNS (ps)  TNS (ps)  hold (ps) hold
                                                              buffers
=============================== ========= ========= ========= =========
placement, ideal clocks         0.2       0         -4.5      0
tree, before repair             -73.4               -355.7
tree, after repair              0.1       0         3.6       756
global route, before repair     -75.0     -4,170    2.7
global route, after repair      0.4       0         10.0      134
detailed route, extracted       -65.4     -14,067   -11.0
ECO, threshold swaps            5.0       0         -11.0     0
=============================== ========= ========= ========= =========

Placement held 103,910 cells (51.5% of the core); ``buffer_ports`` added 667
input and 664 output buffers. Global route had no overflow; use by layer was
M2 45%, M3 61%, M4 25%, M5 29%, M6 11% and M7 8%. The closer strap pitch took
about 5% of the M3 and M5 resources.

The extracted timing after detailed routing was 65 ps worse than the
global-route estimate. The worst paths run from the splitter's
``r2_pos_first`` and ``r2_in_cont`` through the slot write selects, where
cells sized on the estimate drive the real loads at high slew::

     5   23.2  292.8  149.4  753.6 ^ _133844_/Y (OR4x1_ASAP7_75t_L)
    16   25.6  170.4  100.4  978.8 ^ _141122_/Y (OR2x2_ASAP7_75t_L)

Clock tree (``make check-clocks``): insertion cclk 337.5 ps, lclk 304.7 ps
(full) and 305.2 ps (degraded), mode match 0.5 ps, spread cclk 46.6 ps, lclk
39.4 ps, pclk 4.9 ps, every register-file clock pin 17 to 106 ps ahead of its
clock's mean, SLVT 0%. The cclk insertion rose by 33 ps from run p4, with the
port buffer and the tclk buffer on the other mux input.

Detailed routing
----------------

The pins one wire wide removed the 258 rect-only markers of f1. The router
went from 45,519 markers to 2 in its 20 iterations (45 minutes at 8 threads,
peak 35 GB). The two left are M3 spacing markers between signal wires and
VSS, next to the via stacks from the M2 rails to the M7 straps::

   violation type: Metal Spacing
   	srcs: net:VSS net:net7027
   	bbox = (6.4080, 19.9970) - (6.4260, 20.0110) on Layer M3

No antenna violation was found.

ECO stage
---------

The first form of the ECO repaired on the extracted parasitics with sizing,
buffering and hold buffers, legalized the new cells with every other cell
locked, and routed the changed nets again. It failed three ways on this
database. Buffering stopped with ``RSZ-0074``, because the global router,
started on a routed database, builds nets from guides that no longer match.
The detailed router then stopped on 15,069 nets with broken guides. A trial
that swapped thresholds only, in the same session, lost the wires of 361
nets, which the global router dropped when it ended, and its GDS failed LVS
with 361 opens.

The stage now has two sessions. ``flow/eco.tcl`` extracts, repairs setup by
threshold swaps alone and writes the list, and ``flow/eco_apply.tcl`` makes
the swaps on the routed database with odb and times the result on the same
wires. RVT and LVT cells share pins and outline, so no wire moves. 140 cells
went from RVT to LVT, and setup went from -65.4 ps to +5.0 ps. The one hold
miss (an input path) needs a buffer and stays open.

Sign-off
--------

``signoff run signoff/tru.toml --record`` gave SIGNOFF FAIL: 22 checks
passed, rtl, drc, lvs and electrical failed, and routing and slack were open
on their pending rows. Every failed item now has a row in ``signoff/pending``.

=============== ======= ====================================================
Check           Result  Figures and cause
=============== ======= ====================================================
bench, gatesim  pass    throughput 96.2%, latency 12 cycles, 20 rate
                        switches; the reset case that failed at gate level
                        in f1 passes after the testbench fix
structure,      pass    63 constant outputs and 84 unread inputs listed,
crossings               809 crossings under 22 entries
slack           open    setup met in every mode: +2.1 ps full, +5.0 ps
                        degraded at SS; hold -7.4 ps at FF on one input
                        path, and -65 ps in shift mode on 257 paths into
                        synchronizer first stages
ir              pass    1.42% on VDD, 1.38% on VSS (3.65% and 3.69% in f1)
power           pass    111.3 mW on the workload at TT
clocks          pass    clock slew 48 ps at TT
electrical      fail    port buffers pass; 112 pins over the slew limit at
                        SS, worst 0.62 ns on ``test_mode_n``, which one
                        INVx1 beside the test_mode pin drives across the die
rtl             fail    4,705 registers not proved equal to the RTL, while
                        equiv passes; not diagnosed
routing, drc,   fail    see below
lvs
=============== ======= ====================================================

The routing check found 21,268 M2 minimum-area and about 14,000 corner
spacing markers on M2 to M6, the deck found 18,092 V1 enclosure and 2,493
corner spacing markers, and LVS found 26 short M2 pieces missing from the GDS,
where the router itself had left 2 markers. The cause is the ECO's timing
extraction: OpenRCX re-encodes each wire in the database (net ``_065712_``
held 703 wire entries before ``extract_parasitics`` and 323 after), and the
database was written after it, without the router's patches. Commit 5545b13
writes the database before the extraction. LVS found no short and no open.

The own checks after the run: ``check-clocks`` and ``check-clocks-final``
pass. The floorplan check on the final database fails two items. It counts
the fill in the utilization (93.4%), and it names
``u_clocks.u_switch_reset_sync_degraded.sync_stage1`` as the end of chain 9,
while the stitch report gives ``u_egress.p_line[3][305]`` and crossings
passes; the output port buffer on ``scan_out`` is the likely cause, not yet
checked. The scan shift run on the final netlist passes (14,870 flops on
16 chains, each shifted through with its expected inversion), and so does the
lclk mux testbench. The four-state run fails as listed (``RINGS_EMPTY``
unknown).

Run f3
------

Run f3 made the ECO again with commit 5545b13 (the database written before
the timing extraction), from run f2's detailed route, then fill, GDS and a
whole ``signoff --record`` run. The GDS stream gave no warning, and the layout
checks came back to the router's result: LVS and the deck found nothing to
judge beyond stock blocks' rules, and the routing check found the router's 2
M3 spacing markers. Every other figure equals run f2's. The verdict was
SIGNOFF FAIL only because the pending rows for drc and lvs had nothing left
under them; with those rows removed, every remaining miss (routing, slack,
electrical, rtl) is open on its row. The own checks gave the same results as
in run f2.
