f17: the mended RTL from a clean clone
======================================

Run f17 started from a clean clone of commit 3ba852a with an empty build
folder at 05:20, with ``make signoff``. The commit holds the RTL with the
mends of the faults that simulation at the ports found in release 1.4, the
fill queue sized from ``HDR_LANES``, and the flow of release 1.4 with the
timing models in a canonical order and the scan plan's shared chain (run p6).
The synthesized netlist is the same byte for byte as run p6's (SHA-256
d23dc915...0a66), and so are the placement and global route.

Stages
------

=================== ====== ==========================================================
Stage               Ended  Result
=================== ====== ==========================================================
Synthesis           05:27  101,522 cells, 15,927 flops
Global placement    05:56  28 minutes
Detailed placement  06:01  utilization 54.5%, setup +3.5 ps, hold -7.8 ps
Clock tree          06:22  setup +10.6 ps, hold -0.4 ps, 1,015 hold buffers
Shift-mode tree     06:41  2,005 shift-mode hold buffers
Global route        07:01  setup +15.2 ps, hold +10.6 ps, no overflow
=================== ====== ==========================================================

The scan plan gives nine cclk chains and six lclk chains of 1,000 flops and a
shared chain of 927 (cclk, lclk and pclk flops). The scan shift simulation
(``tests/scan_shift/run.sh``) passed on a copy of the clock-tree database,
with 15,927 scan flops shifted through all 16 chains, and the four-state
power-up run passed on its netlist. Both are the own checks that ``make
signoff`` runs on the final database, and they were run early here to see the
shared chain work. The global route is shown in ``f17_groute.png``.

Detailed routing started at 07:02. Its first pass took 29 minutes of routing
after 12 minutes of pin access, against 53 minutes for the whole detailed
route of run f11 on an earlier machine, and its memory peaked at 18.4 GB by
then. The markers fell to 360 after 5 iterations, 117 after 10 and 87 after
15, and the 17th iteration read 138. Of the 87 after the 15th iteration, 85
are shorts and spacing between a signal wire and VDD or VSS on M3:

.. code-block:: text

   violation type: Short
           srcs: net:_059732_ net:VDD
           bbox = (40.1040, 47.2330) - (40.1220, 47.2670) on Layer M3

They lie in two columns, x from 17.2 to 18.5 um and from 27.9 to 29.4 um,
between y 20 and 100 um, which are the supply via stacks of the second and
third strap columns from the left edge. The via stacks keep no clearance from
the pins beside them (a known weakness of the flow, which left two such
markers in release 1.4), and the mended RTL's placement is denser (54.5%
against 51.9%). A keep-out around those stacks at the power grid stage is the
fix to judge at global route, if the ECO's marker rounds and the last marker
stage do not clear them.

Detailed routing was still iterating at 09:41, and the ECO, fill, GDS, the
hand-off views and the sign-off had not been run when this record was
written.
