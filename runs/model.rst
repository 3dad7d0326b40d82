m1: timing models against the flat block
========================================

The models were written and checked on a copy of the global-route database of
the release RTL, with parasitics estimated from the global route
(``estimate_parasitics -global_routing -spef_file``), because no routed
database existed yet. ``make check-model`` compared each model in the small
parent with the flat block and the same SPEF, in both functional modes at SS
and FF. The figures below are differences of worst slack, model minus flat, in
ps, so a positive figure is optimistic.

Causes
------

Three faults of the models of run f3 were traced on a block of four flops
with a clock mux (``tests/cases/model_mux``), which shows each of them.

- write_timing_model relates each arc to the pins of its clock, and lclk is
  generated on the mux output, which is no port. No link-side group had an
  arc.
- write_timing_model leaves out every set_timing_derate. Derates of 0.5 and
  2.0 in the small block's session changed no value of its model.
- Each output has one clock-to-output arc for each clock edge, taken from the
  latest arrival. On the small block the output's earliest arrival at 0.72 fF
  is 232.8 ps and its latest 379.7 ps, and the arc gives 383.1 ps rising and
  374.7 ps falling.

Fix
---

The model session rewrites the resolved constraints (``flow/model.tcl``). The
derates go into scaled copies of the Liberty delay tables and of the SPEF
resistances, read as the corner's max and min views. lclk is replaced by its
selected source clock, timed through the mux, and the other clocks stop at the
mux output, whose arcs from the unselected inputs are disabled as well. Without
the disabled arcs, the insertion delay of ``lclk_d`` in the full mode read the
lclk tree (396 ps) in place of the switch registers (107 ps). Without the
scaled resistances, output setup was up to 8.6 ps optimistic at SS.

Three changes to the check followed. The flat block credits link inputs with
the spread of lclk's source latency through the mux as reconvergence
pessimism (12.3 ps at SS), so the flat session writes it out and the parent
takes it off the link budgets. Without that, the link inputs were 11 to 15 ps
pessimistic in setup and 10 to 22 ps in hold. ``link_up`` is compared at its
link-side captures only, since its path to the cclk synchronizer is bounded
with ``-ignore_clock_latency`` as the asynchronous inputs are. The parent
holds the block's false path from ``rst_link_n`` to the link beat markers,
whose absence had put those outputs 463 ps off in setup in the degraded mode.

Results
-------

======= ==================== ================ ================ ============== ===============
Case    Group                Setup, before    Hold, before     Setup, after   Hold, after
======= ==================== ================ ================ ============== ===============
full SS core and APB inputs  +4.5 to +38.3    +16.7 to +32.8   -1.7 to +4.4   +0.3 to +2.1
full SS link inputs          no arc           no arc           -1.4 to +2.1   -0.3 to +2.8
full SS outputs              +0.9 to +527.8   +42.9 to +201.7  +3.2 to +4.7   +48.9 to +315.0
full FF core and APB inputs  +2.3 to +20.9    +8.9 to +18.4    -0.3 to +2.1   +0.2 to +0.9
full FF link inputs          no arc           no arc           -0.9 to -0.1   -0.4 to +0.9
full FF outputs              +2.3 to +301.2   +21.2 to +113.2  +0.7 to +2.1   +25.1 to +177.9
======= ==================== ================ ================ ============== ===============

Before, ``link_up`` had an arc to cclk alone, and the link outputs only the
path from ``rst_link_n``, which set their setup figures above +500 ps at SS.

After the fix, the degraded mode gave the same figures within 0.3 ps for every
group on the core side and within 0.5 ps on the link side. Every input group
and the setup of every output group now lie within the 5 ps tolerance in every
mode and corner. The hold of the 12 output groups fails in each of the four
cases (``link_tx_sop`` +315.0 ps at SS), which stands in ``signoff/pending`` as
a fault of the tool. The model steps of ``make handoff`` and of
``make timing-model-own``, run by hand with the targets' settings, gave the same
figures. The check still refuses an FF model in place of the SS one, with its
own message.

Not checked
-----------

The models were not written from a final database with its extraction, and
the committed views in ``views/`` were not built again.

Earliest arcs on run f6
-----------------------

The models of run f6 were written from its final database and its extraction.
Every group passed in setup, but output hold was 25 to 273 ps optimistic,
because each output arc of the model writer holds the latest delay alone. The
input hold of ``apb_paddr`` was 6.1 ps pessimistic at SS, because the writer
finds each setup and hold value with no transition at the input or at the
clock pin. The driven ``apb_paddr[4]`` reaches its first buffer later than an
undriven one, and a model written with the parent's transitions (34.4 ps at
the input, 14.4 ps at ``pclk``) gave a hold value of 91.25 ps in place of
99.15 ps.

The model session now adds two steps after the writer (``flow/model.tcl``).
Each output arc gets a second arc between the same pins with the earliest
delay, timed in the same session at each of the kit's input transitions
(5 to 320 ps) and at each load of the written arc. A clock arc takes the
earliest arrival at the output from the clock edge, and an input-to-output
arc the earliest path from that input alone. The written arcs have no
transition axis, and a tree driven at 24 ps is about 8 ps slower than one
driven at none, so the earliest tables run over both. The setup and hold
values of the inputs become tables of both transitions, from the writer run
again at 5, 20 and 80 ps on the inputs and on the clock pins.

OpenSTA keeps a second timing group between the same pins, but gives it the
tables of the first one with the same type and condition. On the small block,
a copy of the ``core_out`` arc 100 ps earlier left the hold slack at
315.8 ps, and the same copy with ``sdf_cond : "1'b1"`` gave two edges
(337.66 and 437.66 ps), with setup at 198.73 ps as before and hold at
215.8 ps. The early arcs carry that condition. Separate ``-min`` and ``-max``
model files also worked, at the cost of a second file for each model.

On the small block (``tests/cases/model_mux/run.sh``), the output hold of the
models fell from +78.1 to +183.0 ps to +0.3 to +4.1 ps. The early arc of
``core_out`` at 0.72 fF and 5 ps is 243.34 ps rising and 234.68 ps falling,
the session's own earliest arrivals. The +4.1 ps of ``link_out`` at SS is the
capacitance of the model's ``lclk_f`` pin, which the writer gives as its
largest value (4.51 fF against 3.63 fF in the early view of the flat block).

======= ============ ============== ================ ============== =============
Case    Group        Setup, f6      Hold, f6         Setup, after   Hold, after
======= ============ ============== ================ ============== =============
full SS inputs       -2.1 to +4.5   -6.1 to +2.8     -1.8 to +4.5   -0.5 to +1.1
full SS outputs      +2.2 to +4.3   +48.3 to +273.4  +2.2 to +4.3   -0.7 to +0.6
full FF inputs       -1.8 to +2.0   -1.5 to +0.7     -2.5 to +2.0   -0.4 to +1.1
full FF outputs      +0.7 to +1.8   +25.2 to +150.8  +0.7 to +1.8   -0.5 to +0.2
======= ============ ============== ================ ============== =============

The degraded mode gave the same figures within 0.5 ps. ``make check-model``
passes in every mode and corner, and ``make check-model-fault`` still fails
with its own message. The output arcs of the writer are the same as in run
f6, so output setup did not move. The models that ``make timing-model-own``
writes, with their own extraction, pass as well.

Each model session takes 5.5 to 6 minutes with four threads, of which the
writer's nine further runs take 3.5 minutes and the earliest arcs 30 s.

At clock transitions of 160 and 320 ps, 14 to 26 points of the earliest
tables lie above the writer's arc, which does not grow with the transition.
The asynchronous resets keep only the writer's arc to the link outputs,
since the block's constraints leave their paths false in hold. The
``faults`` check of the sign-off was not run again.
