f7: the release run
===================

Run f7 took commit ae73a0f from a clean clone and an empty build folder
through ``make signoff``: the flow to GDS, the hand-off views, a whole
``signoff`` run and the project's own checks. Before the hand-off step the
clone was brought to commit e27e349, whose timing models carry the earliest
output arcs (``runs/model.rst``), and before the second ``signoff`` run to
commit 282e2db, which names the files that the timing-model fault needs. Neither
commit changes a file that a flow stage reads, so no stage was built again.
The views that the run built were copied into ``views/`` and committed with
this record.

The flow is run f6's, with the ECO stage ending in ``flow/eco_drc.tcl``. Every
stage up to the last ECO round gave run f6's figures to the picosecond, since
the inputs are the same and the thread counts are pinned.

Flow
----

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
ECO round 3, full mode by       +17.8     0         +9.6
sizing (52 cells changed),
then the marker repair
=============================== ========= ========= ========= =========

Detailed routing took 43 minutes at eight threads with a peak of 31.9 GB and
left one marker. The first ECO round's route cleared it. The third round's
route left 215 markers on 112 nets beside the resized cells, as in run f6.
``flow/eco_drc.tcl`` then destroyed the wires of those 112 nets and routed them
again, which left no marker (9 minutes, peak 18.2 GB). The whole flow, from
synthesis to GDS, took 2 hours 50 minutes.

After the ECO the flow's extraction read, in every mode, no ``check_setup``
warning and no slew, capacitance or fanout violator:

========= ============ ============ =========================
Mode      Setup (ps)   Hold (ps)    Electrical violators
========= ============ ============ =========================
full      +17.8        +9.6         0
degraded  +17.8        +9.6         0
shift     +1,380.4     +5.3         0
========= ============ ============ =========================

Sign-off
--------

The first ``signoff run signoff/tru.toml -j 8 --record`` (29 minutes) passed
28 checks and failed two. The rebuilt check compared the committed views while
they were being replaced by the run's own, and the degraded models differed
(a run of ``--only rebuilt`` right after passed 8 of 8). The faults check could
not run the timing-model fault, because the command's copy of the project
leaves out built files over 1 MB and the check found no SPEF. The second run,
with the views in place and the fault's files named, gave:

The second run (-j 10 --record, 45 minutes) ended with SIGNOFF PASS: 30 checks
passed, and frozen, antenna, levels and record had nothing to judge. The
faults check planted both faults and saw each fail its check. ``runs/signoff.csv``
holds that run's figures.

================================= ==================================================
Check                             Run f7
================================= ==================================================
slack, every mode and corner      met; setup +17.8 ps (full and degraded, SS), hold
                                  +9.6 ps (every mode, FF), output hold +11.3 ps
                                  (shift, FF)
rtl                               every output, register and macro input proved
                                  equal to the RTL (scan_out not compared)
lvs, routing, drc                 pass; 0 router markers, 0 opens, 0 shorts
electrical                        every pin within its limits
ir                                1.42% on VDD (9.93 mV), 1.39% on VSS (9.70 mV)
power                             111.8 mW on the workload
bench, coverage, mutants,         pass (throughput 96.2%, latency 12 cycles, 20
gatesim                           rate switches; mutant survivors 16 and 26)
================================= ==================================================

The worst paths of the sign-off's timing:

- setup, full and degraded modes at SS, +17.8 ps:
  ``u_tracker.fill_head_set[0]`` to ``u_tracker.fill_count[7]/D``
- hold at FF, every mode, +9.6 ps: ``u_splitter.slot_data[2][173]`` to
  ``u_splitter.slot_data[2][172]/SI`` (a scan hop)
- hold in the shift mode at SS, +40.9 ps: ``u_egress.np_data[1][280]`` to
  ``u_egress.np_data[1][300]/SI``
- output hold in the shift mode at FF, +11.3 ps: ``u_regs.apb_prdata[15]`` to
  ``apb_prdata[15]``

Own checks
----------

``make signoff`` ran the project's own checks on the final database after the
first ``signoff`` run. 14 passed and two failed: that first ``signoff`` run,
for the reasons above, and the four-state run on the final netlist.

================================ ==============================================
Check                            Run f7
================================ ==============================================
Floorplan                        pass, utilization 52.5% of the core without
                                 taps and fill
Clock targets on the extraction  pass: insertion cclk 325.2 ps, lclk 290.6 ps
                                 full and 291.0 ps degraded, match 0.4 ps, skew
                                 cclk 34.1 ps, lclk 43.8 ps, pclk 7.3 ps, SLVT 0%
Scan shift                       pass, 14,869 flops on 16 chains
Four-state run, RTL              pass
Four-state run, final netlist    fail: ``core_cpl_valid`` and ``core_cpl_data``
                                 unknown after reset, ``apb_prdata`` in 60
                                 samples
lclk mux, with and without the   pass at SS and FF
routed delays
Rate-switch run on the final     pass, 20 switches
netlist
Abstract, hand-off constraints   pass
Timing models                    pass in both modes at SS and FF
Parent-level session             pass
================================ ==============================================

A later ``signoff run signoff/tru.toml
--release -j 6`` on the same build and views (45 minutes) ended SIGNOFF PASS
with 31 checks passed, goals included.

The four-state run on the final netlist fails as it did in run f6. Its cause
is one register, ``u_tracker.fill_used[3]``, whose synchronous reset synthesis
folded into logic that also reads the flop's own output (``runs/p5.rst``).
Forcing that output to 0 or to 1 in reset gives the same D value, so the
netlist resets from every start state, but the four-state simulation cannot
show it.
