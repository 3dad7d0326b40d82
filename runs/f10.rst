f10: make signoff from a clean clone, release 1.2
=================================================

Run f10 ran ``make signoff`` in a clean clone with an empty build folder. The
clone was made at commit 75999e6 and ``make signoff`` started at 04:50. At
05:22, while ``make final`` was placing, the clone was fast-forwarded to
b677363. The commits in between add sign-off faults, a fault option to two
scripts, a report script and documents, and change no file that the flow
reads. The rest of the run therefore read the files of b677363.

The flow and the views passed, and so did all 13 own checks. The sign-off
command itself refused the arguments ``--release --record``: it writes the
record only in a run of its own. So ``make signoff SIGNOFF_ARGS=--release``
ran again in the same clone at commit 82d3e46, which changes only that
comment and the README. ``make final`` and ``make handoff`` found every stage
up to date, since the stages are keyed by content. That run's verdict is
below.

Flow
----

The pinned thread counts of the flow (four, and eight for routing) gave the
same databases as run f9, byte for byte by MD5 sum. Run f9's are the same as
run f8's, so the step figures of ``runs/f8.rst`` hold for this run as well.

========================== ========== =====================================
Database                   Finished   Against run f9
========================== ========== =====================================
``synth.v``                04:54      identical
``cts.odb``                05:33      identical
``groute.odb``             05:42      identical (setup +5.9 ps, hold
                                      +10.9 ps, 7 hold buffers)
``droute.odb``             06:46      identical (43.9 GB peak)
``eco_full1.odb``          07:27      identical
``eco_shift.odb``          07:55      identical
``eco.odb``                08:14      identical
``eco_hold.odb``           08:34      identical
``final.odb``              08:43      identical
========================== ========== =====================================

The flow took 3 hours 53 minutes. The final stage now writes the GDS once more
without KLayout's time stamps, and this GDS equals run f9's GDS written again
the same way, byte for byte. The hand-off SPEF's ``*DATE`` line holds a fixed
text. The manifest (``views/manifest.txt``, committed from this run) now
gives the same SHA-256 for every rebuild of the same database. The layout
picture of this run's ``final.odb`` (``make picture-final``) equals
``runs/f8_final.png`` byte for byte.

The abstract, the four timing models and the six resolved constraints equal
the committed ones in ``views/``. In every mode the flow's last reports
(``eco_hold_<mode>.check_setup.txt`` and ``.electrical.txt``) hold no
``check_setup`` warning, no unclocked register and no slew, capacitance or
fanout violator.

Sign-off
--------

``signoff run signoff/tru.toml -j 8 --release``, started by the second
``make signoff`` at 09:24 beside the own checks, ended SIGNOFF PASS at 10:06. 31 checks
passed, and frozen, antenna and levels were not applicable. ``faults`` passed
all seven entries, five of them new (below). ``rebuilt`` passed, and
``record`` found every figure within its bound of ``runs/signoff.csv``, which
is unchanged:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 391 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_throughput_pct=96.2 bench_latency_cycles=12
   bench_rate_switches=20 synth_cells=94996 die_area_um2=33804
   core_area_um2=32998 cell_area_um2=14587 wire_length_um=8.9709e+05
   power_mw=111.88 period_ns=1 setup_slack_ns=0.01348 hold_slack_ns=0.005361
   SIGNOFF PASS tru: 31 passed; not applicable: frozen, antenna, levels

The two mutants that survive are the known ones, 16 and 26, which the README
explains.

Own checks
----------

All 13 passed in the first ``make signoff`` and again in the second:

================================ ==============================================
Check                            Run f10
================================ ==============================================
Floorplan                        pass, 12 items; utilization 52.7% of the core
                                 without taps and fill
Clock targets, clock tree and    pass: insertion cclk 319.1 ps, lclk 296.9 ps
extraction                       full and 297.5 ps degraded, match 0.6 ps, skew
                                 cclk 37.8 ps, lclk 34.7 and 34.8 ps, pclk
                                 8.4 ps, SLVT 0% (LVT 13.6%, RVT 86.4%)
Scan shift                       pass, 14,869 scan flops on 16 chains
Four-state run, RTL and final    pass
netlist
lclk mux, with and without the   pass at SS and FF
routed delays
Rate-switch run on the final     pass
netlist
Abstract                         pass
Hand-off constraints             pass, every endpoint equal in every mode and
                                 corner
Timing models                    pass, largest difference 2.4 ps in setup and
                                 2.5 ps in hold among the compared groups
Parent-level session             pass; link outputs of the straight-through
                                 copy +36.4 ps in the full mode at SS
================================ ==============================================

The parent-level session no longer derates the block's instances, whose models
hold the derates already (review row 30). Derated twice, the same link outputs
had read -6.6 ps in runs f8 and f9. Its only failing paths are the parent's
own: ``p1_link_up`` to ``link_up_reg`` and two like it, from unbuffered parent
pins, at up to -40.2 ps in the full mode at SS. The trial does not repair the
parent's logic, and these paths hold no path of the block.

Faults
------

Five ``[[fault]]`` entries are new, one for each own check that had none:

- ``clock_leaf_delay_cell``: a delay cell on the fullest cclk leaf of the
  final database, caught by the clock check (cclk skew 237.1 ps)
- ``slvt_share_exceeded``: two cells in five on SLVT, caught by the clock
  check (40.0%)
- ``scan_chains_crossed``: chain 3's middle SI moved onto chain 4, caught by
  the scan shift run
- ``write_count_not_reset``: the hold buffer's posted write count without
  reset, caught by the four-state run
- ``lclk_switch_without_handshake``: the full-rate gate no longer waiting for
  the degraded side, caught by the lclk mux testbench (a 50 ps low pulse)

``signoff run --only faults`` on run f9's build, at commit 47f709b, caught all
seven. The first try at 400d2e7 refused ``write_count_not_reset``, because
the check in its build also matched the non-posted count's reset.

Worst paths
-----------

The worst setup and hold path of each mode and corner in the sign-off's
timing reports, listed by ``scripts/worst_paths.py`` from the run's output
folder:

======== ====== ===== ========= ============================================== ====================================================
Mode     Corner Check Slack ps  Startpoint                                     Endpoint
======== ====== ===== ========= ============================================== ====================================================
full     SS     setup +13.5     ``link_tx_ready``                              ``u_egress.link_tx_data[310]$_DFFE_PP_``
full     SS     hold  +21.4     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     TT     setup +140.7    ``link_tx_ready``                              ``u_egress.link_tx_data[310]$_DFFE_PP_``
full     TT     hold  +19.5     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
full     FF     setup +206.8    ``link_tx_ready``                              ``u_egress.link_tx_data[497]$_DFFE_PP_``
full     FF     hold  +11.4     ``u_splitter.cur_line[12][2]$_SDFFCE_PN1P_``   ``u_splitter.cur_line[12][19]$_SDFFCE_PN1P_``
degraded SS     setup +20.2     ``u_tracker.fill_head_set[1]$_DFF_P_``         ``u_tracker.fill_free[2]$_SDFF_PP0_``
degraded SS     hold  +21.4     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded TT     setup +186.4    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[21]$_DFFE_PP_``
degraded TT     hold  +19.5     ``scan_in[9]``                                 ``u_clocks.u_switch_reset_sync_degraded.sync_stage1$_DFF_P_``
degraded FF     setup +250.3    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[21]$_DFFE_PP_``
degraded FF     hold  +11.4     ``u_splitter.cur_line[12][2]$_SDFFCE_PN1P_``   ``u_splitter.cur_line[12][19]$_SDFFCE_PN1P_``
shift    SS     setup +1464.1   ``apb_penable``                                ``apb_pslverr``
shift    SS     hold  +39.5     ``u_regs.apb_prdata[20]$_SDFFCE_PP0P_``        ``apb_prdata[20]``
shift    TT     setup +1542.2   ``apb_psel``                                   ``apb_pslverr``
shift    TT     hold  +17.8     ``u_regs.apb_prdata[20]$_SDFFCE_PP0P_``        ``apb_prdata[20]``
shift    FF     setup +1585.3   ``apb_psel``                                   ``apb_pslverr``
shift    FF     hold  +5.4      ``u_regs.apb_prdata[20]$_SDFFCE_PP0P_``        ``apb_prdata[20]``
======== ====== ===== ========= ============================================== ====================================================

A trial at global route
-----------------------

The global route stays at +5.9 ps, short of the +10 ps aimed at. Its setup
repair starts from -510.7 ps and stops with 55 endpoints under its 15 ps
margin. That start comes from the shift-mode hold buffers on the ``tap_hdr``
inputs. On run f9's clock-tree database, a copy of ``flow/groute.tcl`` that
runs the same ``repair_timing -setup`` line a second time, right after the
first, reached +15.2 ps after hold repair and legalization. The second pass
resized 10 cells and added 17 buffers, and hold stayed at +10.9 ps with
7 hold buffers. That copy lives outside the repository. The change is not in
this release's flow, because the release run had already started with the
proven flow.
