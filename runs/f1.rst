f1: first pass through the clock tree, routing and GDS
======================================================

Run f1 took the p3 placement (RTL of commit e2b2a9a, 111,171 cells) through
``flow/cts.tcl``, ``flow/groute.tcl``, ``flow/droute.tcl`` and
``flow/finish.tcl`` as they stand at commit 0961cb4 (clock tree), f2aa465
(global route), 53b28a0 (detailed route) and c1593bf (fill), and then through
a whole ``signoff`` run. The flow scripts were written for this pass, so the
run also decided several of their settings. Timing in the flow is read at
SS and FF with 5% derates and estimated parasitics, on the main mode (full
rate) only.

Clock tree
----------

The first tree missed both targets by far. Arrivals at SS, from the first
tree's database:

=============== ============================ ============================
Domain          first tree (ps)              final tree (ps)
=============== ============================ ============================
cclk            381 to 519, most near 400    286 to 328, mean 301
lclk            523 to 599 (egress), mean    282 to 321, mean 299
                542
=============== ============================ ============================

The lclk path showed the cause at once::

   1    1.2   10.6   23.4   82.4 ^ delaybuf_1_lclk_f/Y (BUFx12_ASAP7_75t_L)
   ...
   1    1.3   10.6   23.4  176.0 ^ delaybuf_5_lclk_f/Y (BUFx12_ASAP7_75t_L)
   1    2.2   11.5   24.0  200.1 ^ clkbuf_1_1__f_lclk_f/Y (BUFx12_ASAP7_75t_L)
   1    0.8    9.2   17.1  217.2 ^ u_clocks.u_lclk_gate_f.u_cell/GCLK (ICGx2_ASAP7_75t_L)

The tree builder treats ``lclk_f`` as one clock with two sinks, the rate-switch
logic and the gate, and balanced the few switch flops against the whole lclk
tree by six delay buffers ahead of the gate. ``-delay_buffer_derate 0`` did not
stop it, so the stage now takes every buffer off the ``lclk_f`` and ``lclk_d``
nets after the tree is built. The gates and the switch logic stand beside the
pins, so the nets are short.

The cclk path had 73 ps on the wire from the ``cclk`` pin to the test mux,
which placement had put 100 um away, and the weak mux then drove the trunk to
the tree's root. The muxes now stand at their pins with a BUFx16f after each.
The macro clock pins, first hung straight on a leaf's input net, loaded one net
with 116 fF and made its leaves 145 ps slow. Each pin now has a buffer of its
own. The root cells take larger LVT masters (OR3x4, ICGx2, AO22x2).

``make check-clocks`` on the f1 tree gave:

=============================== ============ ========= ========
Item                            Figure       Target    Result
=============================== ============ ========= ========
insertion cclk (mean)           301.2 ps     350 ps    pass
insertion lclk, full            299.2 ps     350 ps    pass
insertion lclk, degraded        299.0 ps     350 ps    pass
lclk mode match                 0.2 ps       25 ps     pass
spread cclk, lclk, pclk         42, 39, 7 ps 80 ps     pass
SLVT share                      0%           32%       pass
register-file clock pins        9 of 20 up   at or     fail
                                to 16.7 ps   before
                                late         the mean
=============================== ============ ========= ========

The pin miss came from the pin's own buffer, which takes the place of the
leaf buffer, so the pin arrived with the registers under its branch rather
than ahead of them. Commit f65bfd4 hangs the pin one level higher. That is
not in f1.

Timing through the flow
-----------------------

=============================== ========= ========= ========= =========
Step                            WNS (ps)  TNS (ps)  hold (ps) hold
                                                              buffers
=============================== ========= ========= ========= =========
placement, ideal clocks (p3)    -14.2     -76       -7.9      0
tree, before repair             -145.2              -75.2
tree, after repair              -0.9      -3.5      3.6       1,089
global route, before repair     -66.3     -11,042   -1.2
global route, after repair      -5.3      -6.4      4.0       138
=============================== ========= ========= ========= =========

The first global route stopped with ``GRT-0229`` (an edge usage of 65535)
while ``repair_timing`` ran with the incremental router open. Repairs now come
first and the incremental window only legalizes and routes the new cells, as
in the stock flow. Global route had no overflow. Use by layer:

=========== ====== ====== ====== ====== ====== ======
Layer       M2     M3     M4     M5     M6     M7
=========== ====== ====== ====== ====== ====== ======
used        43%    56%    20%    24%    7%     2%
=========== ====== ====== ====== ====== ====== ======

Detailed route
--------------

The first detailed route, with up to 64 iterations, fell from 35,888 markers
to 274 by its 11th iteration and then by only a few an iteration, at about
two minutes each (267 at the 19th). It was stopped, and the stage now ends
after 20 iterations.

The second run ended after 20 iterations with 267 markers: 258 rect-only
markers on M5, M6 and M7, 7 spacing markers and 2 shorts on M3::

   Viol/Layer          M3     M5     M6     M7
   Metal Spacing        6      1      0      0
   Rect Only            0     90      6    162
   Short                2      0      0      0

Every rect-only marker lies where a wire meets a pin, for example
``net:apb_paddr[2] bbox = (31.3440, 0.0760) - (31.3680, 0.1240) on Layer M5``.
The pins were 0.1 um squares, wider than any wire of their layers, so the
joint of pin and wire is not a rectangle. Commit 657b3ac makes each pin one
wire wide on its track. The M3 markers are signal wires against VDD and VSS
next to the stacked vias that join the M2 rails to the M7 straps; they were
not diagnosed further. No antenna violation was found (ASAP7 has no antenna
rules). Fill placed 531,586 fillers and the GDS streamed with the register
files as empty cells.

Sign-off
--------

``signoff run signoff/tru.toml`` ran whole on the f1 database and GDS. The
checks that failed, with their first lines:

============ ==============================================================
Check        Result
============ ==============================================================
structure    63 constant outputs and 84 unread inputs not listed under
             ``[[allow]]``
crossings    809 crossings in 55 groups with no ``[[crossing]]`` entry
gatesim      ``test=resets`` fails on the synthesized (seeds 2 and 3) and
             final (seed 3) netlists: ``core_tlp_ready still low 1200 cycles
             after the core reset`` after a reset of all domains together in
             mid-traffic
lvs          1 short, VDD to ``_087773_`` and ``_087897_``
drc          M5.AUX.3 (14), M6.AUX.3 (4) and M7.AUX.3 (32) bends at pins,
             M6.W.2 (7), V7.M7.EN.1 (3)
electrical   22 pins over 0.32 ns of slew at SS, worst 0.73 ns at the tclk
             inputs of the rate-switch clock muxes; 80 ports with no buffer
slack        full mode setup -39 ps at SS (56 endpoints); degraded mode setup
             -366 ps from ``link_up`` to its cclk synchronizer; hold -5 ps at
             FF on 10 scan paths; shift mode hold -129 ps at SS from
             ``scan_in`` to the first flop of the chains
rtl          9 outputs, 5,563 registers and 114 macro inputs of the final
             netlist not proved equal to the RTL, while ``equiv`` passed
routing      the router's markers again (258 rect-only at the pins, 7
             spacing), and 2 shorts to VDD on M3
clocks       clock slew 75.6 ps at TT against 60 ps on 7 of 17,808 clock pins
ir           static drop 3.65% on VDD and 3.69% on VSS against 3%
record       no recorded run in ``runs/signoff.csv``
============ ==============================================================

The verdict::

   SIGNOFF FAIL tru (not signed off): 17 passed; failed: gatesim, rtl, structure, crossings,
   routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

The whole run took about 46 minutes at ``-j 8``, most of it in the timing
audits of the three modes at SS.

Passed: lock, design, size, bench, coverage, mutants, equiv, placement,
macros, grid, parasitics, corners, power (115 mW), exceptions, constrained,
sdc and goals. The full-mode setup miss is in the
splitter (``open_posted`` to ``r3_packed``), 34 ps worse than the flow's last
estimate at global route. The degraded-mode miss comes from the constraints:
``link_up`` carries the link ports' input delay of 40% of the lclk period,
which in the degraded mode is 800 ps and counts inside the 1 ns bound of the
crossing to cclk. The shift-mode hold miss comes from the flow's SDC, which
took no hold on the scan ports, so the flow repaired none. Commit f617c2c
keeps the hold of ``scan_in`` checked, which has not been through a routed
run yet. The same commit cut ``link_up``'s path into cclk at its
synchronizer, but ``signoff run --early`` then failed the constrained check
(``lclk to cclk: no bound on the paths to
u_contain.u_link_up_sync.sync_stage1``), so the cut was taken out again and
the degraded-mode miss stays open. The tclk wire to
the rate-switch muxes, which the clock tree stage moved to the east edge, has
no buffer. The IR drop follows from the grid's pitch: straps and via stacks
stand 21.6 um apart, so the M1 and M2 rails carry the current up to 10.8 um.
The gate-level reset failure does not occur in the RTL run of the
same bench; the synthesized netlist of the frozen RTL fails the same case at seed 2, and its
cause was not found in this pass. Every miss stands in ``signoff/pending``.
