p1: first placement of the full RTL
====================================

Run p1 took commit c738cc1 through ``make place`` (synthesis, scan
flop swap, floorplan, power grid, timing-driven global placement, scan
stitching, electrical repair and detailed placement). Timing was read at the
SS corner with ideal clocks, scan flops in, 5% derates and 30 ps of setup
uncertainty. The stage had no setup repair.

::

   cells 98383, cell area 13111.3 um2, macro area 2809.0 um2, core 30882.6 um2, utilization 51.6%
   worst slack max -181.9
   tns max -383432.1
   worst slack min -7.9
   Total          4363021       1139651           26.12%             0 /  0 /  0

Global routing found no overflow. The failing endpoints fell into three groups,
each a structure in the RTL rather than a placement effect:

=============================================== ======== ===================================================
Path                                            Slack    Cause
=============================================== ======== ===================================================
``u_tracker.compare_set`` to ``ur_pending``     -182 ps  the retire cycle selected the set's valid bits
and ``entry_stamp``                                      through a 128-way mux after the macro read
``u_egress.cursor`` to ``head_info``            -181 ps  three 16-way lookups in series in the parse loop,
                                                         and ``pop`` at its end driving 240 enables
``u_splitter`` slot head to ``wr_line``         -128 ps  a binary head pointer through a buffer tree, a
                                                         4:1 slot select and a 16:1 rotate
=============================================== ======== ===================================================

The fix (commit 854783c) registers the selected set's valid and sent bits at
the read launch, with same-edge updates merged; reads the egress parse tables
with one one-hot select, from tables built a cycle ahead in two copies; and
keeps the splitter's head slot, rotation and length as registered one-hot
selects. The effect is in run p2.

Not checked in this run: hold (clocks are ideal), the clock tree, and the scan
chain lengths against the limit (16 chains of up to 1,049 flops).
