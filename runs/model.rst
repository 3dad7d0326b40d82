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
