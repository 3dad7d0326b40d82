h1: hand-off views from the database of run f3
==============================================

The hand-off views were built with ``make handoff`` from the final database of
run f3, without building the earlier stages again (``make -o
build/tru/final.odb -o build/tru/final.gds``). Each session ran on one thread,
four at a time. The target took 4 min 27 s: 1.5 min for the netlists, the
abstract and the extraction, 2.5 min for each mode's constraints and 1.6 min
for each timing model.

The parasitics equal those of the sign-off run on the same database, line for
line apart from the date. The netlist for simulation equals the one that the
sign-off exports, and the netlist for LVS equals the flow's ``final_pg.v``. A
second build of the shift constraints and of the full mode's SS model gave the
same bytes.

Constraints
-----------

The first build read the kit's Liberty as it is. With test_mode at 1, the kit's
clock gate then passes no rising edge, so the lclk registers had no tclk in
shift mode. The mean tclk arrival, and with it the reference pin of every shift
port, came from the other registers alone. Timed with a sequential Liberty
whose gate arc has no condition, as the sign-off times it, that file missed
the mode file by up to 20.2 ps:

========= ====== ========== ========== ==================
Mode      Corner Hold, own  Hold,      Largest endpoint
                 (ps)       resolved   difference (ps)
                            (ps)
========= ====== ========== ========== ==================
shift     SS     -43.22     -55.02     20.24
shift     FF     -64.75     -64.75     18.07
========= ====== ========== ========== ==================

Every session of the hand-off and of its checks now reads such a copy of the
sequential Liberty (``flow/corner.tcl``). The mode files then give the
sign-off's own worst slacks in every mode and corner, and ``make
check-handoff`` gave:

========= ====== ========== ========== ========== ========== ========= ======== ========== ======
Mode      Corner Setup, own Setup,     Hold, own  Hold,      Endpoints Largest  Endpoints  Result
                 (ps)       resolved   (ps)       resolved             (ps)     over
                            (ps)                  (ps)                          0.5 ps
========= ====== ========== ========== ========== ========== ========= ======== ========== ======
full      SS     2.14       1.75       -8.45      -8.48      77,144    0.39     0          PASS
full      FF     222.78     222.71     -7.41      -7.71      77,144    0.30     0          PASS
degraded  SS     5.02       5.02       -8.45      -8.48      77,144    0.39     0          PASS
degraded  FF     228.30     228.03     -7.41      -7.71      77,144    0.30     0          PASS
shift     SS     1451.10    1451.09    -43.22     -43.22     62,365    2.17     2,622      PASS
shift     FF     1578.47    1578.47    -64.75     -64.75     62,365    0.05     0          PASS
========= ====== ========== ========== ========== ========== ========= ======== ========== ======

The check compares the worst setup and hold slack of each capture clock. In
shift mode at SS, 2,622 endpoints at the ports differ by up to 2.17 ps,
because one reference pin (``u_tap_fifo.entry[9]``) serves both corners, and
it lies further from the SS mean than the pin that a session of SS alone
picks. On a copy of the full
mode's file with 31 ps of cclk setup uncertainty, ``make check-handoff-fault``
saw the check fail (worst setup slack at cclk 1.00 ps lower).

Abstract
--------

``write_abstract_lef`` alone writes each layer's shapes, about 5,800 of them on
M4, and ``make check-abstract`` fails it: the core is open on M1 to M7. With
``-bloat_occupied_layers`` each layer that holds a shape, M8, M9 and the
threshold implants included, is one rectangle over the block, and the check
passes: 1,490 pins equal to the database's, each on its edge, and VDD and VSS on
M9 only. ``make check-abstract-fault`` saw it fail on a copy with
``apb_paddr[0]`` on M4.

Not checked
-----------

The timing models were not compared with the block's own timing, the LVS
netlist was not run through LVS, and no whole ``signoff`` run has read the
views yet. ``signoff run --only rebuilt`` passed 8 of 8 items on the committed
copies.
