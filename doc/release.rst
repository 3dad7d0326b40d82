Release 1.1 of the transaction rescue unit
==========================================

Release 1.1 is the hard block ``tru`` in ASAP7 of run f9 (``runs/f9.rst``),
built from a clean clone of commit 3b539d8 with an empty build folder, with
the hand-off views of commit 951e867. Its databases equal those of run f8
(``runs/f8.rst``) byte for byte. ``signoff run signoff/tru.toml --release`` on
it ended SIGNOFF PASS with 31 checks passed, and every own check passed.

Release 1.0 was run f7 (``runs/f7.rst``). Its sign-off and release run passed
too, but its four-state run failed on the final netlist. Release 1.1 keeps
the RTL of 1.0. Its synthesis maps each synchronous reset to its own gate at
the D pin, which makes every output and status bit known after reset on the
final netlist, and a last ECO stage mends shift-mode output hold and one clock
leaf's slew. The timing models' output arcs are tables of the port transition
and the load, and the resolved constraints come in one file for each mode and
corner.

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
and from the project's own checks, and run f9 gave the same on the same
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
- In the parent-level trial, the link outputs of the copy whose ports go
  straight to the parent's pins miss setup by 6.6 ps in the full mode at SS,
  while the flat block meets their budget with 28.7 ps to spare. The cause has
  not been traced (Integration notes, Known misses).

Rebuilding
----------

The release rebuilds from a clean clone with the tools of the ``chip`` machine
image. ``make final`` builds the database and GDS in about four
hours, most of it in detailed routing and the ECO (one route needs up to
43 GB), and ``make signoff`` adds the hand-off views, the whole ``signoff`` run
and the project's own checks. Every stage is redone when the content of its
inputs changes.

Run f9 is that rebuild. It took 4 hours 11 minutes to GDS, and 43 minutes
more for the views, made one after another.
