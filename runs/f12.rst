f12: the ECO routes' retries in sessions of their own, release 1.3
==================================================================

Run f12 took commit 54bfed5 through the flow, the hand-off views and
``make signoff SIGNOFF_ARGS=--release``. The commit makes one change to the
flow of run f11: an ECO route that stops on a pin without access (DRT-1231)
no longer routes again in the same session. ``flow/eco_route.tcl`` destroys
the wires of the stopped pin's nets, writes the database with a note beside
it and ends the session, and the Makefile routes that database again in a new
session (``flow/eco_reroute.tcl``) while the note is there, up to four times.
The marker round (``flow/eco_drc.tcl``) now runs as two sessions, each on the
report of the route before it.

The run used run f11's clone, brought to 54bfed5 by a fast-forward, and its
build folder. Every stage up to
``droute.odb`` was up to date by content key and was not run again, so the
databases up to the detailed route are run f11's, which a clean clone with an
empty build folder made (``runs/f11.rst``). The ECO stage's key had changed,
so the whole ECO ran again from ``droute.odb``. ``make final`` started at
17:27 and ended at 19:25.

Run f13, started at 19:39 from a clean clone of commit 2dcb8bd (54bfed5
with the views and ``flow/rc.tcl`` in the global placement stage's key) with
an empty build folder, rebuilt ``synth.v``, ``cts.odb``, ``groute.odb``,
``droute.odb`` and ``eco_full1.odb`` equal to those of this run byte for byte
by MD5 sum; the extraction of ``eco_full1.odb`` differs only in its
``*DATE`` line. Run f13 was still in the ECO when this record was written.

ECO
---

Every ECO route's first attempt stopped on a pin without access, as in runs
f8 to f11, and each retry ran in a session of its own:

========== ==================== ============ ========== ==========================
Round      Timing before the    Cells added  Routes     Markers after the last
           round                or resized,             route
                                nets routed
========== ==================== ============ ========== ==========================
full 1     setup -42.5 ps,      68, 134      3          2 (run f11: 3,029)
           hold +10.6 ps
shift      shift hold -4.6 ps   12, 24       2          0 (run f11: 3)
full 2     setup -43.3 ps       13, 35       2          0 (run f11: 466)
markers    none to route        none         0          0 (run f11: 1,714)
last stage shift hold +5.6 ps   1            2          0
========== ==================== ============ ========== ==========================

- In each round the first route stopped on ``u_tracker.unsent_queue[8][2]``'s
  SI. In the first round the second route, in a new session, stopped on
  ``u_regs.counts_apb[3][3]``'s SE, as in run f11, and the third ended.
- The routes that ended took 35, 16, 7 and 5 iterations.
- The last stage sized up one clock leaf driver (``clkbuf_leaf_31_clk_core``,
  slew 69.5 ps to 59.3 ps) and needed no delay cell.

The retry in a new session starts with the stopped route's wires as the
database holds them and finds the pin's access, which the stopped route had
not. Its first iteration read 3,355 markers in the first round and 1,569 in
the last full round, and both ended clean or nearly so, where run f11's
in-session retries kept 3,029 and 466 to their 40th iteration. The two
markers of the first round were cleared by the shift round's route.

The flow's reports on the extraction of ``eco_hold.odb`` read, in every mode
without a ``check_setup`` line and without a slew, capacitance or fanout
violator:

.. code-block:: text

   mode      worst slack max   worst slack min
   full      +17.0 ps          +11.0 ps
   degraded  +18.0 ps          +11.0 ps
   shift     +1464.9 ps        +5.6 ps

Where extraction and the global route differ
--------------------------------------------

Extraction still reads setup about 58 ps worse than the estimate at global
route (+15.1 ps against -42.5 ps on the same database, ``droute.odb``). A
session outside the flow timed that database on a new global route's estimate
and then on its extraction, and compared the worst path of each endpoint of
the estimate's 200 worst paths per path group. Over the 731 endpoints whose
path was the same in both, the extraction differs from the estimate by
+1.7 ps on average, with a standard deviation of 17.5 ps, and 45 endpoints
read more than 30 ps worse. So the gap is scatter between paths, not a
bias that a refit of the layer RC would remove. The worst path on the
extraction, into ``u_splitter.slot_data[3][351]``, had +33.9 ps on the
estimate; 34 ps of its 66 ps of extra data delay sit on one BUFx5
(``place19672``) that drives 42 loads of the splitter's slot select, and its
capture clock arrives 18 ps earlier on the extraction while its launch clock
arrives 9 ps earlier. The script of that session lives outside the
repository.

Sign-off
--------

``make views`` then copied the views into the clone, and ``make signoff
SIGNOFF_ARGS=--release`` started at 19:34 with the flow and the views up to
date. ``signoff run signoff/tru.toml -j 8 --release`` ended SIGNOFF PASS with
31 checks passed; frozen, antenna and levels were not applicable. ``rebuilt``
passed on the views that the run built, which are committed with this record,
and ``record`` found every figure within its bound of ``runs/signoff.csv``,
which is unchanged:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 402 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_throughput_pct=96.2 bench_latency_cycles=12
   bench_rate_switches=20 synth_cells=94996 die_area_um2=33804
   core_area_um2=32998 cell_area_um2=14588 wire_length_um=8.9697e+05
   power_mw=111.9 period_ns=1 setup_slack_ns=0.017632 hold_slack_ns=0.005659
   SIGNOFF PASS tru: 31 passed; not applicable: frozen, antenna, levels

The router left no marker, and the sign-off's routing, DRC and LVS checks
found no short, open or rule violation. Static IR drop is 1.42% on VDD
(9.93 mV) and 1.39% on VSS (9.70 mV). The mutants that survive are the known
ones, 16 and 26.

Own checks
----------

12 of the 13 own checks passed; the lclk mux check with the routed delays
failed at SS:

================================ ==============================================
Check                            Run f12
================================ ==============================================
Floorplan                        pass, 12 items; utilization 52.7% of the core
                                 without taps and fill; no chain ends on one of
                                 the 87 first stages
Clock targets on the extraction  pass: insertion cclk 318.0 ps, lclk 297.0 ps
                                 full and 297.6 ps degraded, match 0.6 ps, skew
                                 cclk 37.8 ps, lclk 33.1 and 33.1 ps, pclk
                                 8.5 ps, SLVT 0% (LVT 13.6%, RVT 86.4%)
Scan shift                       pass, 14,869 scan flops on 16 chains
Four-state run, RTL and final    pass
netlist
lclk mux, RTL                    pass
lclk mux, routed delays          **fail** at SS (below); pass at FF
Rate-switch run on the final     pass
netlist
Abstract                         pass
Hand-off constraints             pass, every endpoint equal in every mode and
                                 corner
Timing models                    pass, largest difference 2.2 ps in setup and
                                 2.6 ps in hold among the compared groups
Parent-level session             pass; link outputs of the straight-through
                                 copy +26.2 ps in the full mode at SS
================================ ==============================================

The lclk mux check with the routed delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS the check ends with:

.. code-block:: text

   FAIL: tclk in shift mode at 12491909 ps: last edge at 12490209 ps,
   last high pulse 5051 ps, expected 5000 ps

The check allows the phase at the clock root to differ from the input
clock's by up to 50 ps, for the rise and fall asymmetry of the path. On the
tclk path of this database the asymmetry, the fall delay less the rise delay
of each cell in the delay file, is 50.6 ps: 34.1 ps in the OR3x4 at the root,
13.1 ps in ``tclk_group_023093`` (a BUFx4), 2.2 ps in the test ICG and
1.1 ps in the tclk port buffer. ``tclk_group_023093`` sits at the far end of
an 89 ps wire from the port buffer, and its input has the slowest slew of the
design at TT (267 ps, limit 320 ps), which makes its fall 13 ps slower than
its rise. The switch's shortest pulses (537 ps high, 463 ps low at SS) are
those of run f10.

The same check on run f10's database, run again here, passed, with the same
cells and delays within 0.2 ps on this path (50.7 ps in all). So release 1.2
met the 50 ps allowance only by the simulator's rounding, and this run misses
it by 1 ps. The check and its allowance stay as they are and the check
stays failing. The fix belongs in the flow: a repeater on the tclk port net,
or the group buffer placed near the port buffer, so that the slew at the
group buffer's input is sharp.

A trial outside the repository ran the clock-tree stage on this run's
placement with a BUFx4 halfway along each group wire of ``tclk`` and
``test_mode`` longer than 60 um (in ``buffer_static_input`` of
``flow/cts.tcl``). On the stage's placement estimate at SS the tclk path's
asymmetry went from 48.1 ps to 44.5 ps: port buffer 1.5 ps, repeater 2.5 ps,
group buffer 5.3 ps (was 12.4 ps), test ICG 1.4 ps and OR3x4 33.8 ps. The
full mode's clock-tree timing report did not change. Each added buffer stage
brings 1.5 to 3.6 ps of its own, so the repeater gains only about 4 ps, and
the routed database read 2.5 ps more than this estimate. A BUFx12 as the
repeater gave 47.2 ps, and 47.1 ps with a BUFx16f as the port buffer: the
larger repeater has more asymmetry of its own (5.2 ps) and the group buffer
keeps about 5.5 ps at its load even with a sharp input. The change is not in
the flow, since it has not been through a routed run.

Worst paths
-----------

The worst setup and hold path of each mode and corner in the sign-off's
timing reports, listed by ``scripts/worst_paths.py`` from the run's output
folder:

======== ====== ===== ========= ============================================== ====================================================
Mode     Corner Check Slack ps  Startpoint                                     Endpoint
======== ====== ===== ========= ============================================== ====================================================
full     SS     setup +17.6     ``link_tx_ready``                              ``u_egress.link_tx_data[483]$_DFFE_PP_``
full     SS     hold  +20.8     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     TT     setup +141.8    ``link_tx_ready``                              ``u_egress.link_tx_data[508]$_DFFE_PP_``
full     TT     hold  +18.8     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     FF     setup +206.2    ``link_tx_ready``                              ``u_egress.link_tx_data[508]$_DFFE_PP_``
full     FF     hold  +11.0     ``u_splitter.cur_line[12][2]$_SDFFCE_PN1P_``   ``u_splitter.cur_line[12][19]$_SDFFCE_PN1P_``
degraded SS     setup +18.0     ``u_tap_fifo.entry[47]$_DFFE_PP_``             ``u_tracker.compare_ways[1]$_DFF_P_``
degraded SS     hold  +20.8     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded TT     setup +190.3    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[83]$_DFFE_PP_``
degraded TT     hold  +18.8     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded FF     setup +254.4    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[21]$_DFFE_PP_``
degraded FF     hold  +11.0     ``u_splitter.cur_line[12][2]$_SDFFCE_PN1P_``   ``u_splitter.cur_line[12][19]$_SDFFCE_PN1P_``
shift    SS     setup +1464.9   ``apb_penable``                                ``apb_pslverr``
shift    SS     hold  +44.1     ``u_regs.apb_prdata[8]$_SDFFCE_PP0P_``         ``apb_prdata[8]``
shift    TT     setup +1543.0   ``apb_penable``                                ``apb_pslverr``
shift    TT     hold  +19.3     ``u_regs.apb_prdata[8]$_SDFFCE_PP0P_``         ``apb_prdata[8]``
shift    FF     setup +1586.1   ``apb_psel``                                   ``apb_pslverr``
shift    FF     hold  +5.7      ``u_regs.apb_prdata[8]$_SDFFCE_PP0P_``         ``apb_prdata[8]``
======== ====== ===== ========= ============================================== ====================================================

The layout picture of ``final.odb`` (``make picture-final``) is
``runs/f12_final.png``.
