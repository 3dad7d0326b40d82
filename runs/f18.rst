f18: the mended RTL with the held-last-beat mend, from a clean clone
====================================================================

Run f18 started from a clean clone of commit b6e69fa with an empty build
folder at 11:20, with ``make signoff``. The commit holds the RTL of run f17
with one more mend: the egress keeps a TLP open until the beat that ends it
has been taken on ``link_tx``, so RINGS_EMPTY stays 0 and a written split
waits while that beat is held (case ``split_held_last_beat``). Its one change
to the flow is at the power grid: the via stacks from the M2 rails to the M7
straps keep two columns of cuts in place of seven.

The power grid
--------------

Run f17's detailed route left 85 of its 87 markers after 15 iterations on M3,
between signal wires and the supply via stacks beside them. Each stack from a
rail to an M7 strap was as wide as the strap: seven columns of cuts, with M3
pads 0.50 um wide at every rail, which blocks about 14 of the M3 tracks of
0.036 um pitch under each strap. With ``-max_columns 2`` on that connection,
the pads on M3 and M4 are 0.106 to 0.124 um wide (read from the power-grid
database of this run, against 0.496 to 0.514 um from the same floorplan with
the grid of run f17); the M5 to M6 cut was a single one in both, and the M6
to M7 via keeps the strap's width. The stack's resistance rises from about
20 to about 39 ohm, which at some 25 uA a stack adds under 1 mV to the drop.
The global router's M3 capacity after the obstructions is 1,091,348 at
placement (25.7% less than without them).

Stages
------

=================== ====== ==========================================================
Stage               Ended  Result
=================== ====== ==========================================================
Synthesis           11:28  101,291 cells, 15,928 flops
Global placement    11:55  25 minutes
Detailed placement  12:00  utilization 54.3%, setup +6.1 ps, hold -8.0 ps
Clock tree          12:31  setup +8.3 ps, hold +1.9 ps, 986 hold buffers; 2,018
                           shift-mode hold buffers
Global route        12:50  setup +13.7 ps, hold +10.6 ps, no overflow
Detailed route      14:28  no marker after 11 iterations; no antenna violation
=================== ====== ==========================================================

The scan plan gives nine cclk chains and six lclk chains of 1,000 flops and a
shared chain of 928 (373 cclk, 268 lclk and 287 pclk flops).

Checks run early
----------------

On copies of this run's databases, with the sign-off configuration of
a7fa478:

- ``signoff run --only crossings`` on the power-grid database: every crossing
  listed but ``scan_out``, which has no chain before stitching. It first found
  eight unlisted crossings from the status register, which synthesis of the
  mended RTL names ``u_regs.held_snapshot``; the entry now names that.
- ``--only structure,rtl,size,equiv,gatesim`` on the same database: size,
  equiv, rtl and gatesim passed; structure failed on the scan ports and pins
  that only stitching drives.
- ``--only structure,crossings`` on the stitched database: structure passed;
  crossings listed ``tap_hdr`` and ``tap_valid`` as asynchronous inputs to the
  tap FIFO, which the same check on the power-grid database did not. The
  cause was not traced here; the sign-off on the final database judges it.

The global route is shown in ``f18_groute.png``. On copies of its database,
the scan shift simulation passed with 15,928 scan flops shifted through all 16
chains, and the four-state power-up run passed on its netlist and on the RTL.

Detailed routing
----------------

Pin access took 9 minutes and the first iteration 23, on eight threads, with a
memory peak of 18.3 GB. The markers fell from 45,301 after the first
iteration to 10,593, 9,270, 759, 136 and 37 after the sixth, and the route
ended with none after the 11th iteration, 98 minutes after it started. Run
f17, with the full-width via stacks and the same placement density, had 360
markers after its fifth iteration and 87 after its 15th, 85 of them on M3
beside those stacks.

ECO
---

Each ECO round reads the extraction of the database before it. Each round's
incremental detailed route took about 35 minutes on eight threads, most of it
in pin access, and memory peaked at 22.8 GB.

============ ================================= ============================== ===========
Round        Setup and hold at its start (SS   Changes                        Markers
             setup, FF hold, extracted)                                       after its
                                                                              route
============ ================================= ============================== ===========
First full   setup -46.6 ps (TNS -7.1 ns),     181 resizes (163 Vt swaps)     0
(14:30 to    hold +5.3 ps                      and 26 buffers; +20.0 ps on
15:26)                                         the round's estimate; 120 nets
                                               routed again
Shift        shift-mode hold +1.9 ps           one hold buffer; 2 nets        0
(15:28 to                                      routed again
16:06)
Last full    setup -21.1 ps (TNS -0.9 ns),     30 resizes (24 Vt swaps);      0
(16:07 to    hold +5.3 ps                      +20.3 ps on the round's
17:00)                                         estimate; 28 nets routed again
Last ECO     setup -9.4 ps (TNS -0.16 ns),     two clock leaf drivers sized   0
stage        hold +5.3 ps, shift-mode hold     up for clock slew (69.2 and
(17:08 to    +11.7 ps                          70.0 ps to 57.7 and 58.9 ps)
17:51)
============ ================================= ============================== ===========

The marker rounds found no marker. The extraction after the last full round
read setup -9.4 ps in the full and degraded modes, against +20.3 ps on the
round's own estimate, and the last ECO stage, which mends only shift-mode hold
and clock slew, left it at -9.5 ps. The worst path runs from
``u_splitter.r2_pos_first[0]`` to ``u_splitter.slot_data[3][138]`` through
RVT gates, a BUFx6f that drives 53 loads among them.

The flow therefore gained a setup stage after the last ECO stage
(``flow/eco_setup.tcl``, commit 14e077d): it swaps combinational cells on the
paths under its margin from RVT to LVT, which keeps every outline and pin, so
no wire moves and the stage's extraction stays valid, and it keeps 15 ps of
full-mode hold through each swapped cell. On the extraction after the last
full round, with a margin of 5 ps, nine swaps took setup from -9.4 ps to
+5.6 ps in one round, with hold unchanged at +5.3 ps (a session outside the
flow). The committed stage uses a margin of 10 ps. The run was stopped at
18:13, during the last marker stage, its clone was fast-forwarded to 14e077d,
whose content keys of every stage up to the last ECO stage are those of
b6e69fa, and ``make signoff`` was started again; it made the setup stage from
the last ECO stage's database.

The setup stage (18:13 to 18:20) swapped 22 cells in its first round, which
took setup from -9.5 ps to +5.6 ps on 126 paths that were under 10 ps, and one
more in its second round, to +10.5 ps. Its reports on the same extraction:

========= ============= ============= =========================================
Mode      Setup, SS     Hold, FF      Slew, capacitance and fanout
========= ============= ============= =========================================
full      +10.5 ps      +5.3 ps       no violator
degraded  +10.5 ps      +5.3 ps       no violator
shift     +1,466.4 ps   +11.7 ps      no violator
========= ============= ============= =========================================

The last marker stage (to 18:38) found no marker to route, and fill and GDS
ended at 18:39 (``f18_final.png``). From the empty build folder to the GDS
the run took 7 hours 19 minutes of wall time, with the restart at 18:13.

Hand-off views
--------------

The hand-off that began after the GDS was cut off by the end of the working
day with the netlists, the SPEF files and four of the six resolved
constraints written. The build folder was kept, and in a new clone of main
with ``build`` linked to it every stage through the GDS was up to date by
content key; ``make -j 4 handoff`` (19:58 to 20:16) wrote the two shift-mode
constraints and the four timing models. ``make views`` copied them into
``views/`` (commit 7863565). The abstract equals release 1.4's, since the
outline and the pins did not move.

The four models were then written a second time from the same final
database, in four new sessions with an empty folder of derated parasitics
(``flow/handoff_model.tcl`` with ``BUILD`` set to a scratch folder that links
the final database, the SPEF files and the resolved constraints). All four
equal the first ones byte for byte:

==================== ========== ==================
Model                Bytes      SHA-256, first 16
==================== ========== ==================
tru_full_ss.lib      5,824,388  2135eb97e08064b7
tru_full_ff.lib      5,786,225  3f912eb8ad9ebb2b
tru_degraded_ss.lib  5,824,381  80dd417d001b372c
tru_degraded_ff.lib  5,786,243  56f4671961cb382c
==================== ========== ==================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` ran in that clone at 7863565 (20:46
to 22:20). The flow and the hand-off were up to date, and the sign-off ended
SIGNOFF FAIL with 29 checks passed and two failed:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 700 s
           error chain_ends_on_first_stage: the command fails without the fault: 11 passed, 1 failed
   FAIL  record       13 of 18 items passed, 0 s
           fail cell_area_um2: 15423, recorded as 14593 (within 292)
           fail excepted_endpoints: 91928, recorded as 85148 (within 0.02)
           fail power_mw: 117.43, recorded as 111.88 (within 2.24)
           fail synth_cells: 1.0128e+05, recorded as 94996 (within 1.9e+03)
           fail timed_endpoints: 1.3177e+05, recorded as 1.233e+05 (within 2.47e+03)
   SIGNOFF FAIL tru (not signed off): 29 passed; failed: faults, record; not applicable: frozen, antenna, levels

- ``faults``: the fault ``chain_ends_on_first_stage`` runs the floorplan check
  on the final database, and that check fails without the fault, on
  utilization alone: 55.3% of the core, where the check allows 49% to 55%
  around the 53% that the outline was sized for. The same own check failed
  in ``make signoff`` (below). The mended RTL came to 54.3% after placement,
  and the clock tree, the hold buffers and the ECO added a point.
- ``record``: ``runs/signoff.csv`` held run f14's figures, and the mended RTL
  has 6.6% more cells, 5.7% more cell area, 5.0% more power and 6.9% more
  timed endpoints. A run of the checks that give these figures with
  ``--record`` renewed the file (below).

Every other check passed, ``rebuilt`` among them (12 of 12 items: the views
of 7863565 equal the build's). Figures of the run:

================================ ==============================================
Figure                           Run f18
================================ ==============================================
Setup, SS                        +10.5 ps in the full and degraded modes
Hold, FF                         +5.3 ps in the full and degraded modes;
                                 +11.7 ps in shift mode
Static IR drop                   1.44% on VDD (10.1 mV), 1.39% on VSS
                                 (9.74 mV)
Power                            117.4 mW
Cell area                        15,423 um2
Wire length                      903,425 um
Cells in synthesis               101,281 (the sign-off's count)
Bench                            throughput 97.56%, latency 12 cycles, 20
                                 rate switches
Mutants                          survivors 16 and 26, the known two
================================ ==============================================

The worst setup and hold path of each mode and corner in the sign-off's
timing reports (``scripts/worst_paths.py``):

======== ====== ===== ========= ============================================== ====================================================
Mode     Corner Check Slack ps  Startpoint                                     Endpoint
======== ====== ===== ========= ============================================== ====================================================
full     SS     setup +10.5     ``u_splitter.r2_pos_second[3]$_DFF_P_``        ``u_splitter.slot_data[1][232]$_DFFE_PP_``
full     SS     hold  +10.0     ``scan_in[9]``                                 ``u_clocks.u_rate_sync_degraded.sync_stage1$_DFF_P_``
full     TT     setup +156.1    ``link_tx_ready``                              ``u_egress.link_tx_data[42]$_DFFE_PP_``
full     TT     hold  +9.7      ``scan_in[9]``                                 ``u_clocks.u_rate_sync_degraded.sync_stage1$_DFF_P_``
full     FF     setup +220.6    ``link_tx_ready``                              ``u_egress.link_tx_data[364]$_DFFE_PP_``
full     FF     hold  +5.3      ``scan_in[2]``                                 ``u_splitter.slot_data[4][332]$_DFFE_PP_``
degraded SS     setup +10.5     ``u_splitter.r2_pos_second[3]$_DFF_P_``        ``u_splitter.slot_data[1][232]$_DFFE_PP_``
degraded SS     hold  +10.0     ``scan_in[9]``                                 ``u_clocks.u_rate_sync_degraded.sync_stage1$_DFF_P_``
degraded TT     setup +176.3    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[16]$_DFFE_PP_``
degraded TT     hold  +9.7      ``scan_in[9]``                                 ``u_clocks.u_rate_sync_degraded.sync_stage1$_DFF_P_``
degraded FF     setup +246.0    ``core_cpl_ready``                             ``u_cpl_synth.core_cpl_data[16]$_DFFE_PP_``
degraded FF     hold  +5.3      ``scan_in[2]``                                 ``u_splitter.slot_data[4][332]$_DFFE_PP_``
shift    SS     setup +1466.4   ``apb_psel``                                   ``apb_pslverr``
shift    SS     hold  +42.3     ``u_egress.cpl_avail_sampled$_SDFF_PP0_``      ``u_egress.p_avail_sampled$_SDFF_PP0_``
shift    TT     setup +1544.3   ``apb_psel``                                   ``apb_pslverr``
shift    TT     hold  +25.4     ``u_splitter.slot_data[3][13]$_DFFE_PP_``      ``u_splitter.slot_data[4][5]$_DFFE_PP_``
shift    FF     setup +1587.8   ``apb_psel``                                   ``apb_pslverr``
shift    FF     hold  +11.7     ``u_splitter.slot_data[3][13]$_DFFE_PP_``      ``u_splitter.slot_data[4][5]$_DFFE_PP_``
======== ====== ===== ========= ============================================== ====================================================

Own checks
----------

``make signoff`` ran the project's own checks beside the sign-off: 12 passed
and the floorplan check on the final database failed.

================================ ==============================================
Check                            Run f18
================================ ==============================================
Floorplan, final database        FAIL: utilization 55.3% of the core (53%,
                                 -4/+2), taps and fill left out; the other 11
                                 items pass, and no chain ends on one of the
                                 85 first stages
Clock targets on the clock-tree  pass
database
Clock targets on the extraction  pass: insertion cclk 333.7 ps, lclk 296.1 ps
                                 full and 296.8 ps degraded, match 0.7 ps,
                                 skew cclk 51.7 ps, lclk 64.9 ps in both
                                 modes, pclk 7.3 ps, SLVT 0% (LVT 15.0%, RVT
                                 85.0%)
Scan shift                       pass, 15,928 scan flops on 16 chains, the
                                 longest 1,000
Four-state run, RTL and final    pass
netlist
lclk mux, RTL                    pass
lclk mux, routed delays          pass at SS (shortest pulses 537 ps high and
                                 463 ps low) and FF (515 ps and 485 ps)
Rate-switch run on the final     pass, 20 rate switches
netlist
Abstract                         pass
Hand-off constraints             pass, largest difference 0.00 ps
Timing models                    pass, largest difference 3.14 ps in setup and
                                 2.56 ps in hold (``apb_paddr``, both SS
                                 models)
Parent-level session             pass
================================ ==============================================

The clock figures are read on ``eco_hold.spef``, the extraction before the
setup stage, whose swaps change no clock cell.

Record
------

``signoff run signoff/tru.toml -j 8 --record --only
bench,size,placement,power,routing,slack,exceptions,constrained,goals`` on
the same build renewed the figures of those checks in ``runs/signoff.csv``,
which had held run f14's.
