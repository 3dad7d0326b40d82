f9: a clean-clone rebuild, release 1.1
======================================

Run f9 took commit 3b539d8 from a clean clone and an empty build folder
through ``make final`` and ``make handoff`` at the pinned thread counts (eight
for placement and routing), to see whether the flow rebuilds run f8's layout
from committed files alone. Its detailed route was held stopped for 8 minutes
while run f8's third sign-off finished, since the two together would have
needed more memory than the machine has. The flow took 4 hours 11 minutes.

Every database equals run f8's byte for byte, by MD5 sum:

========================== ========== =====================================
Database                   Finished   Against run f8
========================== ========== =====================================
``synth.v``                22:26      identical
``cts.odb``                23:09      identical
``groute.odb``             23:17      identical
``droute.odb``             00:26      identical
``eco_full1.odb``          01:06      identical
``eco_shift.odb``          01:33      identical
``eco.odb``                01:57      identical
``eco_hold.odb``           02:21      identical
``final.odb``              02:33      identical
========================== ========== =====================================

The GDS differs from run f8's in 1,488 bytes, all in the dates of its library
and structure records, and each SPEF only in its ``*DATE`` line. The
resolved constraints and the abstract equal the committed ones.

The timing models did not. Run f8's clone had made its derated SPEF copies
for the model sessions from the hand-off before the last ECO stage, and the
sessions kept any copy that existed, so run f8's models lacked the parasitics
of that stage's eleven delay cells and its resized clock leaf. Against run
f9's, the ``apb_prdata`` arcs differed by up to 8.4 ps at SS, and the
constraint arcs of ``scan_en`` and ``rate_sel``, which no check compares, by
far more. Commit 951e867 keeps each copy with the SHA-256 of its source and
commits run f9's models. The clone was brought to that commit, and the models
were made again with the new script before the checks below.

At commit 951e867 the views were made again in the clone (the resolved
constraints, the abstract and the models all equal the committed ones), and
``signoff run signoff/tru.toml -j 10 --release`` ran beside the project's own
checks. It ended SIGNOFF PASS in 38 minutes, 31 checks passed (``rebuilt``,
``faults`` and ``record`` among them) and frozen, antenna and levels not
applicable. Its figures equal those of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_link_throughput_pct=96.2 bench_latency_cycles=12
   bench_rate_switches=20 synth_cells=94996 die_area_um2=33804
   core_area_um2=32998 cell_area_um2=14587 wire_length_um=8.9709e+05
   power_mw=111.88 period_ns=1 setup_slack_ns=0.01348 hold_slack_ns=0.005361
   SIGNOFF PASS tru: 31 passed; not applicable: frozen, antenna, levels

All 13 own checks passed: timing models (largest difference 2.4 ps in setup
and 2.5 ps in hold), resolved constraints (every endpoint equal), the
parent-level session, the abstract, the floorplan, the clock targets on the
tree and on the extraction, scan shift, the four-state run on the RTL and the
final netlist, the lclk mux with and without the routed delays, and the
rate-switch run on the final netlist. The parent-level session shows the same
6.6 ps miss on the straight-through copy's link outputs as run f8 (Integration
notes, Known misses). Run f9 is release 1.1.
