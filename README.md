# tru: transaction rescue unit

`tru` is the link-recovery transaction rescue unit of one x8 port of a CXL switch. While the link is up it passes TLPs from the switch core to the flit layer with a short fixed latency. While the link retrains it holds them in an 8 KB hold buffer of eight SRAM macros, and replays them in PCIe order once the link returns at 64 or 32 GT/s. A 256-entry request tracker in two more macros follows every non-posted request until its completion is seen on a tap of the receive path, and answers requests that time out or are lost with the link by Unsupported Request completions. The block is written in SystemVerilog and implemented in ASAP7 at a 1.0 GHz core clock with the project's own Yosys and OpenROAD scripts.

![tru after routing and fill, run f18](runs/f18_final.png)

Release 1.4 (run f14, release notes in `doc/release.rst`) is the last release that passed `signoff run --release`. Its RTL has faults that simulation at the ports found later, and a clean clone of its commit does not rebuild its full-mode timing models byte for byte (run f15). The head mends both: the RTL mends are listed under Status, each with a case in the testbench, and the timing models are written in a canonical order.

Run f18 (`runs/f18.rst`) lays out the head's RTL with the flow as it was before the area stage below: a clean clone of b6e69fa with an empty build folder, fast-forwarded to 14e077d for the setup stage (the content keys of the earlier stages are the same at both), through GDS, and its views in `views/` (commit 7863565). Two sessions wrote its four timing models byte for byte alike. `make signoff SIGNOFF_ARGS=--release` on it ended SIGNOFF FAIL with 29 checks passed: `record` failed because `runs/signoff.csv` still held run f14's figures, and the mended RTL has about 6% more cells, area and power (the file now holds run f18's), and `faults` failed because the project's floorplan check fails on the final database without any fault planted: utilization is 55.3% of the core, where the check allows 49% to 55% around the 53% that the frozen outline was sized for. The same check is the one own check of the 13 that failed. Every timing, clock, electrical, IR, DRC, LVS and routing check of the sign-off passed, and `rebuilt` passed on the committed views. The figures below are run f18's unless a row says otherwise.

The head adds an area stage between the last ECO stage and the setup stage (`flow/eco_area.tcl`, under Status). Run f19 applied a first version of it to a copy of run f18's build folder (`runs/f19.rst`): 1,993 combinational cells with at least 100 ps of setup, most of them buffers that placement repair had sized for slew, took the smallest cell of their function, the route and every stage after it ended with no marker, and the floorplan check passes on that final database at 54.5%. But the flow's reports on its extraction show 20 slew violators, up to 9.1 ps over the 320 ps limit, because that version took cells on the tclk and `test_mode` nets, which the full mode holds constant, and cells of the clock unit, and judged slew on placement estimates. The stage at the head leaves those cells out and judges slew 15% below the limit; it has not yet been routed, so `make signoff` at the head, which includes it, cannot pass until a new run of the area stage and the stages after it gives a layout whose views are committed. `views/` holds run f18's.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, full and degraded modes, SS | 0 ps | +10.5 ps in both modes in `signoff`, met at every corner | f18, 7863565 |
| Hold, full and degraded modes | 0 ps | +5.3 ps in `signoff` at FF, met at every corner | f18, 7863565 |
| Hold, shift mode | 0 ps | +11.7 ps in `signoff` at FF, met at every corner | f18, 7863565 |
| Slew, capacitance and fanout | Liberty limits | met in every mode and corner | f18, 7863565 |
| Clock slew at TT | 60 ps | met at every register clock pin | f18, 7863565 |
| Insertion delay at SS | 350 ps | cclk 333.7 ps, lclk 296.1 ps (full) and 296.8 ps (degraded), means over the registers on the extraction | f18, 7863565, `make check-clocks-final` |
| lclk mode match | 25 ps | 0.7 ps | f18, 7863565 |
| Skew per domain | 80 ps | cclk 51.7 ps, lclk 64.9 ps (full and degraded), pclk 7.3 ps (spread of register arrivals) | f18, 7863565 |
| Link throughput on the workload | at least 95% at full and at degraded rate | 97.56% at full rate (`signoff` bench) and 96.78% at degraded rate (`tb/run.sh`), with a core that keeps its TLPs in order; release 1.4's RTL reaches 94.50% and 94.17% | f18, 7863565; release figure from the head's bench with `RTL` set to the release's |
| Flow-through latency | at most 14 cycles | 12 cycles | `signoff` bench, f18, 7863565 |
| Rate switches without loss, duplication or reordering | 20 | 20 on the RTL (`signoff` bench) and on the final netlist (`make bench-netlist`) | f18, 7863565 |
| Shortest pulse at the lclk mux output | at least 500 ps | 500 ps on the RTL and without delays; with the routed delays the switch's shortest pulses are 537 ps high and 463 ps low at SS and 515 ps and 485 ps at FF, and the check passes at SS and FF | `tests/lclk_mux`, f18, 7863565 |
| Four-state power-up | every output and status bit known after the reset sequence | known on the RTL and on the final netlist | f18, 7863565, `make four-state`, `make four-state-netlist` |
| Synthesized size | about 50,000 cells (the statement of work's estimate) | 101,291 cells with 15,928 flops, for the reason under Status | f18, 7863565 |
| Utilization | 53% | **missed**: 55.3% final without fill, 54.3% after placement; the floorplan check allows 49% to 55% and fails on the final database. Run f19's first version of the area stage gave 54.5% final, with 20 slew violators (above) | f18, 7863565 |
| Outline | die area at most 33,805 um2, 1.5 times as tall as wide | die 150.120 x 225.180 um (33,804 um2), core 147.960 x 223.020 um | f18, 7863565 |
| SLVT share | at most 32% | 0% (RVT 85.0%, LVT 15.0%) | f18, 7863565 |
| Scan chains | 16 chains of at most 1,000 flops | 16 chains, longest 1,000 flops, 15,928 scan flops shifted | f18, 7863565, `make scan-shift` |
| Global route overflow | none | none | f18, 7863565 |
| DRC and LVS | no marker beyond a stock block's | the kit's DRC deck, LVS and the routing check pass, and the router leaves no marker | f18, 7863565 |
| Static IR drop | 3% per rail | 1.44% on VDD (10.1 mV), 1.39% on VSS (9.74 mV) | f18, 7863565 |
| Sign-off in every mode | SIGNOFF PASS | **not met** in run f18: SIGNOFF FAIL on `faults` (the floorplan check fails on utilization without a fault) and `record` (since renewed); 29 checks pass. Last SIGNOFF PASS: release 1.4 (f7 to f10, f12, f14) | f18, 7863565 |
| Release bars | `signoff run --release` passes | **not met** in run f18 (as above); release 1.4 passed (run f14), and a clean clone of it fails `rebuilt` (run f15) | f18, 7863565 |

Runs are described in `runs/`. The register files have a typical view only, so every timing figure that includes them is an estimate.

## Status

The head's RTL mends these faults of release 1.4's RTL, each with a case in the testbench that fails on the release's RTL (`RTL=` of `tb/run.sh`) and passes on the head's, with `HDR_LANES` 2 and 3: an early eop on dword 15 of a continuation beat went undetected; resets that overlap briefly left cclk and lclk on different splits; with `HDR_LANES` 3 a beat of three TLPs was a framing error, `core_np_avail` kept room for two, and the tracker's eight fill-queue entries held requests below one a cycle (the queue now has 10 entries at `HDR_LANES` 3 and 8 otherwise); the workload with a core that keeps its TLPs in order reached 94.50%; `core_np_avail` fell without a shortage and while contained; the split was applied with a TLP half taken and not applied after the ring clear that follows a reset; the counters were cleared by `rst_apb_n` and not by `rst_core_n`; after an APB reset the first write loaded every register's reset value into the unit; TIMEOUT_COUNT missed timeouts answered during a framing clear; DROP_COUNT counted twice a TLP that started after a framing error and ended in a later beat; a SPLIT write with bit 7 set was refused; and a core reset reloaded the status snapshot while pclk could be taking it, which an assertion in `tru_regs` now watches, since no port shows it. With `HDR_LANES` 1 a first start that an extra sop cuts short is now in error as well, where a read there kept its request slot and hung the ring clear. A TLP whose last beat waits on `link_tx` now keeps RINGS_EMPTY at 0 and a written split pending until that beat has been taken (case `split_held_last_beat`). The interface specification states the mended behavior. The splitter has a fifth request slot and the egress a fifth posted slot, so the head synthesizes to 101,291 cells with 15,928 flops (run f18), and the scan plan shares the last of the 16 chains among the clock families when chains of one family each would need more ports (`runs/p6.rst`). Synthesis maps every synchronous reset to its own gate at the D pin, which lets the four-state run pass on the final netlist (`runs/p5.rst`). The ECO stage repairs the full mode, the shift mode's hold and the full mode again, and routes again every net in a marker. A last ECO stage then reads the constraints after the parasitics, as the sign-off does, puts a delay cell ahead of each shift-mode hold endpoint that is still short, and sizes up each clock leaf driver near the sign-off's slew limit (`runs/f8.rst`). An area stage after it gives combinational cells the smallest cell of their function, largest saving first, until the cells and macros fill 54.5% of the core: only cells on a constrained path, off the clock nets and the clock unit's nets, with at least 100 ps of setup at SS, no input driven by a register or a port and 15 ps of hold at every driver of their inputs; each cell on a path left under the setup or hold bar, or on a net over a slew limit 15% below the kit's or over a capacitance or fanout limit, gets its old cell back; the nets of the changed cells are then routed again and extracted (`flow/eco_area.tcl`, run f19). A setup stage after it swaps combinational cells from RVT to LVT on the paths still under 10 ps on that extraction, where no wire moves, while every path through a swapped cell keeps 15 ps of full-mode hold (`flow/eco_setup.tcl`, run f18). The timing models' output arcs are tables of the port transition and the load, and the resolved constraints are written in one file for each mode and corner, each with that corner alone loaded. Global route repairs setup twice, the second pass from the near-met state of the first. Every ECO round reads the parasitics before the constraints. An ECO route that stops on a pin without access writes its database after that pin's wires are destroyed, and the Makefile routes it again in a new session (`flow/eco_reroute.tcl`). These three changes came after release 1.2 (runs f11 and f12). Since release 1.4 the timing models are written in a canonical order (`runs/f15.rst`), and two sessions wrote run f18's four models byte for byte alike (`runs/f18.rst`). Since release 1.3 the clock-tree stage takes tclk to each group of its loads more than 60 um from the pin through a pair of inverters (an INVx8 halfway along the wire and an INVx4 beside the group), so that the rise and fall excesses of the two cancel on the tclk pulse, and a last marker stage after the last ECO stage routes again the nets of any marker that the ECO's last route left, with a routing obstruction around each marker beside a supply wire, taken out again afterwards (`flow/eco_marker.tcl`, run f14). The GDS and the hand-off SPEF carry no date, so a rebuild of the same database gives the same SHA-256 in the manifest. Every own check has a `[[fault]]` entry in `signoff/tru.toml`, which the sign-off plants in a copy of the project: the floorplan (a chain ending on a synchronizer), the clock targets (a delay cell on a cclk leaf, and an SLVT share of 40%), the scan shift (crossed chains), the four-state run (an unreset write count), the lclk mux pulse (a switch without its handshake) and the timing models (a model of the wrong corner).

Open, with its cause (it stands in `signoff/pending` with its figure):

- The size is 101,291 cells in synthesis (run f18; 95,006 in release 1.4) against the statement of work's estimate of about 50,000. The kit has no flip-flop with an enable, so each enabled flop costs a multiplexer, and one step of `HDR_LANES` moves the total by about 10%. `HDR_LANES` stays 2, which gives the two TLPs a cycle that the requirements name. Clock gating in synthesis is not part of the design. The size also sets the utilization miss below.

Misses of the own checks:

- Run f18: the floorplan check fails on the final database on utilization, 55.3% of the core against its 49% to 55% (the outline was sized for 53% at the RTL freeze and stays fixed). The mended RTL has 6.6% more cells than release 1.4's and came to 54.3% after placement; the clock tree, the hold buffers and the ECO added a point. Through the fault `chain_ends_on_first_stage`, which runs this check, the sign-off's `faults` check fails too. All 12 other own checks pass. The area stage (run f19, above) is the mend under way; its routed result with the stage at the head is still to come.
- Release 1.4's RTL reaches 94.50% of link throughput at full rate and 94.17% at degraded rate with a core that keeps its TLPs in order (the target is 95%); the head's RTL meets it (table above).

Known weaknesses, not on the pending list:

- Mutants: two survive. The tracker's UR pick-index mutant changes only the order of UR completions, which the interface leaves free (Interface of the transaction rescue unit, Request tracking and UR completions). The one that drops `rst` from `outputs_off` in the egress shows only when `rst_link_n` is shorter than its synchronizer or lclk stops during the reset, which the minimum reset length and the running clock of the same document's Resets section rule out. A third, mutant 91 (`open_posted` read as 0 in the splitter's branch for a beat with more than `HDR_LANES` sops), is equivalent: every reader of `open_posted` is gated by `open_write` or `open_discard`, which that branch sets to 0 and 1 until the next start overwrites it. The sign-off proves it equivalent within a CPU limit of 29 s (19.9 s on an idle machine), and on a loaded machine its proof can run out and list it as a survivor, as two CI runs of the head did.
- `scan_out` is unknown after reset outside test mode on the netlist, since 13 of the 16 chains end on registers without reset. The interface leaves it undefined there, and the four-state run counts it only in test mode.
- Extraction reads setup 58 to 82 ps worse than the global route's estimate (run f11: +15.2 ps at global route, -42.5 ps on the first extraction; run f14: +15.1 ps and -67.2 ps; run f18: +13.7 ps and -46.6 ps), and the ECO rounds and the setup stage close the gap (+17.6 ps at sign-off in run f12, +14.2 ps in run f14, +10.5 ps in run f18). A session outside the flow compared the worst path of 731 endpoints on the estimate and on the extraction of the same database: the extraction differs by +1.7 ps on average with a standard deviation of 17.5 ps, so the gap is scatter between paths, not a bias of the layer RC (`flow/rc.tcl`, fitted to run f3's extraction). The worst extracted path had +33.9 ps on the estimate and loses 34 ps on one BUFx5 that drives 42 loads of the splitter's slot select (`runs/f12.rst`).
- Most ECO routes' first attempt stops on a pin without access (DRT-1231; in run f14 those of both full rounds and of the first marker round), nearly always `u_tracker.unsent_queue[8][2]`'s SI, whose neighbours the ECO does not change; why the router finds no access there after the main route has not been traced. The retry in a new session routes it clean (run f12: 2, 0, 0 and 0 markers after the rounds, where run f11's in-session retries left 3,029, 466 and 1,714; in run f14 the two markers left were those beside a supply via stack, below), at the cost of one more session of about 5 to 15 minutes a round.
- Supply via stacks from the M2 rails to the M7 straps keep no clearance from the pins beside them. In run f14 a scan enable wire ended 14 nm from the M3 pads of a VSS stack at both ends, and its three reroutes in the ECO's marker rounds and last stage took the same track each time; only the last marker stage's obstruction moved it. Run f17's detailed route of the denser mended RTL then met 85 such markers on M3. The head's grid keeps two columns of cuts in each of these stacks, so that each blocks about four M3 tracks in place of 14; run f18's detailed route of the head ended with no marker after 11 iterations.
- The 15,928 flops of the head's RTL fill 99.55% of the 16,000 that 16 chains of 1,000 hold, so the flop count has almost no room left to grow.
- Found by reading the mended RTL and not changed: a posted TLP that starts while contained and ends after RELEASE is dropped and not counted; `core_tlp_ready` is low for about 15 to 25 cycles at the align of the ring clear after a link reset while the split copy goes to lclk; a counter write in the same pclk cycle as a copy start clears that counter again at the next copy; a write whose strobes cover none of a register's fields no longer copies that register; `refuse_info` runs combinationally from the head request slot into the completion synthesizer's queue; a core that starts one request a beat gets three requests in four cycles, since the beat at the port counts as `HDR_LANES`.
- With `HDR_LANES` 1 (not built) the bench skips `discarded_read_continuation` and the same-beat trials of `drop_after_stray_eop`, which need two starts in a beat, and logs each skip, so a discarded continuation that reaches an earlier read's slot is not tested with one lane. The workload reaches 95.24% with one lane, 0.24 points above the target.
- With `HDR_LANES` 3 (not built) the fill queue has 10 entries and 4-bit pointers, and synthesis warns of the 6 array entries that the pointers never reach.
- The stages are keyed by the content of the scripts that they read, not by the Makefile's recipes, so a change to a recipe alone does not rebuild its stage. Until commit 2dcb8bd the keys also left out `flow/rc.tcl`, which the placement, clock-tree, global-route and ECO stages read.

## Building and testing

The project needs the tools of the `chip` machine image: `signoff` (the sign-off command, which judges everything that the project builds), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, and the layout picture needs `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lclk mux testbench, `signoff run signoff/tru.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the globally placed and stitched database, and the floorplan check with its fault case on the detailed placement |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, global placement, scan stitching and detailed placement into `build/tru/` |
| `make final` | The same, then the clock tree, global and detailed routing, the ECO stage (setup and hold repair on extracted parasitics of the routed design, and incremental routing), the last ECO stage (shift-mode hold at single endpoints and clock leaf slew), the area stage (combinational cells with setup to spare made the smallest of their function until the cells and macros fill 54.5% of the core, with their nets routed again), the setup stage (RVT-to-LVT swaps alone on paths under 10 ps on the last extraction, which move no wire), the last marker stage (the nets of any marker left, routed again), fill and GDS (`build/tru/final.odb`, `final.gds`) |
| `make signoff` | `make final` and `make handoff` (four model sessions side by side), then `signoff run signoff/tru.toml` in every mode (`SIGNOFF_ARGS=--release` applies the release bars; `SIGNOFF_ARGS=--record`, in a run of its own, renews `runs/signoff.csv`, and the command refuses the two together) and, beside it, the project's own checks: floorplan, clock targets, scan shift, four-state power-up on the RTL and the final netlist, lclk mux with and without the routed delays, the rate-switch run on the final netlist, abstract, hand-off constraints, timing models and the parent-level session (outside CI, several hours) |
| `make handoff` | The hand-off views from the final database into `build/tru/handoff/`: GDS, the netlists for LVS and for simulation, SPEF at SS and FF, the abstract, the timing models of the functional modes and the resolved mode constraints, with a manifest of sizes and SHA-256 sums |
| `make views` | `make handoff`, then the abstract, the timing models, the resolved constraints and the manifest copied into `views/` for a commit |
| `make check-handoff`, `make check-abstract` | Every endpoint's slack under the resolved constraints against the mode files in each mode and corner, and the abstract against the final database |
| `make check-clocks` | Insertion delay, lclk mode match, skew, register-file clock pins and SLVT share on the clock-tree database |
| `make scan-shift`, `make four-state`, `make four-state-netlist` | The scan shift simulation through every chain, and the four-state power-up run on the RTL and on the final netlist |
| `make handoff-parent` | Two copies of the committed views in a parent floorplan, whose own logic is repaired as a top's, timed at their ports in every mode and corner |
| `make model` | Both Murphi models (outside CI) |
| `bash tb/run.sh [runs]` | The testbench under Verilator, run by run; `HDR_LANES=1` or `HDR_LANES=3` builds the design and the bench with one or three header lanes, and `RTL=DIR` takes the RTL from another folder, such as an older commit's |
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
