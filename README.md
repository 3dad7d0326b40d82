# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after detailed routing, run f1](runs/f1_final.png)

The design is not signed off. Its first pass reached GDS and a whole `signoff` run (run f1, on the netlist of commit e2b2a9a), which failed on the items listed in `signoff/pending`. The RTL is frozen at commit 42248b1, whose netlist has been taken through the clock tree (run p4) but not yet routed.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, full mode, SS | 0 ps | -39 ps on 56 endpoints after routing (`signoff` slack); -1.3 ps after the clock tree on the frozen RTL | f1; p4 (commit 42248b1) |
| Setup, degraded mode, SS | 0 ps | -366 ps, one constraint fault on `link_up` (see `signoff/pending`) | f1 |
| Hold, FF | 0 ps | -5 ps on 10 scan paths; shift mode -129 ps at the scan inputs | f1 |
| Insertion delay at SS | 350 ps | cclk 304 ps, lclk 296 ps (full) and 295 ps (degraded), means over the registers | p4, `make check-clocks` |
| lclk mode match | 25 ps | 1.1 ps | p4 |
| Skew per domain | 80 ps | cclk 38 ps, lclk 42 ps, pclk 5 ps (spread of register arrivals) | p4 |
| Link throughput on the workload | at least 95% | 96.20% | bench `+test=workload` (commit 42248b1) |
| Flow-through latency | at most 14 cycles | 12 cycles | bench `+test=latency` (commit 42248b1) |
| Rate switches without loss, duplication or reordering | 20 | 20 | bench `+test=rate_switch` (commit 42248b1) |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps over 400 random switches | `tests/lclk_mux` (commit 7d13fcb) |
| Synthesized size | about 50,000 cells | 93,687 cells | commit 42248b1 |
| Utilization | 53% | 53.0% planned, 51.2% after placement | p4 |
| Outline | rectangle, 1.5 times as tall as wide | die 150.120 x 225.180 um, core 147.960 x 223.020 um | p4 |
| SLVT share | at most 32% | 0% (RVT and LVT only) | f1, p4 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 996 flops | p4 |
| Global route overflow | none | none | f1 |
| DRC and LVS | no marker beyond a stock block's | 60 DRC markers in 5 rules, 1 LVS short | f1 |
| Static IR drop | 3% per rail | 3.65% on VDD, 3.69% on VSS | f1 |
| Sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL: 17 checks passed, 12 failed, every failed item in `signoff/pending` | f1 |

Runs are described in `runs/`. The figures of the bench come from the `signoff` bench check, which runs `tb/` under Verilator. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The RTL is frozen at commit 42248b1. A later change of the RTL needs a reason from a report, a review or a failing test. The clock tree, routing, fill and GDS stages and `make signoff` exist and ran once end to end on the earlier netlist (run f1). The frozen netlist was placed and given its clock tree (run p4) in this state of the scripts, but not routed.

Open, with their causes (each stands in `signoff/pending` with its figure):

- The crossings and the constant outputs and unread inputs are not yet described in `signoff/tru.toml`.
- The gate-level bench fails one reset case (all domains reset together in mid-traffic), while the RTL passes it. The cause is not found.
- Run f1 left 39 ps of setup in the full mode, a constraint fault on `link_up` in the degraded mode (open), hold at the scan inputs in shift mode (constraint mended since, not yet rerun), an unbuffered tclk wire, no port buffers, 258 markers at square pins (the pins are now one wire wide, not yet routed), a few routing markers next to supply via stacks and one LVS short there, 3.7% of IR drop from a strap pitch of 21.6 um, and 7 clock pins over the slew limit.
- The four-state power-up run reads STATUS.RINGS_EMPTY unknown, because the hold buffer's write counts are never reset by design.
- The size is about 94,000 cells against the planned 50,000. ASAP7 has no enable flip-flop, so each enabled flop costs a multiplexer. Clock gating in synthesis would remove most of them and was not tried.
- The tracker's UR pick-index mutant survives: it changes only the order of UR completions, which the specification leaves free.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make final` | The same, then the clock tree, global and detailed routing, the ECO stage (setup and hold repair on extracted parasitics of the routed design, and incremental routing), fill and GDS (`build/tru/final.odb`, `final.gds`) |
| `make signoff` | `make final`, then `signoff run signoff/tru.toml` (with `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`) in every mode and the project's own checks: floorplan, clock targets, scan shift, four-state power-up and lclk mux (outside CI, several hours) |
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
