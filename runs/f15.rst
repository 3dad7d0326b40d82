f15: release 1.4 rebuilt, with the timing models in a canonical order
======================================================================

A clean clone of release 1.4 (33f50e9) with an empty build folder rebuilt
every layout result of run f14, but ``signoff run --release`` failed
``rebuilt``: the full-mode timing models had the same size and the same
timing groups as the committed ones, in another order. ``write_timing_model``
writes the groups of a pin constrained against several clocks in an order
that changes from one session to the next.

Run f15 started from a clean clone of 33f50e9 with an empty build folder at
20:58 and made every stage through GDS. ``make handoff`` at 33f50e9 then
wrote all four models, and each differed from the committed one (run f14's) in
64 lines, with the same lines when both are sorted. The first difference is in
the groups of ``rate_sel``:

.. code-block:: text

   1663c1663
   <         related_pin : "lclk_f";
   ---
   >         related_pin : "pclk";

Fix
---

``canonical_order`` in ``flow/model.tcl`` sorts the timing groups of each pin
by related pin, timing type, timing sense and ``sdf_cond``, the pins and buses
of each group by name and the bits of a bus from the highest, and keeps every
other line in its place. ``flow/handoff_model.tcl`` runs it on each model
before the header is written. No two groups of a pin share related pin, type
and condition, so the order changes no arc that OpenSTA reads.

The clone was fast-forwarded to 048fde7, which adds the fix and changes no
content key of a layout stage, so only the four model sessions ran again.
A second session of each writer on the same final database, in a build
folder of its own, gave:

============ ================================ ================================
Model        Old writer (33f50e9), two        New writer (048fde7), two
             sessions                         sessions
============ ================================ ================================
full, FF     64 lines differ, same lines      same bytes
full, SS     64 lines differ, same lines      same bytes
degraded, FF 64 lines differ, same lines      same bytes
degraded, SS 64 lines differ, same lines      same bytes
============ ================================ ================================

Both sessions of the old writer, sorted by ``canonical_order``, equal the new
writer's models byte for byte. ``make views`` then changed only the four
models and their lines in ``views/manifest.txt``; the GDS, both netlists,
both SPEF files, the abstract and the six resolved constraints have run f14's
sizes and SHA-256. The views were committed as f6fdfa7.

Result
------

``make signoff SIGNOFF_ARGS=--release`` started at f6fdfa7 on this build at
03:29. The flow and the hand-off were up to date, and ten of the 13 own checks
had passed (the floorplan, both clock checks, the scan shift, both four-state
runs, both lclk mux checks, the rate-switch run on the final netlist and the
abstract check) when the machine was shut down at about 04:00, with
``check-handoff``, ``check-model``, ``handoff-parent`` and the ``signoff`` run
still to come. Run f15 has no verdict, and its build folder was lost with the
machine. A clean clone of f6fdfa7 started the release run again as run f16,
which was stopped during the clock tree (``runs.rst``), so no release run of
these views has ended, and the canonical order goes into the next release.
