f5 and f6: shift-mode hold at the ports, and flops kept apart in synthesis
==========================================================================

Runs f5 and f6 were made on a new machine, from empty build folders, each in a
clean clone. Run f5 took the flow of commit 371cd4f (with the bench of commit
d741194) to detailed routing. Run f6 took commit e7e56d5, whose synthesis keeps
flops with equal next states apart, from synthesis through the first two ECO
rounds. The last ECO round, fill, GDS, the hand-off views and a whole
``signoff`` run followed at commit 00d6ee8, whose flow differs only in the ECO
route's retry. The flow changed from run f4 as follows.

==================================== =============================================
Change                               Finding of f4
==================================== =============================================
Shift-mode hold repair covers the    -82 ps at SS on ``scan_in`` into lclk chains
port paths as well as the paths      and on ``tap_hdr``, -12.6 ps at FF on 15
between clock trees                  outputs (``apb_prdata[4]``)
ECO order: full mode, shift-mode     The shift round found nothing in scope, and
hold, then full mode by sizing       port buffers would cost full-mode setup
alone
ECO route up to 40 iterations        An M3 short to VSS left by the ECO's route
                                     after 20
Flops with equal next states kept    4 outputs, 1,925 registers and 114 macro
apart in synthesis (run f6 only)     inputs not proved equal to the RTL
==================================== =============================================

Shift-mode hold at the ports
----------------------------

The port budgets of the shift mode count from the mean tclk arrival over all
registers (the lclk tree arrives later than the mean, the pclk tree earlier),
so ``scan_in`` and tap inputs into lclk flops and the outputs of pclk flops
miss hold in that mode alone. The shift-mode repair after the clock tree now
repairs them too, and leaves only the paths inside one tree to the full mode.
In run f5 it inserted 1,881 hold buffers (1,332 in run f4). The full mode then
read -583.8 ps at global route before repair, on port paths that the new
buffers had lengthened, and +11.1 ps after it, with hold at +10.6 ps and no
overflow. Run f5's detailed route ended with no marker after 12 iterations
(65.5 minutes at eight threads, peak 36.7 GB).

Flops kept apart
----------------

Synthesis merged 13 flops with equal next states: the ID bits of the APB read
data, the top bits of the Gray and binary ring counts, and the tracker's
``fill_used[0]`` into ``fill_free[0]``. The rtl check then left every register
that reads ``fill_used`` unproved, since ``fill_go`` reads it beside the
tracker's state machine, which synthesis keeps binary. A module of 45 lines
with one binary state machine and one merged flop fails the check in the same
way, and passes with either kept apart. With every flop kept apart
(``setattr -set keep`` on the flops before generic synthesis), the check proved
all 711 outputs, 14,880 registers and 1,460 macro inputs of the synthesized
netlist, for 13 more flops and 41 fewer cells (94,107). Run f5 was stopped
after its detailed route, so that run f6 could take the router.

Run f6
------

Timing in the flow is at SS (setup) and FF (hold), full mode, with estimated
parasitics up to global route and with the platform's extraction rules after
detailed routing.

=============================== ========= ========= ========= =========
Step                            WNS (ps)  TNS (ps)  hold (ps) hold
                                                              buffers
=============================== ========= ========= ========= =========
Placement (104,537 cells,       +6.5      0         -7.4
51.7%)
Clock tree, full mode           +15.0     0         +3.9      952
Clock tree, shift mode                              +19.6     1,792
Global route                    -1.2      -3.4      +11.3     3
Detailed route, extracted       -55.6     -4,386.7  +1.5
ECO round 1, full mode (72      n/a       n/a       -3.4
cells, 152 nets routed)                             (shift)
ECO round 2, shift-mode hold    -163.9    -26,652.1 +6.9      3
(3 cells, 6 nets routed)
ECO round 3, full mode by       +17.9     0         +9.6
sizing (52 cells changed,
215 resized or swapped)
=============================== ========= ========= ========= =========

Global route had no overflow (M2 45.5%, M3 60.3%, M4 24.8%, M5 31.4%, M6
10.9%, M7 7.3%). Detailed routing took 56 minutes at eight threads with a peak
of 31.9 GB, and ended with one M3 spacing marker between VSS and a signal at
(17.208, 185.729) um, beside a supply via stack; the first ECO round's route
cleared it.

Before the shift-mode round, shift-mode hold read -3.4 ps at FF on ``tap_hdr``
into the tap FIFO's storage. The round put a hold buffer on the output of the
OR4 that decodes ``tap_hdr[29]`` for 35 storage flops, and the full mode then
read -163.9 ps at SS on those paths (``tap_hdr[29]`` to
``u_tap_fifo.storage[4][14]``). The last round took that back by sizing alone
(215 cells resized or swapped). Its route first stopped on DRT-1231, on a scan
input whose error text named no pin, so the retry found no net to reroute. The
retry now reads the pins from the router's output, and the round was run again
from the shift round's database with the recipe's commands (commit 00d6ee8).

After the last round the flow's extraction read, in every mode, no
``check_setup`` warning and no slew, capacitance or fanout violator:

========= ============ ============ =========================
Mode      Setup (ps)   Hold (ps)    Electrical violators
========= ============ ============ =========================
full      +17.9        +9.6         0
degraded  +17.9        +9.6         0
shift     +1,380.4     +5.3         0
========= ============ ============ =========================

The last round's route kept 215 markers to its 40th iteration (98 shorts, 79
end-of-line keep-outs, 19 metal spacings, 17 end-of-line spacings and 2 cut
spacings), on 112 signal nets beside the cells that it had resized. The first
round had routed clean. ``flow/eco_drc.tcl`` destroys the wires of every net in
a marker and routes them again; on a copy of run f6's database it
cleared all 215 markers in one round (26 minutes at four threads, peak
17.7 GB), and it is now the last step of the ECO stage. The timing and the
sign-off checks of that repaired copy were not run.

Sign-off
--------

The whole ``signoff run signoff/tru.toml -j 10 --record`` took 40 minutes and
ended with SIGNOFF FAIL: 25 checks passed; rtl, lvs, slack and routing failed
only because nothing failed any more under their pending rows, which are
removed since, and faults stayed open on the timing-model row. Against the
current pending list the same figures give SIGNOFF OPEN. ``runs/signoff.csv``
holds its figures.

================================= ==================================================
Check                             Run f6
================================= ==================================================
slack, every mode                 met at SS and FF; setup +17.9 ps, hold +9.6 ps
                                  (full and degraded); shift-mode hold and output
                                  hold met
rtl                               every output, register and macro input proved
                                  equal to the RTL (scan_out not compared)
lvs, routing, drc                 pass; the router's 215 markers are not found
electrical                        every pin within its limits
ir                                1.42% on VDD (9.93 mV), 1.39% on VSS
power                             111.8 mW on the workload
bench, coverage, mutants,         pass (throughput 96.2%, latency 12 cycles, 20
gatesim                           rate switches; mutant survivors 16 and 26)
faults                            open: ``model_corner_swapped`` cannot fail a
                                  check that already fails (``check_model``)
================================= ==================================================

The worst paths as the flow's extraction read them after the ECO:

- setup, full and degraded modes at SS: +17.9 ps
- hold, full and degraded modes at FF: +9.6 ps
- hold, shift mode at FF: +5.3 ps

The project's own checks on the final database (``make check-floorplan-final``,
``check-clocks-final``, ``scan-shift``, ``four-state-netlist``,
``lclk-mux-routed``, ``bench-netlist``, ``check-abstract``, ``check-handoff``
and ``check-model``):

================================ ==============================================
Check                            Run f6
================================ ==============================================
Floorplan                        12 passed, utilization 52.5% of the core
                                 without taps and fill
Clock targets on the extraction  39 passed: insertion cclk 325.2 ps, lclk
                                 290.6 ps full and 291.0 ps degraded, match
                                 0.4 ps, skew cclk 34.1 ps, lclk 43.8 ps, pclk
                                 7.3 ps, SLVT 0%
Scan shift                       pass, 14,869 flops on 16 chains
Four-state run on the final      fail: ``core_cpl_valid`` and ``core_cpl_data``
netlist                          unknown after reset, ``apb_prdata`` in 60
                                 samples; gatesim passes on the same netlist
lclk mux with routed delays      pass at SS and FF
Rate-switch run on the final     pass, 20 switches
netlist
Abstract                         pass
Hand-off constraints             pass, every mode and corner within 0.5 ps
Timing models                    fail: inputs and output setup within 2 ps,
                                 output hold 31 to 151 ps optimistic (one
                                 clock-to-output arc per output)
================================ ==============================================
