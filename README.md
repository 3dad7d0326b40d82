# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, run f12](runs/f12_final.png)

Release 1.3 is run f12 (`runs/f12.rst`, release notes in `doc/release.rst`). Run f12 took commit 54bfed5 through the flow in the clone and build folder of run f11, whose stages up to detailed routing a clean clone with an empty build folder had made and which were up to date by content key; the ECO, the last ECO stage, fill, GDS and the hand-off views ran anew. `make signoff SIGNOFF_ARGS=--release` then ended SIGNOFF PASS with 31 checks passed, and 12 of the 13 own checks passed. The lclk mux check with the routed delays fails at SS by 1 ps on the tclk pulse in shift mode, a listed miss under Status; release 1.2 (run f10) had passed it only by rounding, on the same path and delays. Run f13, a clean clone of 2dcb8bd with an empty build folder, rebuilt the databases through the first ECO round equal to run f12's byte for byte; it had not ended when this was written. The views in `views/` are run f12's. Beyond 54bfed5 the head adds only those views, `flow/rc.tcl` in the content key of the global placement stage (so that a build folder made before it is rebuilt from that stage on) and documents. The figures below are run f12's unless a row says otherwise. Release 1.2 was run f10, release 1.1 run f9, and release 1.0 run f7, whose four-state run failed on the final netlist. The size stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | +17.6 ps (full) and +18.0 ps (degraded) in `signoff`, met at every corner | f12, 54bfed5 |
| Hold, full and degraded modes | 0 ps | +11.0 ps in `signoff` at FF, met at every corner | f12, 54bfed5 |
| Hold, shift mode | 0 ps | output hold +5.7 ps in `signoff` at FF, met at every corner | f12, 54bfed5 |
| Slew, capacitance and fanout | Liberty limits | met in every mode and corner | f12, 54bfed5 |
| Clock slew at TT | 60 ps | met at every register clock pin | f12, 54bfed5 |
| Insertion delay at SS | 350 ps | cclk 318.0 ps, lclk 297.0 ps (full) and 297.6 ps (degraded), means over the registers on the extraction | f12, 54bfed5, `make check-clocks-final` |
| lclk mode match | 25 ps | 0.6 ps | f12, 54bfed5 |
| Skew per domain | 80 ps | cclk 37.8 ps, lclk 33.1 ps (full) and 33.1 ps (degraded), pclk 8.5 ps (spread of register arrivals) | f12, 54bfed5 |
| Link throughput on the workload | at least 95% | 96.2% | `signoff` bench, f12, 54bfed5 |
| Flow-through latency | at most 14 cycles | 12 cycles | `signoff` bench, f12, 54bfed5 |
| Rate switches without loss, duplication or reordering | 20 | 20 on the RTL (`signoff` bench) and on the final netlist (`make bench-netlist`) | f12, 54bfed5 |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps on the RTL and without delays; with the routed delays at SS and FF the switch's shortest pulses are 537 ps and 463 ps at SS (the check allows 50 ps of rise and fall asymmetry), but the check **fails at SS** on the tclk pulse in shift mode (5,051 ps for 5,000 ps, asymmetry 50.6 ps) | `tests/lclk_mux`, f12, 54bfed5 |
| Four-state power-up | every output and status bit known after the reset sequence | known on the RTL and on the final netlist | f12, 54bfed5, `make four-state`, `make four-state-netlist` |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 95,006 cells, for the reason under Status | f12, 54bfed5 |
| Utilization | 53% | 53.0% planned, 51.9% after placement, 52.7% final without fill | f12, 54bfed5 (the placement is the same database since run f8) |
| Outline | die area at most 33,805 um2, 1.5 times as tall as wide | die 150.120 x 225.180 um (33,804 um2), core 147.960 x 223.020 um | f12, 54bfed5 |
| SLVT share | at most 32% | 0% (RVT 86.4%, LVT 13.6%) | f12, 54bfed5 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 995 flops, 14,869 scan flops shifted | f12, 54bfed5, `make scan-shift` |
| Global route overflow | none | none | f11, 24e089b (the same database in f12) |
| DRC and LVS | no marker beyond a stock block's | the kit's DRC deck, LVS and the routing check pass, and the router leaves no marker | f12, 54bfed5 |
| Static IR drop | 3% per rail | 1.42% on VDD (9.93 mV), 1.39% on VSS (9.70 mV) | f12, 54bfed5 |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS (f7 to f10, f12) | f12, 54bfed5 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS (f7, f9, f10, f12) | f12, 54bfed5 |

Runs are described in `runs/`. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The RTL is unchanged since its last changes (review rows 18, 24 and 25). Synthesis maps every synchronous reset to its own gate at the D pin, which lets the four-state run pass on the final netlist (`runs/p5.rst`). The ECO stage repairs the full mode, the shift mode's hold and the full mode again, and routes again every net in a marker. A last ECO stage then reads the constraints after the parasitics, as the sign-off does, puts a delay cell ahead of each shift-mode hold endpoint that is still short, and sizes up each clock leaf driver near the sign-off's slew limit (`runs/f8.rst`). The timing models' output arcs are tables of the port transition and the load, and the resolved constraints are written in one file for each mode and corner, each with that corner alone loaded. Global route repairs setup twice, the second pass from the near-met state of the first. Every ECO round reads the parasitics before the constraints. An ECO route that stops on a pin without access writes its database after that pin's wires are destroyed, and the Makefile routes it again in a new session (`flow/eco_reroute.tcl`). These three changes came after release 1.2 (runs f11 and f12). The GDS and the hand-off SPEF carry no date, so a rebuild of the same database gives the same SHA-256 in the manifest. Every own check has a `[[fault]]` entry in `signoff/tru.toml`, which the sign-off plants in a copy of the project: the floorplan (a chain ending on a synchronizer), the clock targets (a delay cell on a cclk leaf, and an SLVT share of 40%), the scan shift (crossed chains), the four-state run (an unreset write count), the lclk mux pulse (a switch without its handshake) and the timing models (a model of the wrong corner).

Open, with its cause (it stands in `signoff/pending` with its figure):

- The size is 95,006 cells in synthesis against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of this release.

Misses of the own checks:

- The lclk mux check with the routed delays (`make lclk-mux-routed`) fails at SS: in shift mode the tclk pulse at the clock root is 5,051 ps for 5,000 ps, and the check allows 50 ps of rise and fall asymmetry. The tclk path's asymmetry is 50.6 ps: 34.1 ps in the OR3x4 at the root and 13.1 ps in the tclk group buffer `tclk_group_023093`, whose input, at the end of an 89 ps wire from the port buffer, has the slowest slew of the design at TT (267 ps). Run f10's database has the same cells and delays within 0.2 ps and passed the check by the simulator's rounding. The check passes at FF, and the switch's own pulses (537 ps and 463 ps at SS) are those of release 1.2. The check is unchanged and stays failing; the fix is a repeater on the tclk port net, or the group buffer placed near the port buffer, in the flow. A trial of a halfway repeater at the clock-tree stage, outside the repository, took the asymmetry from 48.1 ps to 44.5 ps on that stage's estimate; it has not been through a routed run and is not in the flow (`runs/f12.rst`).

Known weaknesses, not on the pending list:

- Mutants: two survive. The tracker's UR pick-index mutant changes only the order of UR completions, which the interface leaves free (Interface of the transaction rescue unit, Request tracking and UR completions). The one that drops `rst` from `outputs_off` in the egress shows only when `rst_link_n` is shorter than its synchronizer or lclk stops during the reset, which the minimum reset length and the running clock of the same document's Resets section rule out.
- `scan_out` is unknown after reset outside test mode on the netlist, since 13 of the 16 chains end on registers without reset. The interface leaves it undefined there, and the four-state run counts it only in test mode.
- Extraction reads setup about 58 ps worse than the global route's estimate (run f11: +15.2 ps at global route, -42.5 ps on the first extraction), and the ECO rounds close the gap (+17.6 ps at sign-off). A session outside the flow compared the worst path of 731 endpoints on the estimate and on the extraction of the same database: the extraction differs by +1.7 ps on average with a standard deviation of 17.5 ps, so the gap is scatter between paths, not a bias of the layer RC (`flow/rc.tcl`, fitted to run f3's extraction). The worst extracted path had +33.9 ps on the estimate and loses 34 ps on one BUFx5 that drives 42 loads of the splitter's slot select (`runs/f12.rst`).
- Every ECO route's first attempt stops on a pin without access (DRT-1231), nearly always `u_tracker.unsent_queue[8][2]`'s SI, whose neighbours the ECO does not change; why the router finds no access there after the main route has not been traced. The retry in a new session routes it clean (run f12: 2, 0, 0 and 0 markers after the rounds, where run f11's in-session retries left 3,029, 466 and 1,714), at the cost of one more session of about 5 to 15 minutes a round.
- The stages are keyed by the content of the scripts that they read, not by the Makefile's recipes, so a change to a recipe alone does not rebuild its stage. Until commit 2dcb8bd the keys also left out `flow/rc.tcl`, which the placement, clock-tree, global-route and ECO stages read.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make final` | The same, then the clock tree, global and detailed routing, the ECO stage (setup and hold repair on extracted parasitics of the routed design, and incremental routing), the last ECO stage (shift-mode hold at single endpoints and clock leaf slew), fill and GDS (`build/tru/final.odb`, `final.gds`) |
| `make signoff` | `make final` and `make handoff` (four model sessions side by side), then `signoff run signoff/tru.toml` in every mode (`SIGNOFF_ARGS=--release` applies the release bars; `SIGNOFF_ARGS=--record`, in a run of its own, renews `runs/signoff.csv`, and the command refuses the two together) and, beside it, the project's own checks: floorplan, clock targets, scan shift, four-state power-up on the RTL and the final netlist, lclk mux with and without the routed delays, the rate-switch run on the final netlist, abstract, hand-off constraints, timing models and the parent-level session (outside CI, several hours) |
| `make handoff` | The hand-off views from the final database into `build/tru/handoff/`: GDS, the netlists for LVS and for simulation, SPEF at SS and FF, the abstract, the timing models of the functional modes and the resolved mode constraints, with a manifest of sizes and SHA-256 sums |
| `make views` | `make handoff`, then the abstract, the timing models, the resolved constraints and the manifest copied into `views/` for a commit |
| `make check-handoff`, `make check-abstract` | Every endpoint's slack under the resolved constraints against the mode files in each mode and corner, and the abstract against the final database |
| `make check-clocks` | Insertion delay, lclk mode match, skew, register-file clock pins and SLVT share on the clock-tree database |
| `make scan-shift`, `make four-state`, `make four-state-netlist` | The scan shift simulation through every chain, and the four-state power-up run on the RTL and on the final netlist |
| `make handoff-parent` | Two copies of the committed views in a parent floorplan, whose own logic is repaired as a top's, timed at their ports in every mode and corner |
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
