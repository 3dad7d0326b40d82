Bench, coverage and mutants
===========================

The testbench (``tb/``) has twelve runs, which take about 1.7 s of simulation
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

The mutants that survive in the last run are two of the 'all' draw (the
tracker's UR pick index, and a pad lookup of the egress parse) and three of the
control draw (the STATUS copy enable, the splitter's discard of a framing
error continuing into the next beat, and the posted-line write count used for
ring space). One mutant of each draw was proved to change no output and was
replaced. Each needs a better test; none has one yet.
