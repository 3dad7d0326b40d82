f4: the last RTL changes, shift-mode hold and a buffering ECO
=============================================================

Run f4 took the RTL with its last changes (the ring counts cleared under both
resets, ``link_tx_valid`` held by ``rst_link_n``, and the fill count held at
the end of the align) from synthesis to GDS with ``make final`` in a clean
clone of commit c5515b9. The ECO stage failed once and was run again from the
same detailed route at commit 6dc50fd (its first round, by ``make final``) and
7d67bee (the second round, the shift round, the extractions and the mode
reports, started by hand with the recipe's commands, since that commit changes
only the later rounds' setup moves). The constraint change of commit dfb6bdc
(no timed path from ``rst_link_n`` to the link beat markers) came after the
ECO, and the fill, GDS, views and ``signoff`` ran with it. The flow changed from runs f2 and f3 as follows.

==================================== =============================================
Change                               Finding of f2 and f3
==================================== =============================================
Die and core fixed at 150.120 x      The outline moved with synthesis
225.180 um
Clock gates read without the enable  Shift mode left the lclk registers untimed in
condition of their falling arc       the flow (the OpenSTA path then read +86.5 ps
                                     where the sign-off reads -64.7 ps)
Hold repair in shift mode after the  -65 ps on 257 paths into synchronizer first
clock tree, between the trees only   stages
Electrical repair with the case      0.62 ns of slew on ``test_mode_n``
analysis of test_mode and tclk
lifted, 15% slew margin
Input hold repaired 10 ps beyond     -7.4 ps at FF on ``core_tlp_eop[14]``
the budget
Wire parasitics fitted to f3's       Extraction 65 ps worse than global route
extraction, setup margin 15 ps
ECO that adds and sizes cells, in    Threshold swaps alone could not mend hold
two full-mode rounds and one
shift-mode round, each routed
incrementally
Router stops after 40 iterations     2 markers left after 20
Arrays mapped to registers and       4,705 registers not proved equal to the RTL
state encodings kept in synthesis
==================================== =============================================

Shift-mode hold
---------------

A first trial on the RTL of the freeze repaired every path of the shift mode
with a 20 ps margin. It put 1,902 hold buffers in, among them on port inputs
and on paths inside one tree, and the full mode then read -507 ps at global
route before repair (u_tap_fifo.storage[6][27]). OpenROAD repairs one mode at
a time and cannot see the full mode's setup while it repairs the shift mode's
hold. The repair is therefore limited to paths between the clock trees, which
are crossings or chain hops between domains in function and have most of a
period to spare there (``flow/domains.tcl``). In run f4 it found 1,337
endpoints below the margin, worst -100.2 ps, and added 1,332 buffers.

Flow figures
------------

Timing in the flow is at SS (setup) and FF (hold), full mode, with estimated
parasitics up to global route and with the platform's extraction rules after
detailed routing.

=============================== ========= ========= ========= =========
Step                            WNS (ps)  TNS (ps)  hold (ps) hold
                                                              buffers
=============================== ========= ========= ========= =========
Placement (104,701 cells,       +1.9      0         -7.9
51.7%)
Clock tree, full mode           -0.7      -0.7      +2.6      993
Clock tree, shift mode                              +18.9     1,332
Global route                    +12.9     0         +10.7     4
Detailed route, extracted       -63.8     -11,272.8 +1.2
ECO round 1, extracted after     -36.6     -2,371.9  +3.2      16
(79 cells, 183 nets routed)
ECO round 2, extracted after     +4.8      0         +10.3     2
(21 cells, 49 nets routed)
=============================== ========= ========= ========= =========

Global route had no overflow (M2 45.7%, M3 60.0%, M4 24.1%, M5 31.7%, M6
10.8%, M7 7.9%) and no slew, capacitance or fanout violator. Detailed routing
took 54 minutes at eight threads with a peak of 31.5 GB, and ended after its
40 iterations with 1 M3 spacing marker between a signal and VSS at (135.900,
80.477) um, next to a supply via stack.

The fitted wire parasitics moved the estimate at global route but did not
close the gap to the extraction: -63.8 ps extracted against +12.9 ps estimated.
On f3's global route the fit read -11.3 ps where the extraction read -65.4 ps,
so most of the gap is spread between single nets (on nets of 20 um and more,
the extraction reads 9% more capacitance than the fit at the 75th percentile
and 17% at the 90th), not a wrong value per layer.

The first ECO estimated the changed nets from their global routes, and
``repair_timing`` stopped with RSZ-0074 on a net that ``repair_design`` had
just split. The ECO now estimates them from placement.

Sign-off
--------

The whole ``signoff run signoff/tru.toml -j 8 --record`` took 51 minutes and
ended with SIGNOFF FAIL: 24 checks passed, lvs, slack and electrical failed,
and rtl, routing and faults were open on their rows. ``runs/signoff.csv``
holds its figures.

================================= ==================================================
Check                             Run f4
================================= ==================================================
slack, full and degraded          setup +4.8 ps at SS, hold +10.3 ps at FF and
                                  +15.3 ps at SS
slack, shift                      hold -82.0 ps at SS (scan_in[10] to
                                  u_egress.np_data[1][51] SI), -51.4 ps on 113
                                  endpoints at FF; output hold -12.6 ps at FF
                                  (apb_prdata[4])
electrical                        every pin within its limits; it failed only on
                                  the pending row of f3, now removed
lvs, routing                      1 short, VSS to _052887_ on M3 at (17.433,
                                  15.120) um
rtl                               4 outputs, 1,925 registers, 114 macro inputs
                                  (4,705 registers in f3)
ir                                1.42% on VDD, 1.38% on VSS
power                             111.6 mW
drc, equiv, crossings, gatesim,   pass
clocks, corners, rebuilt
================================= ==================================================

The project's own checks on the final database: the floorplan check (12
passed, utilization 52.4% without fill, no chain ending on a synchronizer
first stage) and its fault case, the clock check on the extraction (39
passed), the scan shift through all 16 chains (14,856 flops), the four-state
run on the RTL, the lclk mux run and the rate-switch run on the final netlist
passed. The routed lclk mux run, the hand-off slack comparison, the abstract
check and the timing-model check were not run on this database.
``make check-clocks-final`` first measured the global-route estimate and failed
(cclk 352.1 ps); it now reads the extraction.
