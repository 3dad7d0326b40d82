f19: the area stage on run f18's layout
=======================================

Run f19 takes run f18's build folder (a copy, with every stage through the
last ECO stage) and adds the area stage (``flow/eco_area.tcl``) between the
last ECO stage and the setup stage, to bring the final utilization back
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
