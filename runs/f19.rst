f19: the area stage on run f18's layout
=======================================

Run f19 takes run f18's build folder (a copy, with every stage through the
last ECO stage) and adds the area stage (``flow/eco_area.tcl`` as of commit
8d49fb2, whose content key is that of the script that ran) between the last
ECO stage and the setup stage, to bring the final utilization back
within the floorplan check's 49% to 55%. Run f18's final database filled
55.3% of the core (cells and macros, taps and fill left out), the one miss
of its own checks, which also failed the sign-off's ``faults`` check
(``f18.rst``).

Cause and measure
-----------------

The outline was sized at the RTL freeze for 53% and stays fixed, and the
mended RTL synthesizes to 6.6% more cells than release 1.4's. Placement
read 54.3%, and the clock tree, the hold buffers and the ECO added a point.
A session outside the flow read, on run f18's final database and its
extraction, each combinational cell's worst setup slack at SS in the full
mode and the area of the smallest cell of the same function and threshold:
31,975 cells have a smaller twin, and those with more than 100 ps of setup
would give 873 um2, those with more than 200 ps 565 um2 (the core is
32,998 um2, so a point of utilization is 330 um2). Most of that is in
buffers that placement repair sized for slew and load.

The stage
---------

The stage reads the last ECO stage's database and extraction with the full
mode's constraints, as the setup stage does, and takes a cell only if it is
combinational, off every clock net and outside the clock unit, keeps 100 ps
of setup at SS, has no input driven by a register or a port, and every
driver of its inputs keeps 15 ps of hold at FF. A register is left out
because a lighter load on its output shortens its clock-to-output, and with
it the scan shift path after it, which the full-mode constraints do not
time. Cells are swapped largest saving first until the cells and macros
fill 54.5% of the core. Each cell on a path left under the setup or hold bar
(the lower of the stage's starting slack and 10 ps for setup, 5 ps for
hold), or driving a net over a slew, capacitance or fanout limit, then gets
its old cell back, until none is left. The changed cells keep their places,
and their nets are routed again as in the ECO rounds.

On run f18's last ECO stage, 8,401 cells qualified. 2,167 swaps reached
248 um2; 174 went back in the first round and none in the second, leaving
1,993 smaller cells and 235 um2 saved: utilization 54.54%, against 55.25%
before. Most were buffers of placement repair: 842 BUFx12, 530 BUFx6f and
308 BUFx10 became BUFx2, 222 OAI22x1 became OAI22xp33. On the old
extraction, with the changed cells' nets on placement estimates, setup read
-11.5 ps and hold +4.97 ps (before: -9.5 ps and +5.3 ps); the worst setup
path passed through no changed cell. A first run stopped there, since the
stage then required hold at its 5 ps bar; the bar for the stage's end is now
1 ps below that, and the extraction after the route judges it. No slew,
capacitance or fanout violator was left. Detailed placement moved no cell.
The route took 2,966 nets again.

The route (about 23:36 to 00:48, 62 minutes on eight threads, memory peak
23.4 GB) ended with no marker after 12 iterations (26,047 after the first,
2,913, 2,041, 296, 64, 30, 11, 10, 10, 1, 1 and 0), and the antenna check
found no violation. No pin without access stopped it. The extraction
followed at 00:51.

After the route
---------------

On the stage's extraction, before the setup stage, setup read -11.5 ps and
hold +4.7 ps in the full mode (run f18's last ECO stage: -9.5 ps and
+5.3 ps). The setup stage then made 28 threshold swaps, to +10.3 ps in the
full and degraded modes, and its reports on that extraction read:

========= ============= ============= =========================================
Mode      Setup, SS     Hold, FF      Slew, capacitance and fanout
========= ============= ============= =========================================
full      +10.3 ps      +4.7 ps       20 slew violators, up to 9.1 ps over
                                      the 320 ps limit
degraded  +10.3 ps      +4.7 ps       the same 20
shift     +1,466.5 ps   +8.2 ps       the same 20
========= ============= ============= =========================================

The last marker stage found no marker, fill and GDS ended at 01:15, and the
floorplan check passes on the final database: utilization 54.5% of the core,
12 of 12 items. The hand-off views and the sign-off were not run, since the
slew violators alone fail the sign-off's ``electrical`` check.

Two faults of the stage, found here:

- Cells on no constrained path were taken. The full mode holds ``tclk``
  and ``test_mode`` by case analysis, so the stage read the slack of their
  cells as unbounded: the three tclk repeaters of the clock-tree stage
  (INVx8, which set the tclk pulse that the lclk mux check measures with the
  routed delays) and the ``test_mode_n`` inverter (INVx5) became INVx1, and
  one of the 20 slew violators is the cclk mux's input from
  ``test_mode_n``. Eight more INVx8 that drive nets of the clock unit
  (``u_clocks.rate_degraded``, ``u_clocks.degraded_reset_full`` and
  synchronizer nets) became INVx1 as well: synthesis gives the unit's cells
  flat names, so the stage's test of the instance name missed them.
- The estimate on placement parasitics read no slew over the limit, and the
  extraction read up to 9.1 ps over it.

The stage now takes only cells on a constrained path, leaves out every cell
on a net of the clock unit, and judges slew against a limit 15% below the
kit's 320 ps. Run again on run f18's last ECO stage without a route (the
stage without ``AREA_OUT``), it took 8,361 candidates, swapped 2,190 cells,
gave 202 back and kept 1,988, for 233 um2 and 54.55% on the estimate, with
setup -11.5 ps and hold +5.3 ps, and none of the cells above was among them
(with the first and last change alone: 8,388 candidates and 1,971 kept, with
the clock unit's inverters still among them). The stage with these changes
has not been routed and extracted, so run f19's
layout is not the head's, and a new run of the area stage and every stage
after it is the next step.
