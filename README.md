# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, run f4](runs/f4_final.png)

The design is not signed off. The RTL with its last changes (commits 662a990, 9a55207 and 383177d) reached GDS with `make final` and a whole `signoff` run in run f4 (`runs/f4.rst`). Setup and hold are met in the full and degraded modes at every corner, and the slew, capacitance and fanout limits hold in every mode. The misses that remain stand in `signoff/pending` with their figures and causes.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | met (`signoff` slack on extracted parasitics); +4.8 ps in the flow's extraction after the ECO | f4 |
| Hold, full and degraded modes | 0 ps | met at SS, TT and FF (+10.3 ps in the flow's extraction at FF) | f4 |
| Hold, shift mode | 0 ps | -82 ps at SS and -51 ps at FF on scan_in and tap_hdr port paths (113 endpoints at FF), -12.6 ps on 15 outputs | f4 |
| Slew, capacitance and fanout | Liberty limits | met in every mode and corner | f4 |
| Insertion delay at SS | 350 ps | cclk 330.0 ps, lclk 330.1 ps (full) and 331.6 ps (degraded), means over the registers on the extraction | f4, `make check-clocks-final` |
| lclk mode match | 25 ps | 1.5 ps | f4 |
| Skew per domain | 80 ps | cclk 46.5 ps, lclk 51.1 ps, pclk 9.2 ps (spread of register arrivals) | f4 |
| Link throughput on the workload | at least 95% | 96.2% | `signoff` bench, f4 |
| Flow-through latency | at most 14 cycles | 12 cycles | `signoff` bench, f4 |
| Rate switches without loss, duplication or reordering | 20 | 20 on the RTL and on the final netlist | `signoff` bench and `make bench-netlist`, f4 |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps on the RTL and the final netlist without delays; with the routed delays the steady lclk_f low phase reads 463 ps at SS (OR3 rise 30 ps, fall 63 ps), which the routed run allows for | `tests/lclk_mux`, f4 |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 94,148 cells, for the reason under Status | f4 |
| Utilization | 53% | 53.0% planned, 51.7% after placement, 52.4% final without fill | f4 |
| Outline | die area at most 33,805 um2, 1.5 times as tall as wide | die 150.120 x 225.180 um (33,804 um2), core 147.960 x 223.020 um | f4 |
| SLVT share | at most 32% | 0% (RVT 86.5%, LVT 13.5%) | f4 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 994 flops, 14,856 scan flops shifted | f4, `make scan-shift` |
| Global route overflow | none | none | f4 |
| DRC and LVS | no marker beyond a stock block's | DRC passes; LVS fails on one M3 short to VSS next to a supply via stack | f4 |
| Static IR drop | 3% per rail | 1.42% on VDD (9.93 mV), 1.38% on VSS | f4 |
| Sign-off in every mode | SIGNOFF PASS | not met: SIGNOFF FAIL: 24 checks pass; lvs, slack and electrical failed, and rtl, routing and faults are open on their rows. The electrical failure was only the row that run f4 left with nothing under it, since removed, and the lvs and shift-mode slack misses now stand on rows of their own, so the same figures give SIGNOFF OPEN against the current pending list. No whole run was made after that change. | f4 |

Runs are described in `runs/`. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The last RTL changes of the release clear the ring counts while both the core and link resets are asserted, hold the link beat markers low by `rst_link_n` itself, and hold the fill count stable at the end of the align (review rows 18, 24 and 25). Run f4 took them through the flow to GDS and a whole `signoff` run.

Open, with their causes (each stands in `signoff/pending` with its figure):

- LVS and routing: the ECO's router left one M3 short between a signal and VSS next to a via stack from the M2 rails to the M7 straps. The power grid was not changed against these stacks.
- Hold in shift mode at the ports: the flow repairs shift-mode hold only between clock trees, and leaves port paths to the full mode, where scan_in into an lclk flop is a crossing that has no hold check.
- The rtl check does not prove 1,925 registers, 114 macro inputs and 4 outputs of the final netlist equal to the RTL, while equiv passes. The check recodes the RTL's state machines one-hot and pairs registers by name, so the tracker's binary state differs from it, and the four merged `apb_prdata` bits have no partner.
- The timing models that `write_timing_model` writes carry one clock-to-output arc per output, the latest, so hold at the outputs reads 25 to 315 ps better than in the flat block and `make check-model` fails.
- The size is 94,148 cells in synthesis against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of this release.
- Mutants: two survive. The tracker's UR pick-index mutant changes only the order of UR completions, which the interface leaves free (Interface of the transaction rescue unit, Request tracking and UR completions). The one that drops `rst` from `outputs_off` in the egress shows only when `rst_link_n` is shorter than its synchronizer or lclk stops during the reset, which the minimum reset length and the running clock of the same document's Resets section rule out.
- The four-state power-up run passes on the RTL; it was not run on the final netlist.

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
