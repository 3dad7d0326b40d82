Runs
====

Each run decided something, and each has its record in this folder. Timing is
at the SS corner with 5% derates; before a clock tree it uses ideal clocks.

===== ============ ================== ========= ========= ======== ========= ===== ========== ===================
Run   Commit       Stage reached      WNS (ps)  TNS (ns)  Hold     Overflow  DRC   Area (um2) Record
                                                          (ps)                     cells
===== ============ ================== ========= ========= ======== ========= ===== ========== ===================
s1    854783c      synthesis, lanes                                                15,038 to  ``synthesis.rst``
                   1, 2 and 3                                                      17,135
p1    c738cc1      detailed placement -181.9    -383.4    -7.9     0         n/a   13,111     ``p1.rst``
p2    854783c      detailed placement -64.3     -11.1     -7.9     0         n/a   15,421     ``p2-p3.rst``
p3    1c4ea7f      detailed placement -14.2     -0.08     -7.9     0         n/a   15,422     ``p2-p3.rst``
f1    e2b2a9a      GDS and signoff    -39       -0.45     -5.2     0         327   15,422     ``f1.rst``
      RTL, flow                                                                    before
      c1593bf                                                                      the tree
p4    42248b1      clock tree         -1.3      -0.001    4.0      n/a       n/a   14,087     ``p4.rst``
f2    42248b1      GDS and signoff    +2.1      0         -7.4     0         see   14,244     ``f2.rst``
      RTL, flow                                                              f2
      1789e6c to
      8fdc746
f3    42248b1      ECO again, GDS     +2.1      0         -7.4     0         2     14,244     ``f2.rst``
      RTL, flow    and signoff
      5545b13
f4    c5515b9      GDS and signoff    +4.8      0         +10.3    0         1     14,247     ``f4.rst``
      RTL 383177d,
      ECO 7d67bee
f5    371cd4f      detailed route     +11.1     0         +10.6    0         0     14,247     ``f6.rst``
                   (global route
                   figures)
f6    e7e56d5      GDS and signoff    +17.9     0         +9.6     0         215   14,243     ``f6.rst``
      ECO 00d6ee8
f7    ae73a0f,     GDS and signoff    +17.8     0         +9.6     0         0     14,510     ``f7.rst``
      models
      e27e349
p5    2350273      detailed placement +3.3      0         -7.6     n/a       n/a   14,320     ``p5.rst``
f8    e1bb778,     GDS and signoff    +13.5     0         +11.4    0         0     14,587     ``f8.rst``
      last ECO
      495731d
f9    3b539d8,     GDS and release    +13.5     0         +11.4    0         0     14,587     ``f9.rst``
      views
      951e867
f10   75999e6,     make signoff,      +13.5     0         +11.4    0         0     14,587     ``f10.rst``
      b677363,     release
      release
      82d3e46
f11   24e089b,     ECO (not signed    +15.2 at  0         +10.9 at 0         see   n/a        ``f11.rst``
      ECO route    off)               global              global             f11
      39aa391                         route               route
f12   54bfed5      make signoff,      +17.6     0         +11.0    0         0     14,588     ``f12.rst``
                   release
f14   e6eef1e,     make signoff,      +14.2     0         +12.3    0         0     14,593     ``f14.rst``
      marker       release
      stage
      e615352
f15   33f50e9,     GDS and views,     as f14                                                  ``f15.rst``
      models       sign-off cut
      048fde7,     off
      views
      f6fdfa7
p6    cea045d      global route       +15.2     0         +10.6    0         n/a   15,170     ``p6.rst``
f16   f6fdfa7      clock tree         n/a                                                     below
                   (stopped)
f17   3ba852a      global route;      +15.2     0         +10.6    0         138   15,170     ``f17.rst``
                   detailed route                                            at
                   stopped                                                   iter.
                                                                             17
f18   b6e69fa,     make signoff,      +10.5     0         +5.3     0         0     15,423     ``f18.rst``
      setup stage  release (FAIL:
      14e077d,     utilization)
      views
      7863565
f19   f18's build, GDS (not signed    +10.3     0         +4.7     0         0     n/a        ``f19.rst``
      area stage   off: 20 slew
      8d49fb2      violators)
===== ============ ================== ========= ========= ======== ========= ===== ========== ===================

Run f1's timing figures are signoff's, on extracted parasitics, for the full
mode at SS (setup) and FF (hold), and its DRC figure counts the router's 267 markers and the 60 of the KLayout deck. The figures of p4 are the flow's after the clock tree.
DRC is not applicable before routing. The function checks (bench, coverage and
mutants) are recorded in ``bench.rst``.

Run f2's timing figures are signoff's for the full mode at SS (setup) and FF
(hold). ``signoff.csv`` holds the figures that ``signoff run --record`` wrote
in run f3 (``make signoff SIGNOFF_ARGS=--record``); the sign-off command
compares later runs with it.

Run f4's timing figures are signoff's for the full mode at SS (setup) and FF
(hold), its DRC figure the one short that the routing and LVS checks found,
and its area the cell area after placement. ``signoff.csv`` now holds run f4's
figures.

The timing figures of runs f5 and f6 are the flow's, at global route for f5
and on the extraction after the ECO for f6 (full mode, SS for setup and FF for
hold). The DRC figure of f6 counts the router's markers after the last ECO
round. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote in
run f6.

Run f7's timing figures are signoff's, for the full mode at SS (setup) and
FF (hold), its DRC figure the router's markers after the ECO, and its area the
sign-off's cell area. ``signoff.csv`` holds the figures of run f7's second
whole ``signoff`` run.

Run f8's timing figures are signoff's, for the full mode at SS (setup) and FF
(hold), its DRC figure the router's markers after the last ECO stage, and its
area the sign-off's cell area. ``signoff.csv`` holds the figures of run f8's
whole ``signoff`` run, which the third run, on the views of commit 3b539d8,
repeated.

Run f9 rebuilt run f8's databases byte for byte from a clean clone, and its
figures are those of its release run, equal to run f8's.

Run f10 ran ``make signoff`` in a clean clone with an empty build folder and
rebuilt the same databases again, byte for byte. Its figures are those of its
release run, equal to run f8's. ``signoff.csv`` is unchanged, since the
figures did not move.

Run f11 took the flow changes after release 1.2 (the second setup pass at
global route, the parasitics read first in every ECO round, and the ECO
route's retries) from a clean clone into the ECO. Its timing figures are the
global route's, since no extraction of it has been signed off; its DRC
figure is in its record.

Run f12 took the ECO route's retry in a session of its own through the ECO,
the views and ``make signoff`` with the release bars, in run f11's clone and
build folder, whose stages before the ECO were up to date by content key. Its
timing figures are those of its release run, and ``signoff.csv`` is
unchanged, since its figures are within their bounds.

Run f13, a clean clone of 2dcb8bd with an empty build folder, stopped in the
ECO's shift round when the session that ran it ended; its databases up to the
first ECO round equal run f12's byte for byte (``f12.rst``), and it has no
other result.

Run f14 started from a clean clone of e6eef1e (inverter pairs on the tclk
wires) with an empty build folder and, after the ECO had left two markers,
went on at e615352 (the last marker stage), whose content keys of the stages
up to the last ECO stage are the same. Its timing figures are those of its
release run, whose ``record`` check found them within their bounds. A
second whole run, ``signoff run signoff/tru.toml -j 8 --record`` on the same
build, then ended SIGNOFF PASS with 30 checks passed and wrote run f14's
figures to ``signoff.csv``, which had held run f8's.

Run f15 rebuilt release 1.4 from a clean clone of 33f50e9 with an empty build
folder, the same databases and GDS byte for byte as run f14's, and went on at
048fde7 (the timing models in a canonical order) for the views and at f6fdfa7
(those views) for the release run, which a machine shutdown cut off before its
verdict. Its timing figures are run f14's, whose databases it equals.

Run f16 started the release run of f6fdfa7 again from a clean clone with an
empty build folder. Synthesis took 6 minutes and the placement 41 minutes from
the empty folder, against 23 for run f14, so the run could not end within the
working day, and it was stopped during the clock tree to free the machine for
run f17. It has no other result and no record of its own.

Run f17 was stopped in detailed routing when the working day ended; it has
no database past global route.

Run f18 took the RTL with the held-last-beat mend and the narrower supply via
stacks from a clean clone of b6e69fa with an empty build folder to GDS, and
went on at 14e077d (the setup stage) after the last ECO stage, whose content
keys of the earlier stages are the same, and at 7863565 (its views) for the
release run. Its timing figures are those of its release run, which ended
SIGNOFF FAIL on ``faults`` (the floorplan check fails on utilization, 55.3%)
and ``record``, and its area the sign-off's cell area. A run of the checks
that give the recorded figures with ``--record`` then wrote run f18's figures
to ``signoff.csv``, which had held run f14's.

Run f19 added the first version of the area stage (8d49fb2) to a copy of
run f18's build folder and made every stage after the last ECO stage to
GDS. Its timing figures are the setup stage's reports on the area stage's
extraction; its DRC figure counts the router's markers. Its hand-off views
and sign-off were not run, since those reports show 20 slew violators.

Run p6 took the mended RTL at cea045d from synthesis to global route, with
the scan plan's shared chain, and stopped there. Its figures are the global
route's, and its area is that of the placement.
