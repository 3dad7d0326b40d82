# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, run f7](runs/f7_final.png)

Run f7 (`runs/f7.rst`) built the release from a clean clone of commit ae73a0f, with the model scripts of commit e27e349 and the fault list of commit 282e2db, to GDS, the hand-off views and a whole `signoff` run, which ended SIGNOFF PASS: 30 checks passed in every mode and corner. Of the project's own checks, the four-state run on the final netlist fails (see Status). The items that remain open stand in `signoff/pending` with their figures and causes.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | +17.8 ps in `signoff`, met at every corner | f7 |
| Hold, full and degraded modes | 0 ps | +9.6 ps in `signoff` at FF, met at every corner | f7 |
| Hold, shift mode | 0 ps | +9.6 ps in `signoff` at FF, output hold +11.3 ps, met at every corner | f7 |
| Slew, capacitance and fanout | Liberty limits | met in every mode and corner | f7 |
| Insertion delay at SS | 350 ps | cclk 325.2 ps, lclk 290.6 ps (full) and 291.0 ps (degraded), means over the registers on the extraction | f7, `make check-clocks-final` |
| lclk mode match | 25 ps | 0.4 ps | f7 |
| Skew per domain | 80 ps | cclk 34.1 ps, lclk 43.8 ps, pclk 7.3 ps (spread of register arrivals) | f7 |
| Link throughput on the workload | at least 95% | 96.2% | `signoff` bench, f7 |
| Flow-through latency | at most 14 cycles | 12 cycles | `signoff` bench, f7 |
| Rate switches without loss, duplication or reordering | 20 | 20 on the RTL (`signoff` bench) and on the final netlist (`make bench-netlist`) | f7 |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps on the RTL and without delays; the routed run with the delays of run f7 at SS and FF passes with its allowance for the OR3's rise and fall asymmetry | `tests/lclk_mux`, f7 |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 94,107 cells, for the reason under Status | f7 |
| Utilization | 53% | 53.0% planned, 51.7% after placement, 52.5% final without fill | f7 |
| Outline | die area at most 33,805 um2, 1.5 times as tall as wide | die 150.120 x 225.180 um (33,804 um2), core 147.960 x 223.020 um | f7 |
| SLVT share | at most 32% | 0% (RVT 83.5%, LVT 16.5%) | f7 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 995 flops, 14,869 scan flops shifted | f7, `make scan-shift` |
| Global route overflow | none | none | f7 |
| DRC and LVS | no marker beyond a stock block's | the kit's DRC deck, LVS and the routing check pass, and the router leaves no marker | f7 |
| Static IR drop | 3% per rail | 1.42% on VDD (9.93 mV), 1.39% on VSS | f7 |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | f7 |

Runs are described in `runs/`. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The RTL is unchanged since its last changes (review rows 18, 24 and 25). Since run f4 the flow repairs shift-mode hold at the ports as well as between the clock trees, and synthesis keeps flops with equal next states apart, which lets the rtl check prove the final netlist equal to the RTL. The ECO stage ends by routing again every net in a marker, and the timing models carry the earliest clock-to-output arcs and tables of the input transitions (`runs/model.rst`). Run f7 took all of this through the flow to SIGNOFF PASS.

Open, with their causes (each stands in `signoff/pending` with its figure):

- The four-state power-up run passes on the RTL and fails on run f7's final netlist: `core_cpl_valid` and `core_cpl_data` stay unknown after reset, and `apb_prdata` during some reads. The source is `u_tracker.fill_used[3]`, whose synchronous reset synthesis folded into logic that also reads the flop's own output. The netlist resets from every start state (forcing that output to 0 or 1 gives the same D value), but a four-state simulation cannot show it. Since the release, synthesis maps every synchronous reset to its own gate at the D pin (`runs/p5.rst`), and the four-state run passes on the scan and placed netlists of that synthesis, which has not been taken to GDS.
- The size is 94,107 cells in synthesis against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of this release.
- Mutants: two survive. The tracker's UR pick-index mutant changes only the order of UR completions, which the interface leaves free (Interface of the transaction rescue unit, Request tracking and UR completions). The one that drops `rst` from `outputs_off` in the egress shows only when `rst_link_n` is shorter than its synchronizer or lclk stops during the reset, which the minimum reset length and the running clock of the same document's Resets section rule out.
- `scan_out` is unknown after reset outside test mode on the netlist, since 13 of the 16 chains end on registers without reset. The interface leaves it undefined there, and the four-state run counts it only in test mode.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make final` | The same, then the clock tree, global and detailed routing, the ECO stage (setup and hold repair on extracted parasitics of the routed design, and incremental routing), fill and GDS (`build/tru/final.odb`, `final.gds`) |
| `make signoff` | `make final` and `make handoff`, then `signoff run signoff/tru.toml` (with `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`) in every mode and the project's own checks: floorplan, clock targets, scan shift, four-state power-up on the RTL and the final netlist, lclk mux with and without the routed delays, the rate-switch run on the final netlist, abstract, hand-off constraints, timing models and the parent-level session (outside CI, several hours) |
| `make handoff` | The hand-off views from the final database into `build/tru/handoff/`: GDS, the netlists for LVS and for simulation, SPEF at SS and FF, the abstract, the timing models of the functional modes and the resolved mode constraints, with a manifest of sizes and SHA-256 sums |
| `make views` | `make handoff`, then the abstract, the timing models, the resolved constraints and the manifest copied into `views/` for a commit |
| `make check-handoff`, `make check-abstract` | Every endpoint's slack under the resolved constraints against the mode files in each mode and corner, and the abstract against the final database |
| `make check-clocks` | Insertion delay, lclk mode match, skew, register-file clock pins and SLVT share on the clock-tree database |
| `make scan-shift`, `make four-state`, `make four-state-netlist` | The scan shift simulation through every chain, and the four-state power-up run on the RTL and on the final netlist |
| `make handoff-parent` | Two copies of the committed views in a parent floorplan, timed at their ports in every mode and corner |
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
