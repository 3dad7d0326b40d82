p2 and p3: placement after the RTL timing changes
==================================================

Run p2 placed commit 854783c, whose RTL was restructured where run p1 showed
the long paths. The placement stage then had electrical repair only. Run p3
added ``repair_timing -setup`` after ``repair_design`` in ``flow/place.tcl``
(commit 1c4ea7f) and repeated the placement stage from the same stitched
database. Both were read at the SS corner with ideal clocks, scan flops in, 5%
derates and 30 ps of setup uncertainty.

p2::

   cells 111166, cell area 15421.2 um2, macro area 2809.0 um2, core 35627.5 um2, utilization 51.2%
   worst slack max -64.3
   tns max -11080.3

p3::

   cells 111171, cell area 15421.9 um2, macro area 2809.0 um2, core 35627.5 um2, utilization 51.2%
   worst slack max -14.2
   tns max -76.1
   worst slack min -7.9
   Total          5107932       1422021           27.84%             0 /  0 /  0

==================================== ========= ========= ==========
Figure                               p1        p2        p3
==================================== ========= ========= ==========
worst setup slack (ps)               -181.9    -64.3     -14.2
total negative slack (ns)            -383.4    -11.1     -0.08
worst hold slack (ps, ideal clocks)  -7.9      -7.9      -7.9
global route overflow                0         0         0
synthesized cells                    88,576    101,785   101,785
placed cells                         98,383    111,166   111,171
cell area (um2)                      13,111    15,421    15,422
utilization                          51.6%     51.2%     51.2%
die (um)                             145 x 218 156 x 234 156 x 234
==================================== ========= ========= ==========

The worst paths of p2 were the link reset synchronizer into the egress's
output gating (-64 ps to ``link_tx_sop``), the hold buffer's available-line
counts (-59 ps) and the tracker's fill-head select (-53 ps). Setup repair
closed them. In p3 the worst path runs from the hold buffer's read capture
register into the egress's parse table (-14 ps), which is within the 5% of the
period that the trial netlist allows. The RTL changes cost area: the egress
grew from 2,870 to 4,587 um2, mostly decoded copies of its posted slots, and
the die grew with it, since it is sized from the cell area.

Hold is reported with ideal clocks and means little before the clock tree.
Not checked in these runs: the clock tree, routing and sign-off timing. The
scan chains of both runs break the limit of 1,000 flops (longest 1,246 in p3).
