p5: synchronous resets kept at the D pin
========================================

The four-state power-up run failed on every netlist of runs f6 and f7, from
the scan swap to the final database. ``core_cpl_valid`` and ``core_cpl_data``
stayed unknown after reset, and ``apb_prdata`` was unknown in 60 samples of the
register reads. The run had passed on the netlists that synthesis gave before
the flops were kept apart.

Cause
-----

The unknown value came from one register, ``u_tracker.fill_used[3]``. Every
other register with a reset was known at the end of the core reset. Its D pin
was driven by an AO21 whose A1 input was the flop's own QN and whose A2 input
was a NAND2 of an OR5 and a NAND3 that read QN again. The reset reached D only
through terms that also held QN, so an unknown QN kept D unknown in four-state
simulation. Forcing QN to 0 and to 1 in reset gave D = 0 both times, so the
netlist does reset from every start state. Setting that one QN at 8 ns made the
whole run pass on run f6's final netlist, ``apb_prdata`` included. In the
netlist before the flops were kept apart, the same flop's reset entered at an
AND2.

abc maps a synchronous reset together with the next-state logic, and can
place it anywhere in the cone. Whether it meets the flop's own output depends
on the rest of the cone, so any change to synthesis can bring the miss back on
another register.

Fix
---

Synthesis now maps every flop with a synchronous reset or set to a plain flop
and a kit gate at its D pin (``flow/sync_reset_map.v``), ahead of
``dfflibmap`` and abc. abc takes the mapped gate as a boundary. The gate is an
AND2 or NOR2 for a reset to 0 and an OR2 or NAND2 for a set, by the level of
the reset. For a flop whose reset acts only in enabled cycles, the gate's
control is the reset and the enable together. Flops keep their names, so the
scan swap and the rtl check find them as before.

Run p5 took the resulting netlist through ``make place`` with the flow of
commit ae73a0f and the new synthesis script.

=================================== ============ ============
Figure                              f6           p5
=================================== ============ ============
synthesized cells                   94,107       95,006
synthesized area (um2)              15,023.6     15,071.6
flops with a synchronous reset or   none         1,735
set gate at D
placed cells                        104,537      105,829
cell area after placement (um2)     14,242.5     14,319.6
utilization after placement         51.7%        51.9%
setup after placement (ps)          +6.5         +3.3
setup before repair (ps)            -83.5        -79.6
hold after placement (ps)           -7.4         -7.6
=================================== ============ ============

The worst path after placement ends at ``u_egress.head_table[0][97]``, a flop
without a reset gate, from the same head-table family as run f6's worst.

Yosys counts any constant load of a flop as a synchronous reset, not only the
reset inputs. For example, ``u_splitter.posted_write`` clears 112 flops, and
480 flops load a constant under one shared control in groups of 32, so all of
those get a gate too.
That accounts for most of the 899 added cells. Keeping the gates to the true
reset nets was not tried.

Checks
------

================================================ ==============================
Check                                            Run p5
================================================ ==============================
Four-state run on the scan netlist               pass, every register read
                                                 equal to the RTL run
Four-state run on the placed netlist             pass
Four-state run without ``rst_link_n`` (fault)    fails, ``link_tx_valid``
                                                 unknown
``signoff`` rtl on the scan netlist              pass: 711 outputs, 14,880
                                                 registers and 1,460 macro
                                                 inputs proved
``signoff`` equiv and size on the scan netlist   pass
================================================ ==============================

The rtl, equiv and size checks ran with ``--only`` on a copy of the
configuration whose database was the scan netlist. The clock tree, routing,
gate simulation, structure and crossings checks were not run on the new
netlist, and the run was not taken to GDS.
