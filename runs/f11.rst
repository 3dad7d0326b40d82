f11: a clean clone with the second setup pass at global route
=============================================================

Run f11 took the head of the repository from a clean clone with an empty
build folder through the flow. It is the first run of three flow changes made
after release 1.2 (run f10):

- global route runs its setup repair a second time from the near-met state
  (commit 24e089b);
- every ECO round and the mode reports read the parasitics before the
  constraints, as the sign-off does, so that the port budgets count from the
  sign-off's reference register (commit 24e089b);
- an ECO route that stops on a pin without access (DRT-1231) is run again
  after the wires of that pin's nets are destroyed, up to five routes (commit
  39aa391).

The clone was made at 24e089b, and ``make final`` started at 11:05 at caa4ea2,
which adds only a change to the parent-level trial. The first ECO round
stopped at 13:05 (below), so the clone was brought to 39aa391 and ``make
final`` was started again at 13:54. It found every stage before the ECO up to
date by content key and began at the ECO.

Flow
----

========================== ========== =========================================
Database                   Finished   Against run f10
========================== ========== =========================================
``synth.v``                11:09      identical
``cts.odb``                11:44      identical
``groute.odb``             11:52      new (setup +15.2 ps, hold +10.9 ps, 7
                                      hold buffers; run f10: +5.9 ps)
``droute.odb``             12:45      new (53 minutes, 31.9 GB peak, 2
                                      markers)
``eco_full1.odb``          14:31      new; the first try stopped at 13:05
``eco_shift.odb``          15:05      new
``eco.odb``                15:44      new, 466 markers (below)
========================== ========== =========================================

Synthesis, the floorplan and the power grid equal run f10's byte for byte, and
so does the clock-tree database. From global route on the databases differ.

Global route
~~~~~~~~~~~~

The stage's setup repair starts from -510.7 ps, as in runs f8 to f10: the
shift-mode hold buffers that the clock-tree stage puts on the ``tap_hdr``
inputs cost the full mode that much before any repair. The first pass stopped
at +5.9 ps, where runs f8 to f10 ended the stage. The second pass inserted 17
buffers and resized 10 cells, and after hold repair (7 hold buffers) and
legalization the stage reports:

.. code-block:: text

   worst slack max 15.2
   tns max 0.0
   worst slack min 10.9
   tns min 0.0
   hold buffers 7

This meets the +10 ps aimed at global route. The database equals the trial's
on run f9's clock-tree database byte for byte. Detailed route then took 53
minutes, peaked at 31.9 GB (run f10: 43.9 GB) and left 2 markers, which the
ECO routes clear.

Extraction still reads setup about 58 ps worse than the global route estimate:
the first ECO round's timing on the extracted route read -42.5 ps (run f10:
-55.7 ps from +5.9 ps).

ECO
~~~

========== ================================ ===================================
Round      Timing before the round          Cells added or resized, nets
                                            routed again
========== ================================ ===================================
full 1     setup -42.5 ps, hold +10.6 ps    68, 134
shift      shift hold -4.6 ps (run f10:     12, 24
           -21.8 ps)
full 2     setup -43.8 ps (run f10:         13, 35
           -290.4 ps)
========== ================================ ===================================

The shift round now reads the parasitics before the constraints. Read the
other way round, as in run f10, the same database's shift hold read -21.8 ps
at FF (a trial of the round's timing on run f10's database gave -4.1 ps in the
new order and -21.8 ps in the old). The round therefore adds fewer hold
buffers, and the last full round starts at -43.8 ps in place of -290.4 ps.

The first round's route stopped twice on a pin without access (DRT-1231):
first on ``u_tracker.unsent_queue[8][2]``'s SI, then, after the wires of that
cell's nets were destroyed, on ``u_regs.counts_apb[3][3]``'s SE. The flow of
release 1.2 retried once, so ``make final`` stopped at 13:05. The flow now
retries up to five routes. In this run the third route ended, but the two
stopped routes had left their unfinished wires, and it kept 3,029 markers
(1,470 shorts and 1,094 end-of-line keep-outs, 2,523 of them on M2 and M3,
1,663 within 25 um of the west edge) through its 40 iterations. The shift round's route, a new
session, brought them to 3. Run f8's first round had done the same with 888
markers.

Every round's first route stopped on the same pin, ``u_tracker.unsent_queue[8][2]``'s
SI. That flop sits in the top row near the west edge (x 7.4 um, y 221.4 um),
and none of its neighbours was added or resized by an ECO round, so the pin
loses its access to the wires already routed round it, not to a new cell. The
main route, which starts with no wires, found access to it. In the last full
round the retry's first iteration ended with 1,914 markers and its last with
466 (222 shorts and 177 end-of-line keep-outs). The marker round
(``flow/eco_drc.tcl``) then destroyed the wires of the 275 signal nets in
them and routed again.

Where the run stands
--------------------

The marker round's first route stopped on the same pin, and it ended at
16:50 with 1,714 markers on 884 signal nets after its two rounds, all routed
in one session. The stages after it (extraction, the mode reports, the last
ECO stage, fill, GDS and the views) had not run when this record was
written. The last ECO stage routes in a session of its own. The run
ends with the session that started it, and the build folder keeps its
databases, so a later ``make final`` in a clone of the same commit starts
from the marker round.

Run f10's rounds show the same pattern: its first two rounds stopped on the
same pin, and their retries left 890 and 12 markers. Its last full round's
route, in a session of its own, did not stop and cleared them to 0, and its
last stage's route left 0 as well.

Nothing of this run has been through ``signoff``, and its views are not
committed: ``views/`` still holds release 1.2's.

What the run shows for the flow
-------------------------------

- The second setup pass at global route meets the stage's +10 ps goal
  (+15.2 ps) and costs 27 cells.
- In the sign-off's order, the ECO rounds find fewer shift-mode hold misses
  (-4.6 ps in place of -21.8 ps), so the last full round starts from
  -43.8 ps in place of -290.4 ps.
- A route that stops on a pin without access leaves its unfinished wires in
  the session, and a retry in the same session keeps most of them (3,029 and
  466 markers), while a route in a new session clears them (3,029 to 3 in
  the shift round). The next step is to run the retry in a session of its
  own, on a database written after the wires of the pin's nets are
  destroyed.

Run f12 (``runs/f12.rst``) made that change and continued from this run's
build folder, whose stages before the ECO it found up to date.
