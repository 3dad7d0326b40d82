p4: the frozen RTL through the clock tree
=========================================

Run p4 took commit 42248b1, the frozen RTL, through ``make cts`` with the
scripts of that commit (the clock tree stage with the register-file clock
pins one level up the tree). It was not routed in this pass.

The RTL changes since run f1 cut the flops from 17,808 to 14,870 and the cells
from 101,785 to 93,687. The egress keeps four posted slots instead of five and
takes lines from the macro outputs, the splitter's slots hold 12 dwords, and
the tracker keeps its set and entry selects as binary indexes. The die shrank
with the cell area, from 156.0 by 233.8 um to 150.1 by 225.2 um.

=============================== ============ ============
Figure                          f1           p4
=============================== ============ ============
synthesized cells               101,785      93,687
flops (cclk, lclk, pclk)        10,059,      8,960,
                                7,476, 273   5,637, 273
longest scan chain              1,246        996
placed cells                    111,171      102,570
cell area after placement (um2) 15,422       14,087
utilization after placement     51.2%        51.2%
setup after placement (ps)      -14.2        -1.9
setup after the tree (ps)       -0.9         -1.3
hold after the tree (ps)        3.6          4.0
hold buffers at the tree        1,089        712
=============================== ============ ============

``make check-clocks`` on the p4 tree, at SS with placement parasitics::

   PASS insertion_cclk          mean 304.4 ps (at most 350), min 288.4, max 325.9 over 8960 registers
   PASS insertion_lclk_full     mean 295.9 ps (at most 350), min 280.3, max 322.3 over 5618 registers
   PASS insertion_lclk_degraded mean 294.8 ps (at most 350), min 279.2, max 321.2 over 5618 registers
   PASS lclk_mode_match         means differ by 1.1 ps (at most 25), full 295.9, degraded 294.8
   PASS skew_cclk               37.5 ps (at most 80), 8960 registers from 288.4 to 325.9 ps
   PASS skew_lclk_full          42.0 ps (at most 80), 5618 registers from 280.3 to 322.3 ps

Every register-file clock pin now arrives 15 to 106 ps before its clock's
mean, against up to 16.7 ps after it in f1. The earliest, line macro 7's read
clock at 106 ps before the mean, hangs on a branch high in the tree. The hold
buffers fell from 1,089 to 712; how much of that comes from the fewer flops
and how much from the earlier macro clocks was not measured.

Not done in this run: global and detailed routing, fill, GDS and ``signoff``
on the frozen netlist, and the pin change of commit 657b3ac, which came after
it.
