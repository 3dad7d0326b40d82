Release 1.4 of the transaction rescue unit
==========================================

Release 1.4 is the hard block ``tru`` in ASAP7 of run f14 (``runs/f14.rst``).
Run f14 started from a clean clone of commit e6eef1e with an empty build
folder and made every stage through the last ECO stage. The clone was then
fast-forwarded to commit e615352, which adds the last marker stage and leaves
the content keys of the earlier stages as they were, so a clean clone of
e615352 makes the same databases. ``make signoff SIGNOFF_ARGS=--release``
ended SIGNOFF PASS with 31 checks passed, and all 13 own checks passed.

A clean clone of the release commit, 33f50e9, does not rebuild the release.
It made every database, the GDS, both netlists and both SPEF files byte for
byte as run f14 did, but the full-mode timing models came out with the timing
groups of ``rate_sel`` in another order, and the sign-off's ``rebuilt`` check
failed (run f15). ``write_timing_model`` writes the groups of a pin
constrained against several clocks in an order that changes from one session
to the next. The flow now sorts them, and ``views/`` holds the release's final
database written in that order, with the same lines as the release's models.
No release run of those views has ended, so the fix goes into the next
release with the mended RTL, and there is no release 1.4.1.

The head of the repository is not a release. Its layout, run f18, holds the
mended RTL, and two sessions wrote its four timing models byte for byte
alike. Its release run ended SIGNOFF FAIL: the project's floorplan check
fails on the final database on utilization (55.3% of the core, against the
check's 49% to 55% around the 53% that the frozen outline was sized for), and
so does the sign-off's ``faults`` check, whose fault
``chain_ends_on_first_stage`` runs the floorplan check; ``record`` failed on
figures that the mended RTL moved, and ``runs/signoff.csv`` has since been
renewed with run f18's. Every other check passed (``runs/f18.rst``).

What is new since release 1.3 (run f12):

- The lclk mux check with the routed delays passes at SS and FF. It failed at
  SS in release 1.3, where the tclk pulse at the clock root in shift mode was
  5,051 ps for 5,000 ps. The clock-tree stage now takes tclk to each group of
  its loads more than 60 um from the pin through a pair of inverters, an
  INVx8 halfway along the wire and an INVx4 beside the group, so that the
  rise and fall excesses of the two cancel. The path's asymmetry at SS is
  36.4 ps (release 1.3: 50.6 ps), against the check's 50 ps.
- A last marker stage after the last ECO stage routes again the nets of any
  marker that the ECO's last route left. Each marker beside a supply wire
  gets a routing obstruction around it for that route, taken out again
  afterwards. In run f14 it cleared two M3 spacing markers beside a VSS via
  stack, which the ECO's marker rounds had routed again three times on the
  same track.
- Setup at SS is +14.2 ps in both functional modes (release 1.3: +17.6 ps and
  +18.0 ps), hold +12.3 ps at FF (+11.0 ps) and shift-mode output hold
  +3.9 ps (+5.7 ps). The first extraction of this route read 25 ps worse
  than release 1.3's, and the ECO repaired from there.

Release 1.3 was run f12, release 1.2 run f10, release 1.1 run f9, and
release 1.0 run f7, whose four-state run failed on the final netlist.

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

The figures are those of run f14, from ``signoff`` on the extracted
parasitics and from the project's own checks.

=============================================== =================================
Target                                          Run f14
=============================================== =================================
Setup, SS (limit 0 ps)                          +14.2 ps full, +14.2 ps degraded
Hold, FF (limit 0 ps)                           +12.3 ps, shift-mode output hold
                                                +3.9 ps
Slew, capacitance and fanout                    met in every mode and corner
Insertion at SS (limit 350 ps)                  cclk 319.8 ps, lclk 296.1 ps full
                                                and 297.2 ps degraded
lclk mode match (limit 25 ps)                   1.1 ps
Skew per domain (limit 80 ps)                   cclk 38.7 ps, lclk 32.1 ps,
                                                pclk 8.4 ps
Link throughput (at least 95%)                  94.50% full, 94.17% degraded,
                                                with a core that keeps its TLPs
                                                in order (miss)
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
Timing models against the flat block            within 2.75 ps in setup and
(limit 5 ps)                                    1.96 ps in hold
Resolved constraints against the mode files     within 0.01 ps
(limit 0.5 ps)
lclk mux with the routed delays                 pass at SS and FF; shortest
                                                pulses 538 ps high and 462 ps
                                                low at SS
=============================================== =================================

Known misses
------------

- Link throughput: 94.50% at full rate and 94.17% at degraded rate with a
  core that keeps its TLPs in order. The 96.2% given before came from a bench
  core that let posted TLPs pass a read waiting for ``core_np_avail``.
- Faults of the RTL that simulation at the ports found after the release,
  among them a lost framing error at dword 15, split copies that differ after
  overlapping resets, ``HDR_LANES`` 3 failing on a beat of three TLPs and the
  throughput above. The README lists them. They are mended at the head of the
  repository and are not part of this release.
- A clean clone of the release commit fails the sign-off's ``rebuilt`` check
  on the order of the full-mode timing models (above).
- Size: 95,006 cells against the statement of work's estimate of about
  50,000. It stands in ``signoff/pending`` with its cause.
- Two surviving mutants, which no test within the interface specification can
  reach.
- The power grid's via stacks keep no clearance from the pins beside them,
  and the last marker stage mends the markers that this leaves after the
  ECO rather than the grid preventing them.

Rebuilding
----------

The release's databases and GDS rebuild from a clean clone with the tools of
the ``chip`` machine image. ``make final`` builds the database and GDS, most
of the time going to detailed routing and the ECO (one route has needed up to
43 GB), and ``make signoff`` adds the hand-off views, the whole ``signoff``
run and the project's own checks. Every stage is redone when the content of
its inputs changes.

A clean-clone release run of the head takes longer than a working day on this
machine. Run f18, a clean clone of the head's layout with an empty build
folder, took 7 hours 19 minutes to the GDS (25 minutes of it the global
placement, 98 minutes the detailed route, and about 4 hours the ECO rounds,
the last ECO stage and the setup stage), about 25 minutes for the hand-off
views in two parts, and 1 hour 34 minutes for the sign-off with the own
checks beside it: about 9 hours 20 minutes of wall time, run over two
working days with the build folder kept. The release 1.4 figures below were measured on faster runs.
The clean clone of 33f50e9 that failed ``rebuilt`` took 6 hours 20 minutes to
its verdict, 5 hours 13 minutes of it to GDS. Run f15 took 5 hours 57 minutes
to GDS with other runs and simulations sharing the machine (22 minutes to the
placement, 1 hour 58 minutes from there to the detailed route, and 3 hours 37
minutes for the ECO stages, the last marker stage, fill and GDS). Run f14 took 23 minutes
to the placement, 3 hours 48 minutes from there through the last ECO stage,
17 minutes for the last marker stage, fill and GDS, 10 minutes for the
hand-off views, and 38 minutes for the whole ``signoff`` run with the own
checks beside it. On the machine of run f16 the placement alone took 41
minutes.
