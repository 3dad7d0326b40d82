# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, run f2](runs/f2_final.png)

The design is not signed off. The frozen RTL (commit 42248b1) reached GDS and a whole `signoff` run with `make signoff` (run f2, with the ECO made again in run f3). Setup is met in every mode and corner, and the misses that remain stand in `signoff/pending` with their figures and causes.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | met (`signoff` slack, extracted parasitics); +5.0 ps in the flow's extraction after the ECO | f2 |
| Hold, FF | 0 ps | -7.4 ps at one input path (core_tlp_eop[14]); shift mode -65 ps on 257 crossing paths into synchronizers | f2 |
| Insertion delay at SS | 350 ps | cclk 337.5 ps, lclk 304.7 ps (full) and 305.2 ps (degraded), means over the registers | f2, `make check-clocks` |
| lclk mode match | 25 ps | 0.5 ps | f2 |
| Skew per domain | 80 ps | cclk 46.6 ps, lclk 39.4 ps, pclk 4.9 ps (spread of register arrivals) | f2 |
| Link throughput on the workload | at least 95% | 96.20% | bench `+test=workload` (commit 42248b1) |
| Flow-through latency | at most 14 cycles | 12 cycles | bench `+test=latency` (commit 42248b1) |
| Rate switches without loss, duplication or reordering | 20 | 20 | bench `+test=rate_switch` (commit 42248b1) |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps over 400 random switches | `tests/lclk_mux` (commit 7d13fcb) |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 93,687 cells, for the reason under Status | commit 42248b1 |
| Utilization | 53% | 53.0% planned, 51.5% after placement | f2 |
| Outline | rectangle, 1.5 times as tall as wide | die 150.120 x 225.180 um, core 147.960 x 223.020 um | p4 |
| SLVT share | at most 32% | 0% (RVT and LVT only) | f1, p4 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 996 flops | p4 |
| Global route overflow | none | none | f2 |
| DRC and LVS | no marker beyond a stock block's | DRC and LVS pass; router: 2 M3 spacing markers next to supply via stacks | f3 |
| Static IR drop | 3% per rail | 1.42% on VDD, 1.38% on VSS | f2, f3 |
| Sign-off in every mode | SIGNOFF PASS | not met: 22 checks pass; routing, slack, electrical and rtl are open on their rows in `signoff/pending` (run f3's verdict was FAIL only on the drc and lvs rows it made stale, removed since) | f3 |

Runs are described in `runs/`. The figures of the bench come from the `signoff` bench check, which runs `tb/` under Verilator. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The RTL is frozen at commit 42248b1. A later change of the RTL needs a reason from a report, a review or a failing test. `make signoff` ran from a clean checkout to GDS and a whole `signoff` run (run f2, `runs/f2.rst`).

Open, with their causes (each stands in `signoff/pending` with its figure):

- Hold: one input path misses by 7 ps at FF, because the ECO stage swaps thresholds only and cannot add a buffer. In shift mode, paths that cross between domains in function (into synchronizer first stages) are timed on tclk and miss by up to 65 ps, because the flow repairs hold in the full mode only.
- Slew: the inverted test_mode net (test_mode_n) is driven across the die by one INVx1, up to 0.62 ns at SS. The clock tree stage buffers tclk and test_mode but not this copy.
- Routing: the router leaves 2 M3 spacing markers next to supply via stacks. (Run f2's ECO wrote its database after an extraction that re-encodes the wires and lost the router's patches; commit 5545b13 mended it, and run f3 passed DRC and LVS.)
- The rtl check does not prove 4,705 registers of the final netlist equal to the RTL, while equiv passes. Not diagnosed yet.
- The size is 93,687 cells in synthesis against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of this release.
- The tracker's UR pick-index mutant survives: it changes only the order of UR completions, which the specification leaves free.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make final` | The same, then the clock tree, global and detailed routing, the ECO stage (setup and hold repair on extracted parasitics of the routed design, and incremental routing), fill and GDS (`build/tru/final.odb`, `final.gds`) |
| `make signoff` | `make final` and `make handoff`, then `signoff run signoff/tru.toml` (with `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`) in every mode and the project's own checks: floorplan, clock targets, scan shift, four-state power-up, lclk mux, abstract and hand-off constraints (outside CI, several hours) |
| `make handoff` | The hand-off views from the final database into `build/tru/handoff/`: GDS, the netlists for LVS and for simulation, SPEF at SS and FF, the abstract, the timing models of the functional modes and the resolved mode constraints, with a manifest of sizes and SHA-256 sums |
| `make views` | `make handoff`, then the abstract, the timing models, the resolved constraints and the manifest copied into `views/` for a commit |
| `make check-handoff`, `make check-abstract` | Every endpoint's slack under the resolved constraints against the mode files in each mode and corner, and the abstract against the final database |
| `make check-clocks` | Insertion delay, lclk mode match, skew, register-file clock pins and SLVT share on the clock-tree database |
| `make scan-shift`, `make four-state` | The scan shift simulation through every chain and the four-state power-up run |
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
| `tests/` | The project's own checks: lclk mux testbench, scan shift simulation, four-state power-up run |
| `constraints/` | SDC for the modes `full`, `degraded` and `shift`, and the flow's SDC |
| `flow/` | One script a stage |
| `scripts/` | The floorplan and clock checks, GDS streaming, the CI and sign-off scripts |
| `models/` | Murphi models |
| `signoff/` | The `signoff` configuration, its locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | The table of runs, run records and the layout picture |
| `views/` | The committed hand-off views: abstract, timing models, resolved mode constraints and the manifest |
