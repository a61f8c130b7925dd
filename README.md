# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_bank_final.png" alt="Routed bank partition: eight data SRAMs in the top row, the tag and check SRAMs below, logic along the bottom edge" width="260" align="right">

**Status: not signed off.** Every level has been routed to GDS and through a full sign-off
run in both modes (`func` and `shift`); the bank and the hub pass, and the top has not
been built again since its first run.

- Bank: `SIGNOFF PASS slc_bank`, 27 checks, again with the flow of commits 62b5b43 and
  92d5130 (its ECO ran again and gave the same database byte for byte, and its final
  database and GDS kept their hashes through 09fa315; its LEF now has the outline as its
  obstructions, so the top is placed and signed off with one view). Figures unchanged:
  +9.6 ps setup, +3.7 ps hold, 0.250% IR drop.
- Hub: `SIGNOFF PASS slc_hub`, 27 checks (flow of commit 09fa315): +2.2 ps setup,
  +0.7 ps hold, 0.376% IR drop, drc and LVS clean. Its ECO now swaps cells between
  threshold-voltage flavours in place and routes again the route's marker nets, the tracker's 13 gated clock nets without their
  double-spacing rule, and every scan flop's SE and SI nets (13,843 nets): the router
  ended at 0 markers with no stop on a pin without access point, where the full ECO had
  stopped (DRT-1231) on scan flops' SE and SI pins. A new stage then repairs hold (and
  setup under a margin) by swapping clock buffers between flavours, with no new cell or
  wire. The run before the last missed setup by 0.5 ps on a clock gate's enable, which a
  swap of that gate's clock delay buffer to RVT cleared.
- Top: its first full sign-off stands (`SIGNOFF FAIL slc_slice`, 18 checks passed). Its
  flow now has the fixes for what that run found, not yet run through: the scan data
  ports timed at one cycle (a trial to global route: +5.5 ps setup, +3.9 ps hold,
  overflow 0), the partitions' final views for placement, and a supply grid with a
  M6-M7-M8-M9 mesh over the blocks and no macro halo (16.7 and 17.0 mV of drop against
  17.5 mV, and none of the first run's M7 and M6 width findings, in diagnostic runs on
  the old layout and on a grid-only layout). Its route to convergence, clock skew of
  its port registers and a repair after the route are open.
- Scan shift passes at every level on the routed netlists (the top: 22 chains, 40,061
  scan flops; the hub again on its final netlist of 09fa315: 4 chains, 13,514 flops);
  flat timing and the targets ran on the full set of the first pass and
  fail on the top's slack and IR drop (runs/flat-timing-and-targets.rst).

RTL is frozen at commit 4b03c63. The layout pictures of the routed bank, hub and top are
in runs/pictures/. The table gives each target against its measured figure and the run
that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, both modes, 5% OCV | 1.0 ns | Bank: +9.6 ps setup, +3.7 ps hold, met at SS, TT and FF in `func` and `shift` (sign-off slack 36 of 36 items, flow of d9375f6, and again on the rebuilds at 77361f3 and 62b5b43). Hub: +2.2 ps setup, +0.7 ps hold, met at every corner in both modes (36 of 36 items, flow of 09fa315). Top, on the blocks' views of its first run: -120.5 ps setup and -255.3 ps at outputs at SS in `func` (scan ports), -32.1 ps hold at FF; +94.6 ps setup in `shift`. Flat across all levels (first pass): -246.9 ps setup at SS, -42.8 ps hold at FF | sign-off runs with `--record` (runs/signoff.csv): bank d9375f6 and 62b5b43, hub 09fa315, top 7b2b5e0 flow; `make flat-timing` (runs/flat-timing-and-targets.rst) |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank | bench `+test=workload`, commit 4b03c63 |
| Intake | 1.0 operation a cycle | 1.0 | bench `+test=workload` |
| Lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 0.5 each | 0.5, 0.5, 0.5 | bench `+test=workload` |
| Reuse counter updates dropped | reported | 0.5% in the workload | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | bank sign-off; runs/bench-coverage.rst |
| Mutants | 85% and 70% in control | bank 90% and 90%, hub 93% and 100%, top 87% and 80% | sign-off mutants |
| Placed cells | about 112,000 | 185,924 routed (bank 26,571 x 4, hub 49,417, top 30,223; taps, fill and decap not counted), of them about 29,500 hold buffers (bank 4,712 x 4 as rebuilt at commit 77361f3, hub 3,447, top 7,169); 124,510 logic cells from synthesis (sign-off's all_levels_cells) | flow summaries of the final databases; top's first sign-off |
| Starting utilization | bank 54%, hub 52% | bank 54.2%, hub 52.3% | floorplan |
| Final utilization, clock arrival | recorded | bank 59.7%, registers at 304 to 383 ps at SS, 149 to 212 ps at FF; hub 69.7%, 322 to 416 ps at SS, 157 to 220 ps at FF; top 86.4%, its registers at 633 to 967 ps at SS, 317 to 525 ps at FF | `make targets` on the first full set (runs/flat-timing-and-targets.rst) |
| Channels between partitions | at most 12 um | 11.880, 11.796, 11.964 and 11.880 um | `make targets` on the routed top |
| Outline | 4:1 strip | 208.9 x 835.7 um, 4.000:1 | top floorplan |
| SLVT share | at most 32% | bank 0.31%, hub 1.4% after its flavour swaps (714 of 49,417 cells, final stage of 09fa315; 1.18% before), top 0.81%, routed | `make targets`; hub's final summary |
| Static IR drop, partition | at most 0.5% a rail | bank 0.250% and 0.249%, hub 0.376% | bank and hub sign-off (hub: 09fa315); `make targets` |
| Static IR drop, sum | at most 3% a rail | VDD 4.647%, VSS 9.119%: not met, from the top's own 4.271% and 8.743% (limit 2.5%) | top's first sign-off; `make targets` |
| DRC and LVS | clean | bank clean; hub clean (its ECO's router cleared the route's 45 markers and 9 shorts); top 3,938 drc findings and 378 LVS shorts after one router iteration | sign-off runs |
| Late change (fill-buffer answer) | ECO on the signed-off bank | not started | |

Routed figures come from the bank's databases of the flow of commit d9375f6 (signed off
again, unchanged, with the flow of 62b5b43 and 09fa315; the top's GDS merged the first
of them), the hub's of commit 09fa315 (the top's first run merged its earlier route of
7b2b5e0), and the top's of commit 7b2b5e0's flow. runs/ keeps the record of each run, and
runs/index.rst lists them. The top's sign-off reads the partitions' own sign-off reports,
so it needs its GDS streamed again with the new hub.

## RTL freeze

The RTL is frozen at commit 4b03c63, after the ring node fix that the coverage work's
reset run called for. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit. Known weaknesses that stay in the frozen RTL:

- At power-up the hub's reuse table SRAM takes one write at an unknown row during the
  reset, because the sweep's row counter is reset one edge after the sweep's enable. The
  sweep rewrites every row after the release, so no read sees it. Found by the four-state
  simulation (runs/scan-and-four-state.rst).
- Icarus Verilog 13 does not compile a variable index followed by a part select on a
  packed array, which five hub files use, so the four-state simulation reads the hub
  through its Yosys elaboration.

## What is closed and what is open

Closed:
- Specification, interface and partition documents, design review table, and two protocol
  models (`make model`) in doc/ and model/.
- RTL of all three levels at full size, with 45 macros, frozen.
- The self-checking top-level bench and its reference model: twelve runs pass on the RTL
  and print the locked figures; coverage of 100% of lines and branches at every level.
- Constraints for `func` and `shift` at every level, synthesis, floorplan, power grid,
  scan swap and stitching, and placement at every level.
- The bank: clock tree, routing, a timing ECO on the routed database, GDS and the hand-off
  views (LEF, Liberty at SS, TT and FF from one session each, GDS, SPEF). Its full
  sign-off run passes (`SIGNOFF PASS`, 27 checks), with a static IR drop of 0.250% after
  its M5 straps went to half pitch.
- The hub: clock tree, a route bounded at 8 router iterations, an ECO by flavour swaps
  whose router cleared the route's 45 markers, the flavour-swap stage for hold and
  setup, GDS, the hand-off views, scan shift through its four routed chains (PASS), and
  its sign-off runs (runs/partition-clock-tree-and-route.rst). Its full sign-off run
  passes (`SIGNOFF PASS`, 27 checks).
- The top: clock trees, global route (M7 opened over the blocks), a detailed route of
  one router iteration, GDS with the partitions merged, scan shift through its 22 routed
  chains (PASS, with the `scan_en` assertions), and its first full sign-off run (see
  Open). Its crossings between the core and ring clocks are listed and pass.
- Flat timing across every level's sign-off netlist and SPEF and the targets outside
  sign-off have run on the full set (runs/flat-timing-and-targets.rst).
- The project's own checks, each seen to fail on a bad input: scan shift simulation
  through every chain (`make scan-shift-LEVEL`), the four-state simulation
  (`make four-state`), flat timing across the hierarchy (`make flat-timing`) and the
  targets that sign-off does not measure (`make targets`, now with a report whose
  percentage is not its drop among its bad inputs).

Open (each sign-off miss is a row in `signoff/pending`, with its figure):
- The top is to be built again from synthesis with the present flow (scan ports at one
  cycle, final partition views, the new grid) and routed to convergence; its first
  route stopped after one router iteration with 13,247 markers, most beside the hub
  where the top's cells sit at 86% utilization. The new grid's M7 straps over the blocks
  take about a sixth of M7's tracks there. After the route it needs a repair (20 pins
  over the 320 ps transition limit and -32.1 ps of hold at FF in the first run), and then
  GDS and sign-off again.
- Top IR drop: 4.27% VDD and 8.74% VSS in the first run against 2.5%. Traced: the macro
  grid's 1 um halo left the channel rows' outer rails without straps (61.2 mV), and the
  blocks reached the M9 mesh through stacked vias alone (29.9 mV). The new grid read 2.38%
  and 2.42% in a diagnostic copy of sign-off's drop analysis on the old layout; sign-off
  has not measured it.
- Top drc: the first run's M7 and M6 width findings came from the grid's via stacks; the
  new grid has none in the deck on three windows of a grid-only layout. The rest (spacing
  and bends on M4 to M7 beside the hub, V6 spacing between signal and grid vias) waits
  for the new route.
- Top clock: its registers were clocked from 633 to 967 ps at SS in the first run (629.6
  to 820.1 ps in the trial's tree stage), and sign-off's port skew was 287 ps against
  50 ps; the late registers sit behind the west station's and writeback queue's clock
  gates. No fix has been tried.
- The ECO router's stop on a pin without access point (DRT-1231) was cured on the hub by
  routing every scan flop's SE and SI nets again; why those pins lose their access when
  a routed database is routed again was not found. Repairing setup with
  `repair_timing -sequence vt_swap` outside the ECO took the wires off the swapped
  cells' nets, so the swap stage repairs by clock buffers alone.
- The top's hold repair: about 7,200 hold buffers, most on the cluster inputs, whose
  budget reference and capture registers sit on a 670 ps tree.
- The cell count: 185,924 routed cells against the plan's 112,000 (logic cells from
  synthesis 124,510). The hub holds eight eviction buffers and the top an eight-line
  writeback queue that the plan's estimates left out; about 29,500 of the routed cells are
  hold buffers.
- The late change, its ECO script and its sign-off.
- One clean-clone CI run of commit 92d5130 failed one step: the hub's function check
  (lock, design, bench, coverage, mutants) ended with exit status 139 during its mutants
  while the machine ran the partitions' stages and a sign-off beside it; the same check
  run again on that clone passed, and the full CI of commit 4a73a80 passed (11 of 11).
  The cause of the crash was not found.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and `rumur`
(Debian) for `make model`. The ASAP7 kit and its fakeram views come from the flow scripts'
platform.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants at every level, the bank through global placement with its floorplan check, synthesis of the hub and the top, the four-state simulation and the scan and four-state checks' bad inputs, and early sign-off of every level |
| `make` | Routes every level to GDS and writes the partitions' hand-off views |
| `make final-slc_bank`, `final-slc_hub`, `final-slc_slice` | One level to its final database and GDS |
| `make abstract-slc_bank`, `abstract-slc_hub` | LEF and Liberty at SS, TT and FF of a routed partition, one session a corner |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-slc_bank`, `eco-slc_hub` | One level through one stage; a partition's router may be bounded (`slc_hub_ROUTE_END_ITER` in flow/partition.mk) |
| `make check-slc_bank`, `check-slc_slice` | Floorplan and scan targets of a placed level |
| `make signoff` | `signoff run` at every level into `build/signoff/LEVEL`, then the scan shift, four-state, flat timing and target checks |
| `make flat-timing`, `make targets` | Flat timing in OpenSTA and the targets that sign-off does not measure |
| `make scan-shift-LEVEL`, `make four-state` | Scan shift through every chain of a level's netlist, four-state simulation of the RTL |
| `make model` | The protocol models (outside CI) |

The build folder is `build/`. The flow reruns a stage only when the content of its inputs
changes. Stages run at 4 threads, detailed routing and the ECO at 8.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level bench, reference model, SRAM model of `fakeram7_64x256` |
| `doc/` | Specification, interface, partition interfaces, integration notes, design review |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Synthesis settings and the flow's Tcl stages for each level |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | Floorplan checks, picture script, scan shift, four-state, flat timing and target checks |
| `tests/cases/` | Inputs that the checks must reject |
