Release 1.3 of the transaction rescue unit
==========================================

Release 1.3 is the hard block ``tru`` in ASAP7 of run f12 (``runs/f12.rst``).
Run f12 took commit 54bfed5 through the flow in the clone and build folder of
run f11 (``runs/f11.rst``). A clean clone with an empty build folder had made
that folder's stages up to detailed routing in run f11, and they were up to
date by content key, so run f12 ran the ECO, the last ECO stage, fill, GDS
and the hand-off views anew. ``make signoff SIGNOFF_ARGS=--release`` then
ended SIGNOFF PASS with 31 checks passed, and 12 of the 13 own checks passed.
The lclk mux check with the routed delays fails at SS (Known misses).

What is new since release 1.2 (run f10):

- Global route repairs setup a second time from the near-met state of its
  first pass, and reaches +15.2 ps (release 1.2: +5.9 ps), above the +10 ps
  aimed at for that stage.
- Every ECO round reads the parasitics before the constraints, as the
  sign-off does, so that its port budgets count from the sign-off's reference
  register.
- An ECO route that stops on a pin without access (DRT-1231) writes its
  database after the pin's wires are destroyed, and the Makefile routes it
  again in a new session. The routes now end with 0 markers where the
  retries in the same session had kept hundreds to thousands.
- Setup at SS is +17.6 ps in the full mode and +18.0 ps in the degraded mode
  (release 1.2: +13.5 ps and +20.2 ps), hold +11.0 ps at FF and shift-mode
  output hold +5.7 ps.

Release 1.2 was run f10, release 1.1 run f9, and release 1.0 run f7, whose
four-state run failed on the final netlist.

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

The figures are those of run f12, from ``signoff`` on the extracted
parasitics and from the project's own checks.

=============================================== =================================
Target                                          Run f12
=============================================== =================================
Setup, SS (limit 0 ps)                          +17.6 ps full, +18.0 ps degraded
Hold, FF (limit 0 ps)                           +11.0 ps, shift-mode output hold
                                                +5.7 ps
Slew, capacitance and fanout                    met in every mode and corner
Insertion at SS (limit 350 ps)                  cclk 318.0 ps, lclk 297.0 ps full
                                                and 297.6 ps degraded
lclk mode match (limit 25 ps)                   0.6 ps
Skew per domain (limit 80 ps)                   cclk 37.8 ps, lclk 33.1 ps,
                                                pclk 8.5 ps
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
Static IR drop (at most 3%)                     1.42% on VDD (9.93 mV), 1.39% on VSS
Power                                           111.9 mW
Timing models against the flat block            within 2.2 ps in setup and 2.6 ps
(limit 5 ps)                                    in hold
Resolved constraints against the mode files     every endpoint equal
(limit 0.5 ps)
lclk mux with the routed delays                 pass at FF, **fail** at SS (tclk
                                                pulse 5,051 ps for 5,000 ps)
=============================================== =================================

Known misses
------------

- The lclk mux check with the routed delays fails at SS: the tclk pulse at
  the clock root in shift mode is 5,051 ps for 5,000 ps, and the check allows
  50 ps of rise and fall asymmetry, where the tclk path has 50.6 ps. Release
  1.2's database has the same path within 0.2 ps and passed by rounding.
  The check stays failing until the flow sharpens the slew at the tclk group
  buffer (``runs/f12.rst``).
- Size: 95,006 cells against the statement of work's estimate of about
  50,000. It stands in ``signoff/pending`` with its cause.
- Two surviving mutants, which no test within the interface specification can
  reach.

Rebuilding
----------

The release rebuilds from a clean clone with the tools of the ``chip`` machine
image. ``make final`` builds the database and GDS in about four
hours, most of it in detailed routing and the ECO (one route needs up to
43 GB), and ``make signoff`` adds the hand-off views, the whole ``signoff`` run
and the project's own checks. Every stage is redone when the content of its
inputs changes.

Run f12's ECO, last ECO stage, fill and GDS took 1 hour 58 minutes from the
detailed route, and the hand-off views, the whole ``signoff`` run and the own
checks about one hour more. Run f10, a rebuild of release 1.2 from a clean
clone, took 3 hours 53 minutes for ``make final``.
