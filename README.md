# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, runs f8 to f10 (the same database)](runs/f8_final.png)

Release 1.2 is run f10 (`runs/f10.rst`, release notes in `doc/release.rst`): `make signoff` in a clean clone with an empty build folder. The clone was made at commit 75999e6 and brought to b677363 while `make final` ran; the commits in between change no file that the flow reads. The flow, the hand-off views and all 13 own checks passed. The sign-off command refused `--release` with `--record` in one run, so `make signoff SIGNOFF_ARGS=--release` ran again at commit 82d3e46, whose flow and views were up to date, and ended SIGNOFF PASS with 31 checks passed. Every database equals those of runs f8 and f9 byte for byte, so the figures below, measured again in run f10, are run f8's. The head of the repository has changed the flow since release 1.2 (Status) and builds another database. Run f11 (`runs/f11.rst`) took it from a clean clone into the ECO, where the routes' in-session retries left 1,714 markers after the marker round; it has not been through the sign-off command, so the table gives release 1.2's figures and not yet the head's. Release 1.1 was run f9 and release 1.0 run f7, whose four-state run failed on the final netlist. The one item that remains open, the size, stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | +13.5 ps (full) and +20.2 ps (degraded) in `signoff`, met at every corner | f10, 82d3e46 |
| Hold, full and degraded modes | 0 ps | +11.4 ps in `signoff` at FF, met at every corner | f10, 82d3e46 |
| Hold, shift mode | 0 ps | +11.4 ps in `signoff` at FF, output hold +5.4 ps, met at every corner | f10, 82d3e46 |
| Slew, capacitance and fanout | Liberty limits | met in every mode and corner | f10, 82d3e46 |
| Clock slew at TT | 60 ps | met at every register clock pin | f10, 82d3e46 |
| Insertion delay at SS | 350 ps | cclk 319.1 ps, lclk 296.9 ps (full) and 297.5 ps (degraded), means over the registers on the extraction | f10, 82d3e46, `make check-clocks-final` |
| lclk mode match | 25 ps | 0.6 ps | f10, 82d3e46 |
| Skew per domain | 80 ps | cclk 37.8 ps, lclk 34.7 ps (full) and 34.8 ps (degraded), pclk 8.4 ps (spread of register arrivals) | f10, 82d3e46 |
| Link throughput on the workload | at least 95% | 96.2% | `signoff` bench, f10, 82d3e46 |
| Flow-through latency | at most 14 cycles | 12 cycles | `signoff` bench, f10, 82d3e46 |
| Rate switches without loss, duplication or reordering | 20 | 20 on the RTL (`signoff` bench) and on the final netlist (`make bench-netlist`) | f10, 82d3e46 |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps on the RTL and without delays; the routed run with the delays of run f10 at SS and FF passes with its allowance for the OR3's rise and fall asymmetry | `tests/lclk_mux`, f10, 82d3e46 |
| Four-state power-up | every output and status bit known after the reset sequence | known on the RTL and on the final netlist | f10, 82d3e46, `make four-state`, `make four-state-netlist` |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 95,006 cells, for the reason under Status | f10, 82d3e46 |
| Utilization | 53% | 53.0% planned, 51.9% after placement, 52.7% final without fill | f10, 82d3e46 |
| Outline | die area at most 33,805 um2, 1.5 times as tall as wide | die 150.120 x 225.180 um (33,804 um2), core 147.960 x 223.020 um | f10, 82d3e46 |
| SLVT share | at most 32% | 0% (RVT 86.4%, LVT 13.6%) | f10, 82d3e46 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 995 flops, 14,869 scan flops shifted | f10, 82d3e46, `make scan-shift` |
| Global route overflow | none | none | f10, 82d3e46 |
| DRC and LVS | no marker beyond a stock block's | the kit's DRC deck, LVS and the routing check pass, and the router leaves no marker | f10, 82d3e46 |
| Static IR drop | 3% per rail | 1.42% on VDD (9.93 mV), 1.38% on VSS (9.69 mV) | f10, 82d3e46 |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS (f7, f8, f9, f10) | f10, 82d3e46 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS (f7, f9, f10) | f10, 82d3e46 |

Runs are described in `runs/`. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The RTL is unchanged since its last changes (review rows 18, 24 and 25). Synthesis maps every synchronous reset to its own gate at the D pin, which lets the four-state run pass on the final netlist (`runs/p5.rst`). The ECO stage repairs the full mode, the shift mode's hold and the full mode again, and routes again every net in a marker. A last ECO stage then reads the constraints after the parasitics, as the sign-off does, puts a delay cell ahead of each shift-mode hold endpoint that is still short, and sizes up each clock leaf driver near the sign-off's slew limit (`runs/f8.rst`). The timing models' output arcs are tables of the port transition and the load, and the resolved constraints are written in one file for each mode and corner, each with that corner alone loaded. Global route repairs setup twice, the second pass from the near-met state of the first. Every ECO round reads the parasitics before the constraints, and an ECO route that stops on a pin without access is run again after that pin's wires are destroyed (these three changes came after release 1.2; run f11). The GDS and the hand-off SPEF carry no date, so a rebuild of the same database gives the same SHA-256 in the manifest. Every own check has a `[[fault]]` entry in `signoff/tru.toml`, which the sign-off plants in a copy of the project: the floorplan (a chain ending on a synchronizer), the clock targets (a delay cell on a cclk leaf, and an SLVT share of 40%), the scan shift (crossed chains), the four-state run (an unreset write count), the lclk mux pulse (a switch without its handshake) and the timing models (a model of the wrong corner).

Open, with its cause (it stands in `signoff/pending` with its figure):

- The size is 95,006 cells in synthesis against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of this release.

Known weaknesses, not on the pending list:

- Mutants: two survive. The tracker's UR pick-index mutant changes only the order of UR completions, which the interface leaves free (Interface of the transaction rescue unit, Request tracking and UR completions). The one that drops `rst` from `outputs_off` in the egress shows only when `rst_link_n` is shorter than its synchronizer or lclk stops during the reset, which the minimum reset length and the running clock of the same document's Resets section rule out.
- `scan_out` is unknown after reset outside test mode on the netlist, since 13 of the 16 chains end on registers without reset. The interface leaves it undefined there, and the four-state run counts it only in test mode.
- In release 1.2's flow the ECO rounds before the last stage read the constraints before the parasitics, so their port budgets count from a reference register about 20 ps away from the sign-off's at FF, and setup at global route is +5.9 ps (runs f8 to f10), short of the +10 ps aimed at. The head's flow reads the parasitics first in every round and repairs setup at global route a second time: run f11 reached +15.2 ps there. On run f10's database the shift-mode round's timing read -4.1 ps of hold in the new order and -21.8 ps in the old, and in run f11 the last full round started from -43.8 ps (run f10: -290.4 ps). That flow has not yet been signed off.
- Extraction reads setup about 58 ps worse than the global route's estimate (run f11: +15.2 ps at global route, -42.5 ps on the first extraction), and the ECO rounds close the gap. The estimate's wire RC is fitted layer by layer to run f3's extraction (`flow/rc.tcl`); what makes the rest of the gap has not been traced.
- An ECO route can stop on a pin without access (DRT-1231) on a net that the round did not touch. The flow destroys that pin's wires and routes again, up to five times. The stopped routes leave unfinished wires: in run f11 the first round's third route kept 3,029 markers through 40 iterations, which the next round's route, a new session, brought to 3; its last full round's retry kept 466, and the marker round, in one session, ended with 1,714. Run f10's rounds had done the same (890 and 12 markers), and its last full round's route, in a new session, cleared them. A retry in a session of its own is the next change.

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
