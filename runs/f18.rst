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
ended at 18:39 (``f18_final.png``). The hand-off views and the sign-off had
not ended when this record was written.
