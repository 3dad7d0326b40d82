# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![Placed tru](runs/placed.png)

The design is not signed off. It has been taken through detailed placement; clock tree, routing, GDS and a full `signoff` run are still to come (see Status).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, full mode | 1.0 ns at SS, 5% OCV | worst setup slack -14.2 ps after placement and setup repair, ideal clocks | p3 (commit 1c4ea7f) |
| Link throughput on the workload | at least 95% | 96.83% | bench `+test=workload` (commit 854783c) |
| Flow-through latency | at most 14 cycles | 12 cycles | bench `+test=latency` (commit 854783c) |
| Rate switches without loss, duplication or reordering | 20 | 20 | bench `+test=rate_switch` (commit 854783c) |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps over 400 random switches | `tests/lclk_mux` (commit 7d13fcb) |
| Synthesized size | about 50,000 cells | 101,785 cells at HDR_LANES 2 | s1, p3 |
| Utilization | 53% | 51.2% of the core after placement | p3 |
| Aspect ratio | 1.5 | 1.499 (156.0 x 233.8 um die) | p3 |
| SLVT share | at most 32% | 0% (RVT and LVT only) | p3 |
| Global route overflow | none | none (28% of the routing resource used) | p3 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 1,246 flops | p3 |
| Insertion delay, skew, lclk mode match | 350 ps, 80 ps, 25 ps | not measured: no clock tree yet | |
| Static IR drop | 3% per rail | not measured | |
| Sign-off in every mode | SIGNOFF PASS | not run beyond function checks | |

Runs are described in `runs/`. The figures of the bench come from the `signoff` bench check, which runs `tb/` under Verilator.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the Murphi models (`make model`), the full RTL, the self-checking testbench with twelve runs, coverage, and the flow through detailed placement with a floorplan check.

Open, with their causes:

- Timing after placement is within 15 ps of the 1.0 ns clock (run p3, ideal clocks), down from -182 ps in the first placement (p1) after the RTL was restructured where p1 showed the long paths. The degraded and shift modes and the fast corner have been checked only by `signoff run --early`, which judges constraints and not slack.
- The synthesized netlist has about 102,000 cells against the planned 50,000. ASAP7 has no enable flip-flop, so each of the roughly 15,000 enabled flops costs a multiplexer. Clock gating in synthesis would remove most of them. HDR_LANES moves the count by under 7% (runs in `runs/synthesis.rst`).
- About 17,800 flops in three clock domains need 18 chains of at most 1,000 flops, and the unit has 16 scan ports. The miss stands in `signoff/pending`.
- The messages model found two rules that the RTL does not yet follow: a containment started by the timer answers every sent request, including one sent in the few cycles after the timer fired, and the flush of sent requests does not wait for the tap FIFO to drain after `rst_link_n`. Both can give a request two completions in a narrow window (rows 20 and 21 of the review table).
- Mutants: 28 of 30 and 17 of 20 were caught in the last run of the tree; the two survivors of the 'all' draw need better tests.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make model` | Both Murphi models (outside CI) |
| `bash tb/run.sh [runs]` | The testbench under Verilator, run by run |
| `bash tests/lclk_mux/run.sh` | The lclk mux unit testbench |

A stage is rebuilt when the content of its inputs changes. `build/` can be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `macros/` | The simulation model of the `fakeregfile_128x64` macro |
| `tb/` | The testbench and its reference model |
| `tests/` | Unit testbenches of the project's own (lclk mux) |
| `constraints/` | SDC for the modes `full`, `degraded` and `shift`, and the flow's SDC |
| `flow/` | One script a stage |
| `scripts/` | The floorplan check and the CI script |
| `models/` | Murphi models |
| `signoff/` | The `signoff` configuration, its locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The table of runs, run records and the layout picture |
