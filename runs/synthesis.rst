Synthesis size by HDR_LANES
===========================

The first syntheses of the full RTL were repeated at each accepted value of
``HDR_LANES`` to choose the value nearest the planned 50,000 cells. The counts
are ASAP7 cells after ``flow/synth.tcl`` (RVT and LVT, SS libraries), before
scan, from ``make synth HDR_LANES=N`` on commit 854783c. The value 2 was kept.

=============== ========== ========== ==========
Unit            1          2          3
=============== ========== ========== ==========
u_splitter      32,424     32,503     32,811
u_egress        25,414     35,316     44,785
u_tracker       22,686     22,826     22,863
u_hold_buffer   3,674      3,674      3,674
u_tap_fifo      2,951      2,951      2,951
u_regs          2,528      2,528      2,528
u_cpl_synth     1,572      1,511      1,531
u_contain       377        377        377
u_clocks        82         82         82
total           91,725     101,785    111,619
area (um2)      15,038     16,075     17,135
=============== ========== ========== ==========

Only the egress follows ``HDR_LANES`` closely, since it parses that many
headers a beat. The splitter and the tracker change by under 2%; their size
comes from the 512-bit packing network and the 256 entries, not from the
number of headers.

Every value is far above 50,000. The cause is the kit: ASAP7 has no flip-flop
with an enable, so each of the about 15,000 enabled flops is mapped to a
flip-flop and a multiplexer (about 2.5 cells each). Clock gating in synthesis
would take most of those multiplexers out, and is the next change to the flow.
The value 1 gives the fewest cells, but the statement of work asks for up to
two TLPs a cycle, so 2 stays.

An earlier pair of runs on the RTL of 20:16 (before the timing changes of the
egress) gave 93,386 cells at 1 and 94,845 at 3, against 88,957 at 2. Those
figures came from an intermediate tree that was not committed.
