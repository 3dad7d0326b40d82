p6: the mended RTL through global route
=======================================

Run p6 took the RTL with the mends of the faults found at the ports of
release 1.4 (the interface specification's framing, reset, register, split,
``HDR_LANES`` and ``core_np_avail`` rules, and the workload with a core that
keeps its TLPs in order) from synthesis to global route, at commit cea045d.
The layout flow is that of release 1.4 apart from the scan plan below. It
stopped at global route because detailed routing needs most of the machine's
memory, which the release run f15 held at the time, so it has no extraction,
no sign-off and no views.

Size and scan
-------------

The mends add a fifth request slot to the splitter, a fifth posted slot to the
egress, the third start's decode (dropped at ``HDR_LANES`` 2) and the
register copies, and synthesis grows from 95,006 to 101,522 cells. The flops
grow from 14,869 to 15,927:

====== ========================= =========================
Domain Flops, release 1.4        Flops, run p6
====== ========================= =========================
cclk   8,951 (9 chains of 995)   9,373
lclk   5,641 (6 chains of 941)   6,267
pclk   277 (1 chain)             287
====== ========================= =========================

Chains of one family each, at most 1,000 flops, would need 10 + 7 + 1 = 18
ports against 16. The scan plan (``flow/scan_chains.tcl``) now fills chains of
exactly 1,000 flops in each family when that happens, and the flops left
nearest the spine share the last chain with the pclk family's:

.. code-block:: text

   13     link         1000  u_tap_fifo.storage\[5\]\[48\]$_DFFE_PP_
   14     link         1000  u_tap_fifo.storage\[5\]\[51\]$_DFFE_PP_
   15     core+link+apb      927  u_tap_fifo.u_write_gray_sync.q\[0\]$_DFF_P_

The floorplan check passes on the placed database with the shared chain (16
chains, longest 1,000) and a utilization of 54.0% (53, -4/+2). The 15,927 flops
fill 99.5% of the 16,000 that 16 chains of 1,000 can hold.

Timing
------

============================ ======================== ========================
Stage (SS)                   Release 1.4 (run f15)    Run p6
============================ ======================== ========================
Planned utilization          53.2%                    56.3%
Placement, setup / hold      +3.3 ps / -7.6 ps        +3.5 ps / -7.8 ps
Placement, utilization       51.9%                    54.5%
Clock tree, setup / hold     +14.0 ps / +2.3 ps       +10.6 ps / -0.4 ps
Shift-mode hold buffers      1,907                    2,005
Global route, setup / hold   +15.1 ps / +11.1 ps      +15.2 ps / +10.6 ps
Global route overflow        0                        0
============================ ======================== ========================

The placement and global route are as close to closure as release 1.4's,
whose extraction then read 67 ps worse and was closed by the ECO. Detailed
routing, the ECO, sign-off in every mode and the own checks on the mended
design have not been run.
