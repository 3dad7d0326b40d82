Bench, coverage and mutants
===========================

The testbench (``tb/``) has twelve runs, which take about 2.3 s of simulation
together under Verilator. The figures below are from
``signoff run signoff/tru.toml --only lock,design,bench,mutants,coverage`` on
commit 854783c.

::

   PASS  bench        19 of 19 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 333 s
   figures: bench_link_throughput_pct=96.83 bench_latency_cycles=12 bench_rate_switches=20

How the figures got there:

========================================= ============ ============ =========== ===========
Step                                      throughput   latency      mutants     mutants
                                          (%)          (cycles)     all         control
========================================= ============ ============ =========== ===========
first integration (commit 7d13fcb)        94.58        12           not run     not run
five posted slots in the egress           96.36        12           25 of 30    14 of 20
core model lets posted pass a read        96.83        12           25 of 30    14 of 20
seven directed cases for survivors        96.83        12           28 of 30    17 of 20
========================================= ============ ============ =========== ===========

The egress first held four posted lines, which just covered its loop from read
to release. Each non-posted line read took a cycle from the posted stream, so
``link_tx_valid`` dropped and the read port idled at every burst of reads. One
more slot took the idle link cycles of the measured window from 114 to 36.

The ordering run first failed with ``core_np_avail`` low for 5,000 cycles. The
bench's core kept its queue in order behind a read that could not start: three
random reads had hashed to one tracker set while ``link_np_avail`` was low, the
fill queue filled behind them, and ``core_np_avail`` fell as the specification
requires. A PCIe core lets posted and completion TLPs pass such a read, and the
bench's core model now does.

The five survivors of that run were the tracker's UR pick index and a pad
lookup of the egress parse in the 'all' draw, and the STATUS copy enable, the
splitter's discard of a framing error continuing into the next beat and the
posted-line write count used for ring space in the control draw. Each now has
a case that checks a rule of the specification at the ports, except the pick
index, whose mutant only changes the order and timing of UR completions:

=================================== ============== ==========================================================
Case                                Run            Rule checked
=================================== ============== ==========================================================
``short_posted``                    hold           Posted-ring TLPs leave whole and in core order, whatever
                                                   their payload. A write ending at dword 3 of a line, a
                                                   completion at dword 4 and writes behind it carry payload
                                                   dwords that decode as a pad and as a header.
``held_ring_full``                  hold           With the link down and SPLIT 8, the core stalls before
                                                   the posted ring overflows, for write lengths of 1 to 20
                                                   dwords, and every write then leaves intact.
``framing_errors`` (third sop a     errors         A TLP in error is discarded up to its eop in the next
read from dword 14 or 15)                          beat, and the read before it in the beat is handled as
                                                   an ordinary request.
``apb_registers`` (STATUS in a      apb            STATUS.LINK_UP follows ``link_up`` within 20 pclk
core reset)                                        cycles. A register reset during a core reset, with
                                                   ``link_up`` low, reads LINK_UP and CONTAINED as 0.
=================================== ============== ==========================================================

Three cases check review rows 19 to 21 in the containment run:

=================================== ===== ===========================================================
Case                                Row   Rule checked
=================================== ===== ===========================================================
``contain_link_reset_tap``          21    Completion headers taken on the tap 1 to 8 lclk cycles
                                          before ``rst_link_n`` falls still retire their reads, and
                                          only the reads without one get a UR.
``contain_timer_link_back``         20    A read presented on ``link_tx`` after the link returns in a
                                          timer containment is not answered as lost with the link.
                                          A full fill queue holds ``core_np_avail`` low, so its rise
                                          shows at the ports that containment has started. The link
                                          returns at 16 offsets around the timer.
``contain_link_reset_in_clear``     19    A link reset at 24 points of the clear that a framing
                                          error started adds its cause, answers the sent reads, and
                                          leaves the unit sending again after the release.
=================================== ===== ===========================================================

On the RTL of this tree the containment run fails, on all three seeds. In
``contain_timer_link_back`` a read sent after the link came back gets a UR and
then its real completion::

   BENCH FAIL: 16715.4 ns [contain_timer_link_back] UR for MRd id 323, sent 1.0 ns
   after the link came back in containment, as if lost with the link

In ``contain_link_reset_in_clear`` a link reset late in the clear leaves the
egress stopped, so that after the release it sends nothing::

   BENCH FAIL: 28526.4 ns [contain_link_reset_in_clear] not quiet after 3000 cycles
   (contain_link_reset_in_clear traffic after the release): 0 core TLPs waiting,
   3 posted-ring and 0 non-posted TLPs not on link_tx, 0 requests open

With other cases run before it, the clear itself stayed in its last step
instead, waiting for ``stop_ack`` to fall while the reset egress waited for a
new ``stop_req``. ``contain_link_reset_tap`` passes on this RTL.

Because every run must pass with no mutant on, the mutant check cannot run on
this tree until the containment and tracker RTL for rows 19 to 21 is in. With
that reworked ``tru_contain`` and ``tru_tracker`` every run passes on seeds 1
to 3, and two reads per run are sent after the link returns in containment and
retire from their completions.

=============================================== =========== ===========
RTL                                             mutants     mutants
                                                all         control
=============================================== =========== ===========
this tree, before the new cases                 28 of 30    17 of 20
this tree, new cases without rows 19 and 20     29 of 30    20 of 20
reworked containment and tracker, all cases     29 of 30    20 of 20
=============================================== =========== ===========

In both new draws one mutant of each draw was proved to change no output and
was replaced. The only survivor is the pick index.
