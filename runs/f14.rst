f14: inverter pairs on the tclk wires and the last marker stage
===============================================================

Run f14 started from a clean clone of commit e6eef1e with an empty build
folder. The commit makes one change to the flow of run f12: in
``buffer_static_input`` of ``flow/cts.tcl``, each group of tclk loads more
than 60 um from the tclk pin gets a pair of inverters, an INVx8 halfway along
the wire from the port buffer and an INVx4 beside the group, in place of a
single BUFx4 beside the group. ``test_mode`` keeps its buffers.

After the last ECO stage had left two router markers, the clone was
fast-forwarded to commit e615352, which adds the last marker stage
(``flow/eco_marker.tcl``, below) between the last ECO stage and fill. The
content keys of every stage up to ``eco_hold.odb`` are the same at both
commits, so those stages were not run again, and a clean clone of e615352
would make the same databases. A later clean clone of the release commit,
33f50e9, made the same databases, GDS, netlists and SPEF byte for byte, but
its full-mode timing models came out in another order and the release run
failed ``rebuilt`` (``f15.rst``). The release run below passed on the views
that this run built.

The databases up to ``placed.odb`` equal run f12's byte for byte by MD5 sum,
and ``cts_full.odb`` equals that of a trial of the clock-tree stage outside
the repository on run f12's placement.

Why inverter pairs
------------------

Run f12 failed the lclk mux check with the routed delays at SS: the tclk
pulse at the lclk root in shift mode was 5,051 ps for 5,000 ps, since the
tclk path's fall delay exceeded its rise delay by 50.6 ps, against the
check's allowance of 50 ps (``runs/f12.rst``). 33.8 ps of that is the OR3x4
at the root, whose fall is slow, and each buffer on the way adds its own
excess of fall over rise. In a pair of inverters, each edge of the clock
takes the rise of one inverter and the fall of the other, so the two excesses
mostly cancel.

A session outside the repository summed the rise and the fall delays along
the path, cell by cell, on the clock-tree stage's placement estimate of run
f12's placement at SS, with the halfway cell and the group cell swapped
between masters:

================================================ =============================
tclk cells between the port buffer and the test  Fall less rise along the
ICG                                              path, SS, estimate
================================================ =============================
BUFx4 at the group (run f12's flow)              48.1 ps
BUFx4 halfway, BUFx4 at the group                44.5 ps
BUFx12 halfway, BUFx4 at the group               47.1 ps
INVx4 halfway, INVx4 at the group                39.8 ps
INVx8 halfway, INVx4 at the group                37.8 ps
INVx8 and INVx8, INVx11 and INVx4, INVx8 and     37.6 to 38.5 ps
INVx6, INVx6 and INVx3
================================================ =============================

The flow takes INVx8 and INVx4. On the clock-tree stage of this run the path
reads 37.6 ps at SS and 17.8 ps at FF on the same estimate. The full mode's
clock-tree reports (timing and skew) are equal to run f12's line for line.
In shift mode, 1,907 hold buffers were needed at the clock tree where run f12
needed 1,835, since the tclk groups before the cclk, pclk and lclk roots now
differ in delay by other amounts, and the stage ended at +20.0 ps of shift
hold as in run f12.

Before the routed run, the sign-off's equiv, rtl, gatesim, structure and
crossings checks were run (``signoff run --only``, outside the repository)
on a copy of run f12's final database with an INVx8 and INVx4 pair in place
of the BUFx4 at the lclk root, and passed.

ECO
---

Global route ended at +15.1 ps of setup and +11.1 ps of hold (run f12:
+15.2 ps and +10.9 ps). The first extraction read -67.2 ps (run f12:
-42.5 ps):

========== ==================== ============ ========== ==========================
Round      Timing before the    Cells added  Routes     Markers after the last
           round                or resized,             route
                                nets routed
========== ==================== ============ ========== ==========================
full 1     setup -67.2 ps,      40, 83       2          2
           hold +9.6 ps
shift      shift hold +5.1 ps   none         0          (2, not routed)
full 2     setup -15.6 ps       13, 36       2          2
markers 1  2 markers            1 net        2          2
markers 2  2 markers            1 net        1          2
last stage shift hold +5.1 ps   1            1          2
========== ==================== ============ ========== ==========================

The first route of both full rounds and of the first marker round stopped
on ``u_tracker.unsent_queue[8][2]``'s SI, as in runs f8 to f12, and its retry
in a new session ended; the routes of the second marker round and of the last
stage did not stop. The last ECO
stage sized up the clock leaf driver ``clkbuf_leaf_31_clk_core`` (slew
69.0 ps to 58.9 ps), as in run f12.

The last marker stage
---------------------

Both markers lay between VSS and the scan enable net ``net6134`` on M3, at
(39.096, 183.077) and (39.096, 183.569) um. The net's M3 wire ran on the
track at x 39.105 um from a via at the SE pin of
``u_cpl_synth.queue_info[0][63]`` up to the next row, and each end came
14 nm from the M3 pads of a VSS via stack from the M2 rails to an M7 strap
(x 38.61 to 39.15 um). Each of the three reroutes took the same track to
the same pin. This is the kind of marker that runs f4 and f6 met beside
supply via stacks.

``flow/eco_marker.tcl`` reads the report of the ECO's last route, puts a
routing obstruction on the marker's layer 0.25 um around each marker
between a supply net and a signal net, destroys the wires of the signal nets
in every marker, routes, and then removes the obstructions. A trial of that
route on this run's ``eco.odb``, outside the repository, ended with no
marker.

In the run the stage read the two markers from the last ECO stage's report,
put an obstruction on M3 around each, and routed ``net6134`` again. The
route ended with no marker after five iterations (17, 11, 13, 13 and 0
violations), without stopping on a pin without access, and the second
session took out both obstructions. Fill and GDS followed.

The lclk mux check with the routed delays
-----------------------------------------

``tests/lclk_mux/run_routed.sh`` was run outside the sign-off on
``eco_hold.odb`` and its extraction, before fill, and passed at SS and at FF.
On the delay file at SS, the tclk path's fall less rise is 36.4 ps in the
cells alone (run f12: 50.6 ps): port buffer 0.5 ps, INVx8 halfway 6.1 ps,
INVx4 at the group -5.9 ps, test ICG 1.6 ps, OR3x4 34.0 ps. The switch's
shortest pulses are 538 ps high and 462 ps low at SS, and 515 ps and 485 ps
at FF.

The same check ran again in the sign-off's own checks on ``final.odb`` and
the hand-off SPEF, with the same figures.

Sign-off
--------

``make views`` copied the views into the clone at 04:01, and ``make signoff
SIGNOFF_ARGS=--release`` ran with the flow and the views up to date.
``signoff run signoff/tru.toml -j 8 --release`` ended SIGNOFF PASS with 31
checks passed; frozen, antenna and levels were not applicable. ``rebuilt``
passed on the views that the run built, which are committed with this
record (the abstract is unchanged from run f12), and ``record`` found every
figure within its bound of ``runs/signoff.csv`` as run f8 had written it.
A second whole run on the same build, ``signoff run signoff/tru.toml -j 8
--record``, ended SIGNOFF PASS with 30 checks passed (record not
applicable) and wrote this run's figures into ``runs/signoff.csv``. The
release run's lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1906 s
   PASS  faults       7 of 7 items passed, 377 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_throughput_pct=96.2 bench_latency_cycles=12
   bench_rate_switches=20 synth_cells=94996 die_area_um2=33804
   core_area_um2=32998 cell_area_um2=14593 wire_length_um=8.9716e+05
   power_mw=111.88 period_ns=1 setup_slack_ns=0.014198 hold_slack_ns=0.003948
   SIGNOFF PASS tru: 31 passed; not applicable: frozen, antenna, levels

The routing check found no router marker, and the DRC and LVS checks
passed. Static IR drop is 1.42% on VDD (9.93 mV) and 1.39% on VSS
(9.76 mV). The mutants that survive are the known ones, 16 and 26.

Own checks
----------

All 13 own checks passed, in ``make signoff`` beside the sign-off:

================================ ==============================================
Check                            Run f14
================================ ==============================================
Floorplan                        pass; utilization 52.7% of the core without
                                 taps and fill; no chain ends on one of the
                                 87 first stages
Clock targets on the clock-tree  pass
database
Clock targets on the extraction  pass: insertion cclk 319.8 ps, lclk 296.1 ps
                                 full and 297.2 ps degraded, match 1.1 ps, skew
                                 cclk 38.7 ps, lclk 32.1 and 32.1 ps, pclk
                                 8.4 ps, SLVT 0% (LVT 13.6%, RVT 86.4%)
Scan shift                       pass, 14,869 scan flops on 16 chains
Four-state run, RTL and final    pass
netlist
lclk mux, RTL                    pass
lclk mux, routed delays          pass at SS and FF (above)
Rate-switch run on the final     pass, 20 rate switches
netlist
Abstract                         pass
Hand-off constraints             pass, largest difference 0.01 ps
Timing models                    pass, largest difference 2.75 ps in setup and
                                 1.96 ps in hold among the compared groups
Parent-level session             pass; link outputs of the straight-through
                                 copy +30.1 ps in the full mode at SS
================================ ==============================================

Timing
------

The flow's reports on the extraction of ``eco_hold.odb`` read +14.2 ps of
setup and +12.3 ps of hold in the full and the degraded mode, and +5.1 ps of
hold in shift mode, with no ``check_setup`` line and no slew, capacitance or
fanout violator. The sign-off reads setup +14.2 ps in both functional modes
at SS (run f12: +17.6 ps and +18.0 ps), hold +12.3 ps at FF (+11.0 ps), and
shift-mode output hold +3.9 ps at FF (+5.7 ps). The worst setup path is
another than run f12's, since the first extraction of this route read 25 ps
worse than run f12's and the ECO rounds repaired from there.

The worst setup and hold path of each mode and corner in the sign-off's
timing reports, listed by ``scripts/worst_paths.py`` from the run's output
folder:

======== ====== ===== ========= ============================================== ====================================================
Mode     Corner Check Slack ps  Startpoint                                     Endpoint
======== ====== ===== ========= ============================================== ====================================================
full     SS     setup +14.2     ``u_tracker.fill_head_set[4]$_DFF_P_``         ``u_tracker.fill_count[7]$_DFFE_PP_``
full     SS     hold  +17.5     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     TT     setup +153.2    ``link_tx_ready``                              ``u_egress.link_tx_data[492]$_DFFE_PP_``
full     TT     hold  +15.4     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     FF     setup +220.3    ``link_tx_ready``                              ``u_egress.link_tx_data[492]$_DFFE_PP_``
full     FF     hold  +12.3     ``u_tracker.entry_stamp[1016]$_DFFE_PP_``      ``u_tracker.entry_stamp[828]$_DFFE_PP_``
degraded SS     setup +14.2     ``u_tracker.fill_head_set[4]$_DFF_P_``         ``u_tracker.fill_count[7]$_DFFE_PP_``
degraded SS     hold  +17.5     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded TT     setup +187.3    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[21]$_DFFE_PP_``
degraded TT     hold  +15.4     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded FF     setup +250.9    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[21]$_DFFE_PP_``
degraded FF     hold  +12.3     ``u_tracker.entry_stamp[1016]$_DFFE_PP_``      ``u_tracker.entry_stamp[828]$_DFFE_PP_``
shift    SS     setup +1464.4   ``apb_penable``                                ``apb_pslverr``
shift    SS     hold  +32.4     ``u_tap_fifo.drop_gray[1]$_SDFFE_PP0P_``       ``u_tap_fifo.u_drop_sync.sync_stage1[1]$_DFF_P_``
shift    TT     setup +1541.7   ``apb_psel``                                   ``apb_pslverr``
shift    TT     hold  +19.2     ``u_tap_fifo.drop_gray[1]$_SDFFE_PP0P_``       ``u_tap_fifo.u_drop_sync.sync_stage1[1]$_DFF_P_``
shift    FF     setup +1584.2   ``apb_psel``                                   ``apb_pslverr``
shift    FF     hold  +3.9      ``u_regs.apb_prdata[30]$_SDFFCE_PP0P_``        ``apb_prdata[30]``
======== ====== ===== ========= ============================================== ====================================================

The layout picture of ``final.odb`` (``flow/picture.tcl`` with
``PICTURE_STAGE=final``, as ``make picture-final`` runs it) is
``runs/f14_final.png``.

Times
-----

``make place`` took 23 minutes from the empty build folder (23:22 to 23:45).
The clock tree, global and detailed routing, the ECO and the last ECO stage
took from 23:45 to 03:33, of which detailed routing 59 minutes (00:04 to
01:03) and the ECO with its reroutes, marker rounds and reports about two
hours. The last marker stage took 16 minutes (03:34 to 03:50), fill and GDS
one minute, the hand-off views 10 minutes, and the sign-off with the own
checks 38 minutes.
