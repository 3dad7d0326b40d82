f8: the release run with synchronous resets at the D pin
========================================================

Run f8 took commit e1bb778 from a clean clone and an empty build folder
through the flow to the ECO stage. Its synthesis maps each synchronous reset
to its own gate at the D pin (``runs/p5.rst``). The first whole ``signoff``
run on that database failed two checks that the flow's own reports had not
shown. Commit 495731d added a last scripted ECO stage for both, which ran on
the routed database of the run. The clone was then brought to that commit, and
the final stage, the hand-off views, the whole ``signoff`` run and the
project's own checks were run there. No stage before the new one was built
again, since their inputs are unchanged. The views that the run built were
copied into ``views/`` and committed with this record.

Flow
----

=============================== ========= ========= ========= =========
Step                            WNS (ps)  TNS (ps)  hold (ps) hold
                                                              buffers
=============================== ========= ========= ========= =========
Placement (105,829 cells,       +3.3      0         -7.6
51.9%)
Clock tree, full mode           +14.0     0         +2.3      946
Clock tree, shift mode                              +20.0     1,835
Global route                    +5.9      0         +10.9     7
Detailed route, extracted       -55.7     -5,460.7  +9.6
ECO round 1, full mode (62      n/a       n/a       -21.8
cells, 118 nets routed)                             (shift)
ECO round 2, shift-mode hold    -290.4    -91,861.9 +9.6      5
(5 cells, 10 nets routed)
ECO round 3, full mode by       +19.3     0         +11.4
sizing (27 cells changed)
Last ECO stage (11 delay cells, +13.5     0         +11.4
1 clock leaf driver)                                (shift
                                                    +5.4)
=============================== ========= ========= ========= =========

Global route reached +5.9 ps of setup, against -1.2 ps in run f7 with the
synthesis before the reset change. Detailed routing took 49 minutes at eight
threads with a peak of 43.1 GB and left four M3 spacing markers beside supply
via stacks. The first ECO round's route stopped on a pin without access
(DRT-1231 on ``u_tracker.unsent_queue[8][2]``). The stage then destroyed the
wires of that cell's five nets and routed again, but the stopped route had
left 888 markers, which that route kept (890, most of them shorts on M2 and M3
at the west edge). The shift round's route reduced them to 12 and the third
round's route to none, so ``flow/eco_drc.tcl`` found nothing to route. The
flow to the third round took 3 hours 9 minutes.

Round 3 sized up the shift round's hold buffers on the shared tap header
decode (four HB4xp67 to BUFx4 and one to BUFx6f) and took back the setup that
they had cost. The flow's report then read +19.3 ps setup in the full mode and
+20.2 ps in the degraded mode, +11.4 ps hold, and -6.5 ps hold in the shift
mode on ``tap_hdr[27]`` into the tap FIFO.

First sign-off and the last ECO stage
-------------------------------------

The first ``signoff run signoff/tru.toml -j 10 --record`` on that database
ended SIGNOFF FAIL with 28 checks passed. Two failed:

- slack: output hold in the shift mode at FF, -4.2 ps from
  ``u_regs.apb_prdata[0]`` to ``apb_prdata[0]`` (7 of 664 endpoints, 9.7 ps in
  all). The tap FIFO's input hold passed there.
- clocks: slew at TT, 61.3 ps against 60 ps on five clock pins of
  ``clknet_leaf_31_clk_core`` (30 registers of ``u_splitter.slot_data``,
  72.4 ps at SS, BUFx8 driver).

The port budgets count from the register whose clock arrival is nearest the
mean, and the sign-off's SDC code picks it when the constraints are read. The
ECO rounds and the flow's mode reports read the constraints before the
parasitics, so they picked ``u_splitter.dword[226]`` (235.7 ps at FF), while
the sign-off picked ``u_tap_fifo.u_drop_sync.sync_stage1[2]`` (255.1 ps). The
pclk tree's outputs then looked 20 ps better in the flow than in the sign-off,
and the tap inputs 20 ps worse. The flow has no TT corner and no clock slew
report, so the leaf was not seen either.

``flow/eco_hold.tcl`` reads the parasitics before the constraints and again
after them, lists the shift-mode hold endpoints under 5 ps at FF, and puts a
delay cell ahead of each one's own pin (for an output, ahead of its port
buffer), so that no other path gets longer. It then sizes up the driver of
every clock leaf with a register pin over 65 ps at SS. Its changes:

=========================== ================= ==================================
Endpoint or net             Cell              Result
=========================== ================= ==================================
``apb_prdata[0]``           HB1xp67           hold -4.1 to +7.6 ps
``apb_prdata[9]``,          HB1xp67 each      hold -2.1 to +0.9 ps before, +10.1
``[10]``, ``[11]``,                           to +12.5 ps after
``[1]``, ``[3]``, ``[12]``,
``[7]``, ``[6]``, ``[4]``,
``[5]``
``clknet_leaf_31_clk_core`` BUFx8 to BUFx12   slew at SS 72.4 to 62.4 ps
=========================== ================= ==================================

The stage's route took 7 minutes and left no marker. Its reports, with the
constraints read after the parasitics, give:

========= ============ ============ =========================
Mode      Setup (ps)   Hold (ps)    Electrical violators
========= ============ ============ =========================
full      +13.5        +11.4        0
degraded  +20.2        +11.4        0
shift     +1,464.1     +5.4         0
========= ============ ============ =========================

The full mode's worst setup path is now an input port path (``link_tx_ready``
to ``u_egress.link_tx_data[310]``), since the same choice of reference
register moves the input budgets too.

The stage ran in a copy of the clone that held commit 495731d's files, on the
clone's ``eco.odb`` and ``eco.spef``, at the pinned eight threads. Its outputs
were copied into the clone's build folder, where ``make final`` then found the
stage up to date and ran only the fill and the GDS.

Sign-off
--------

The whole ``signoff run signoff/tru.toml -j 10 --record`` on the final
database (31 minutes) ended SIGNOFF FAIL with 29 checks passed. Every check of
the layout, timing, clocks, power and function passed. The faults check failed,
because the timing-model fault's command (``make check-model``) already fails
on the clean copy (see below). ``runs/signoff.csv`` holds that run's figures.

================================= ==================================================
Check                             Run f8
================================= ==================================================
slack, every mode and corner      met; setup +13.5 ps (full, SS), +20.2 ps
                                  (degraded, SS), hold +11.4 ps (FF), output hold
                                  +5.4 ps (shift, FF)
clocks                            pass, slew at TT within 60 ps at every register
rtl, equiv                        pass
lvs, routing, drc                 pass
electrical                        every pin within its limits
ir                                1.42% on VDD (9.93 mV), 1.38% on VSS (9.69 mV)
power                             111.9 mW on the workload
bench, coverage, mutants,         pass (throughput 96.2%, latency 12 cycles, 20
gatesim                           rate switches)
faults                            fail: model_corner_swapped, whose command fails
                                  without the fault
================================= ==================================================

The worst paths of the sign-off's timing:

- setup, full mode at SS, +13.5 ps: ``link_tx_ready`` to
  ``u_egress.link_tx_data[310]/D``
- setup, degraded mode at SS, +20.2 ps: ``u_tracker.fill_head_set[1]`` to
  ``u_tracker.fill_free[2]/D``
- hold at FF, every mode, +11.4 ps: ``u_splitter.cur_line[12][2]`` to
  ``u_splitter.cur_line[12][19]/SI`` (a scan hop)
- output hold in the shift mode at FF, +5.4 ps: ``u_regs.apb_prdata[20]`` to
  ``apb_prdata[20]``

Own checks
----------

The own checks ran beside the second sign-off run. 11 passed and 2 failed.

================================ ==============================================
Check                            Run f8
================================ ==============================================
Floorplan                        pass, utilization 52.7% of the core without
                                 taps and fill, 16 chains, longest 995
Clock targets, clock tree and    pass: insertion cclk 319.1 ps, lclk 296.9 ps
extraction                       full and 297.5 ps degraded, match 0.6 ps, skew
                                 cclk 37.8 ps, lclk 34.7 ps, pclk 8.4 ps, SLVT 0%
Scan shift                       pass, 14,869 flops on 16 chains
Four-state run, RTL and final    pass
netlist
lclk mux, with and without the   pass at SS and FF
routed delays
Rate-switch run on the final     pass, 20 switches
netlist
Abstract, parent-level session   pass
Hand-off constraints             fail: full mode at FF, worst lclk setup slack
                                 206.17 ps against 206.76 ps (0.59 ps, limit 0.5)
Timing models                    fail at SS in both modes: ``apb_psel`` and
                                 ``apb_penable`` to ``apb_pslverr`` setup
                                 1,469.86 ps in the model against 1,464.11 ps
                                 flat (5.75 ps, limit 5.0); FF passes
================================ ==============================================

The four-state run now passes on the final netlist, so the synthesis change of
run p5 closes that miss. The two failures were traced and mended in the views
alone, as the next section describes.

Views of commit 3b539d8 and the third sign-off
----------------------------------------------

The model's arc from ``apb_psel`` to ``apb_pslverr`` was fast, not slow: the
parent read 5.6 ps more slack than the flat block. Timed flat, the path runs
through the port buffer (100 ps slew into an AND4x1) and takes 233.3 ps from
the port at SS. The model writer's arc is a table of the load alone, 227.7 ps
at 4.1 fF, because it times every output arc with no transition at the input
or clock port. Behind the parent's BUFx2 (11 ps at the port) the arc is 3 to
4 ps slower, and every clock-to-output arc read 2 to 4 ps fast at SS for the
same reason at the clock port. ``flow/model.tcl`` now finds the latest delay
and slew of each output arc at seven port transitions (5 to 320 ps) and each
load point, and writes them in place of the writer's tables. The earliest go
into the second arc, as before. The 34 arcs of ``rst_link_n``, whose paths are
false, keep the writer's tables.

The resolved constraints had been written with both corners loaded, so each
port budget's reference register was the one whose arrival lay nearest the
mean at both corners together. The project's SDC, read at one corner as the
sign-off reads it, picks that corner's own register. ``flow/handoff_sdc.tcl``
now writes one file for each mode and corner, in a session that holds that
corner alone, and each model reads the file of its corner.

The views were built again from run f8's final database at commit 3b539d8,
and the two checks were run on them:

================================ ==============================================
Check                            Views of 3b539d8
================================ ==============================================
Hand-off constraints             pass, every endpoint equal in every mode and
                                 corner (largest difference 0.00 ps)
Timing models                    pass in both modes at SS and FF, largest
                                 difference 2.4 ps in setup (``link_tx_sop``,
                                 degraded, SS) and 2.5 ps in hold
                                 (``apb_paddr``, SS)
Fault cases of both checks       fail as they must (the cclk uncertainty 1 ps
                                 larger, the FF model read at SS)
================================ ==============================================

The constraints check ran with ``make check-handoff`` and the model check with
``make check-model``. A second ``make handoff`` in the clone after a change of
commit gave a manifest equal to the committed one.

The third whole ``signoff run signoff/tru.toml -j 10 --record`` on the same
database and these views (39 minutes) ended SIGNOFF PASS, 30 checks passed and
frozen, antenna, levels and record not applicable. The faults check passed its
two cases, and ``rebuilt`` found the committed views equal to the built ones.
Every figure of ``runs/signoff.csv`` is unchanged from the second run:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 92 s
   figures: bench_link_throughput_pct=96.2 bench_latency_cycles=12
   bench_rate_switches=20 synth_cells=94996 die_area_um2=33804
   core_area_um2=32998 cell_area_um2=14587 wire_length_um=8.9709e+05
   power_mw=111.88 period_ns=1 setup_slack_ns=0.01348 hold_slack_ns=0.005361
   SIGNOFF PASS tru: 30 passed; not applicable: frozen, antenna, levels, record

``signoff run signoff/tru.toml -j 8 --release`` then ran on the same build
and views (35 minutes) and ended SIGNOFF PASS, 31 checks passed (record
among them) and frozen, antenna and levels not applicable.

Run f9 later showed that this clone's timing models had been written from
derated copies of the SPEF made before the last ECO stage, which the model
sessions kept because the file name had not changed (``runs/f9.rst``). The
model check and the ``rebuilt`` comparison of this record therefore judged
models without that stage's parasitics. Commit 951e867 mends the cache, and
release 1.1 is run f9.

Not done
--------

- The ECO rounds and ``flow/modes.tcl`` still read the constraints before the
  parasitics. They were left as they are, so that no stage before the new one
  had to be built again in this run.
- Global route reached +5.9 ps of setup, short of the +10 ps aimed at.
- The parent-level session with the new views passes its pin and supply
  checks, and its port report shows the straight-through copy's link outputs
  6.6 ps short in the full mode at SS (``link_tx_eop[14]``, 571.8 ps arc into
  7.2 fF against 570 ps), as it did with the earlier views. The flat block
  meets those outputs' budget with 28.7 ps to spare. Not traced.
- The run's stages up to the last ECO stage were built at commits e1bb778
  and 495731d, and the sign-off and release runs of this record ran in the
  same clone at commit 3b539d8, whose flow scripts are the same. Run f9
  rebuilds that commit from a clean clone (``runs/f9.rst``).
