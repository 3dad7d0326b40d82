Release 1.0 of the transaction rescue unit
==========================================

Release 1.0 is the hard block ``tru`` in ASAP7, built by ``make signoff`` from
the RTL of commit 9a55207 and later (the last RTL changes of the release) and
the flow of the release commit. It is not signed off. Run f4's whole ``signoff`` run ended SIGNOFF FAIL: 24 checks pass; lvs, slack and electrical failed, and rtl, routing and faults are open on their rows. The electrical failure was only the row that run f4 left with nothing under it, since removed, and the lvs and shift-mode slack misses now stand on rows of their own, so the same figures give SIGNOFF OPEN against the current pending list. No whole run was made after that change.

Contents
--------

================================== ==============================================
Item                               Where
================================== ==============================================
RTL and the reference model        ``rtl/``, ``tb/tru_ref_model.sv``
Testbench and its cases            ``tb/``, ``tests/``
Flow to GDS, ECO included          ``flow/``, ``Makefile``
Mode constraints                   ``constraints/full.sdc``, ``degraded.sdc``,
                                   ``shift.sdc``
Abstract, timing models, resolved  ``views/`` (made by ``make views``)
constraints and the manifest
GDS, netlists and SPEF             ``build/tru/handoff/`` (made by ``make
                                   handoff``; sizes and SHA-256 in
                                   ``views/manifest.txt``)
Sign-off configuration and its     ``signoff/``
open items
Integration notes                  Integration notes (``doc/integration.rst``)
================================== ==============================================

Figures
-------

The figures are those of run f4 (``runs/f4.rst``), from ``signoff`` on the
extracted parasitics and from the project's own checks.

=============================================== =================================
Target                                          Run f4
=============================================== =================================
Setup, full and degraded modes, every corner    met
Hold, full and degraded modes, every corner     met
Hold, shift mode                                -82 ps at SS on scan_in ports,
                                                -12.6 ps at FF on 15 outputs
Slew, capacitance and fanout                    met in every mode and corner
Insertion at SS (limit 350 ps)                  cclk 330.0 ps, lclk 330.1 ps full
                                                and 331.6 ps degraded
lclk mode match (limit 25 ps)                   1.5 ps
Skew per domain (limit 80 ps)                   cclk 46.5 ps, lclk 51.1 ps,
                                                pclk 9.2 ps
Link throughput (at least 95%)                  96.2%
Latency (at most 14 cycles)                     12 cycles
Rate switches on the RTL and the final netlist  20 without loss, duplication or
                                                reordering
Cells in synthesis                              94,148
Die                                             150.120 x 225.180 um
Utilization, final without fill                 52.4%
SLVT share (at most 32%)                        0%
DRC                                             pass
LVS                                             one M3 short to VSS
Static IR drop (at most 3%)                     1.42% VDD, 1.38% VSS
Power                                           111.6 mW
=============================================== =================================

Known misses
------------

Each stands in ``signoff/pending`` with its figure and cause.

- LVS and routing: one M3 short to VSS beside a supply via stack from M2 to
  M7.
- Hold in shift mode at the ports and outputs.
- The rtl check: 1,925 registers, 114 macro inputs and 4 outputs not proved
  equal to the RTL, while equiv passes.
- The timing models miss the flat block by more than 5 ps (``make
  check-model``).
- Size: 94,148 cells against the statement of work's estimate of about 50,000.
- Two surviving mutants of the egress's new reset gating, and the tracker's
  pick-index mutant.

Rebuilding
----------

The release rebuilds from a clean clone with the tools of the ``chip`` machine
image. ``make final`` builds the database and GDS in about two and a half
hours, most of it in detailed routing (one route needs up to 32 GB), and
``make signoff`` adds the hand-off views, the whole ``signoff`` run and the
project's own checks. Every stage is redone when the content of its inputs
changes.
