Release 1.2 of the transaction rescue unit
==========================================

Release 1.2 is the hard block ``tru`` in ASAP7 of run f10 (``runs/f10.rst``).
Run f10 was ``make signoff`` in a clean clone with an empty build folder. The
clone was made at commit 75999e6 and brought to b677363 while the flow ran;
no file that the flow reads changed between them. Its flow, hand-off views
and 13 own checks passed. The sign-off command refused ``--release`` with
``--record`` in one run, so ``make signoff SIGNOFF_ARGS=--release`` ran again
at commit 82d3e46, with the flow and views up to date, and ended
SIGNOFF PASS with 31 checks passed. Its databases equal those of runs f8 and f9 byte for byte.

Release 1.2 keeps the layout of release 1.1 (run f9). What is new:

- The GDS is written without time stamps and the hand-off SPEF with a fixed
  date, so a rebuild of the same database gives the same SHA-256 in the
  manifest.
- Every own check has a ``[[fault]]`` entry that the sign-off plants: clock
  targets, SLVT share, scan shift, four-state power-up and the lclk mux
  pulse are new.
- The parent-level trial no longer derates the timing models again, and the
  integration notes give the commands that keep a chip's derates off the
  block (review row 30). The link output miss that releases 1.0 and 1.1
  listed came from that double derate.

Release 1.1 was run f9, and release 1.0 run f7, whose four-state run failed on
the final netlist.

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

The figures are those of run f8, from ``signoff`` on the extracted parasitics
and from the project's own checks. Runs f9 and f10 gave the same on the same
database.

=============================================== =================================
Target                                          Run f8
=============================================== =================================
Setup, SS (limit 0 ps)                          +13.5 ps full, +20.2 ps degraded
Hold, FF (limit 0 ps)                           +11.4 ps, shift-mode output hold
                                                +5.4 ps
Slew, capacitance and fanout                    met in every mode and corner
Insertion at SS (limit 350 ps)                  cclk 319.1 ps, lclk 296.9 ps full
                                                and 297.5 ps degraded
lclk mode match (limit 25 ps)                   0.6 ps
Skew per domain (limit 80 ps)                   cclk 37.8 ps, lclk 34.7 ps,
                                                pclk 8.4 ps
Link throughput (at least 95%)                  96.2%
Latency (at most 14 cycles)                     12 cycles
Rate switches on the RTL and the final netlist  20 without loss, duplication or
                                                reordering
Four-state power-up, RTL and final netlist      every output and status bit known
Cells in synthesis                              95,006
Die                                             150.120 x 225.180 um
Utilization, final without fill                 52.7%
SLVT share (at most 32%)                        0%
DRC, LVS and routing                            pass, no router marker
Static IR drop (at most 3%)                     1.42% on VDD (9.93 mV), 1.38% on VSS
Power                                           111.9 mW
Timing models against the flat block            within 2.4 ps in setup and 2.5 ps
(limit 5 ps)                                    in hold
Resolved constraints against the mode files     every endpoint equal
(limit 0.5 ps)
=============================================== =================================

Known misses
------------

- Size: 95,006 cells against the statement of work's estimate of about
  50,000. It stands in ``signoff/pending`` with its cause.
- Two surviving mutants, which no test within the interface specification can
  reach.
- Setup at global route is +5.9 ps, short of the +10 ps aimed at; the ECO
  brings it to +13.5 ps (``runs/f10.rst``, A trial at global route).

Rebuilding
----------

The release rebuilds from a clean clone with the tools of the ``chip`` machine
image. ``make final`` builds the database and GDS in about four
hours, most of it in detailed routing and the ECO (one route needs up to
43 GB), and ``make signoff`` adds the hand-off views, the whole ``signoff`` run
and the project's own checks. Every stage is redone when the content of its
inputs changes.

Run f10 is that rebuild: ``make final`` took 3 hours 53 minutes, and the
hand-off views, the whole ``signoff`` run and the own checks about 50 minutes
more.
