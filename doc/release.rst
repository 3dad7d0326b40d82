Release 1.0 of the transaction rescue unit
==========================================

Release 1.0 is the hard block ``tru`` in ASAP7, built by ``make signoff`` in
run f7 from commit ae73a0f, with the model scripts of commit e27e349 and the
fault list of commit 282e2db. Its whole ``signoff`` run ended SIGNOFF PASS, 30
checks passed. The figures below that name run f6 were measured again in run
f7 with the same values (``runs/f7.rst``).

A later ``signoff run --release`` on the same build and views passed too, with
31 checks. The head of the repository builds run f8 (``runs/f8.rst``), whose
synthesis keeps each synchronous reset at its own gate and whose last ECO stage
mends shift-mode output hold and one clock leaf's slew. Run f8 passes the
four-state run on the final netlist, which release 1.0 fails, but its own
timing-model and hand-off constraint checks miss their tolerances by 0.75 ps
and 0.09 ps, and the sign-off's faults check fails with the first.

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

The figures are those of run f6 (``runs/f6.rst``), from ``signoff`` on the
extracted parasitics and from the project's own checks.

=============================================== =================================
Target                                          Run f6
=============================================== =================================
Setup and hold, every mode and corner           met
Slew, capacitance and fanout                    met in every mode and corner
Insertion at SS (limit 350 ps)                  cclk 325.2 ps, lclk 290.6 ps full
                                                and 291.0 ps degraded
lclk mode match (limit 25 ps)                   0.4 ps
Skew per domain (limit 80 ps)                   cclk 34.1 ps, lclk 43.8 ps,
                                                pclk 7.3 ps
Link throughput (at least 95%)                  96.2%
Latency (at most 14 cycles)                     12 cycles
Rate switches on the RTL and the final netlist  20 without loss, duplication or
                                                reordering
Cells in synthesis                              94,107
Die                                             150.120 x 225.180 um
Utilization, final without fill                 52.5%
SLVT share (at most 32%)                        0%
DRC, LVS and routing                            pass
Router markers                                  none (run f7)
Static IR drop (at most 3%)                     1.42% on VDD (9.93 mV), 1.39% on VSS
Power                                           111.8 mW
=============================================== =================================

Known misses
------------

Each stands in ``signoff/pending`` with its figure and cause.

- The four-state run fails on the final netlist (``core_cpl_valid`` unknown
  after reset), while the sign-off's gate simulation passes.
- Size: 94,107 cells against the statement of work's estimate of about 50,000.
- Two surviving mutants, which no test within the interface specification can
  reach.

Rebuilding
----------

The release rebuilds from a clean clone with the tools of the ``chip`` machine
image. ``make final`` builds the database and GDS in about two and a half
hours, most of it in detailed routing (one route needs up to 37 GB), and
``make signoff`` adds the hand-off views, the whole ``signoff`` run and the
project's own checks. Every stage is redone when the content of its inputs
changes.
