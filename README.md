# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_bank_final.png" alt="Routed bank partition: eight data SRAMs in the top row, the tag and check SRAMs below, logic along the bottom edge" width="260" align="right">

**Status: not signed off.** The bank is signed off: `SIGNOFF PASS slc_bank`, 27 checks
passed, from the flow of commit 0c7eb63 with the ECO stage of commit d9375f6. The route
and ECO stages have changed since (a marker list at every iteration, an optional bound on
the router's iterations that the bank does not set, and in the ECO the neighbours' nets
routed again); the bank's databases were not built again with them, so `make` reruns the
bank from its route. The hub has reached GDS and its first full sign-off run:
`SIGNOFF FAIL slc_hub`, 21 checks passed, with structure, equiv, rtl, routing, lvs and
slack failing, from its route bounded at 8 router iterations (45 markers) and without its
ECO, whose router stops on a pin without access point (runs/partition-clock-tree-and-route.rst).
The netlist's loops and double drivers came from a naming fault that the final stage now
repairs; a second run was under way when this was written. The top's global route passes
since M7 was opened over the blocks (+4.3 ps setup, +2.9 ps hold, no overflow;
runs/top-clock-tree-and-route.rst); its detailed route, bounded at its first iteration,
was running when this was written, so the top has no GDS or sign-off run yet. RTL is frozen at commit 4b03c63. The table gives each target against its
measured figure and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, both modes, 5% OCV | 1.0 ns | bank: +9.6 ps setup, +3.7 ps hold, met at SS, TT and FF in `func` and `shift` (sign-off slack 36 of 36 items). Hub: -38.6 ps setup at SS, -8.3 ps hold at FF at its first sign-off (bounded route, no ECO). Top: +4.3 ps setup, +2.9 ps hold at global route (flow of af3c371) | bank and hub sign-off with `--record` (runs/signoff.csv); runs/partition-clock-tree-and-route.rst; runs/top-clock-tree-and-route.rst |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank | bench `+test=workload`, commit 4b03c63 |
| Intake | 1.0 operation a cycle | 1.0 | bench `+test=workload` |
| Lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 0.5 each | 0.5, 0.5, 0.5 | bench `+test=workload` |
| Reuse counter updates dropped | reported | 0.5% in the workload | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | bank sign-off; runs/bench-coverage.rst |
| Mutants | 85% and 70% in control | bank 90% and 90%, hub 93% and 100%, top 87% and 80% | sign-off mutants |
| Placed cells | about 112,000 | 147,262 at placement (bank 20,795 x 4, hub 42,659, top 21,423); bank 26,571 routed | placement (top at commit af3c371); bank final |
| Starting utilization | bank 54%, hub 52% | bank 54.2%, hub 52.3% | floorplan |
| Final utilization, clock arrival | recorded | bank 59.7%; bank registers at 304 to 383 ps at SS, 149 to 212 ps at FF. Hub 69.7%, clock arrival 348 ps at SS and 205 ps at FF, skew 87 ps | `make targets` on the signed-off bank, commit 6778610; hub's first sign-off (report.json) |
| Channels between partitions | at most 12 um | 11.880, 11.964, 11.796 and 11.880 um | top floorplan, commit 2646bf0 |
| Outline | 4:1 strip | 208.9 x 835.7 um, 4.000:1 | top floorplan |
| SLVT share | at most 32% | bank 0.3% routed, hub 1.2% routed, top 0.8% at global route | flow summaries |
| Static IR drop, partition | at most 0.5% a rail | bank 0.250%, hub 0.376% | bank sign-off; hub's first sign-off |
| Static IR drop, sum | at most 3% a rail | not measured: hub and top not signed off | |
| DRC and LVS | clean | bank clean; hub drc clean, LVS 9 shorts from its 45 router markers | bank sign-off; hub's first sign-off |
| Late change (fill-buffer answer) | ECO on the signed-off bank | not started | |

Placement figures come from the bank's RTL of commit a7799ba, the hub at commit 065e097
and the top at commit c6a10e9. runs/ keeps the record of each run, and runs/index.rst
lists them.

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
- The hub: clock tree, a route bounded at 8 router iterations, GDS, the hand-off views
  from its final database, scan shift through its four routed chains (PASS), and a first
  full sign-off run, which fails (see Open).
- The project's own checks, each seen to fail on a bad input: scan shift simulation
  through every chain (`make scan-shift-LEVEL`), the four-state simulation
  (`make four-state`), flat timing across the hierarchy (`make flat-timing`) and the
  targets that sign-off does not measure (`make targets`).

Open:
- The hub: its router converges slowly at 69.7% utilization (a full run came down to 4
  markers only after 21 iterations and about eight hours); the markers cluster where the
  tracker entries' gated clock roots meet. Its route is bounded and leaves 45 markers,
  and its ECO's router stops on a pin without access point (DRT-1231). Its first sign-off
  fails on those, on -38.6 ps setup and -8.3 ps hold, and on the netlist naming fault now
  repaired in the final stage.
- The top: detailed route (its first iteration alone takes about 70 minutes), GDS and
  sign-off, scan shift on its routed netlist. Its global route passes since M8 is named as
  the router's top layer with no capacity: the router blocks its top layer over a block
  whose obstructions reach the layer below, so with M7 on top it gave M7 no room over the
  blocks (runs/top-clock-tree-and-route.rst).
- The top's hold repair: about 7,200 hold buffers, most on the cluster inputs, whose
  budget reference and capture registers sit on a 670 ps tree.
- The bank's databases predate the route and ECO stages' changes; `make` rebuilds them,
  and the bank's sign-off has not been run on the rebuilt ones.
- Flat timing and the summed IR drop, which need all three levels signed off.
- The cell count is about 31% over the plan's 112,000: the hub holds eight eviction
  buffers and the top an eight-line writeback queue that the plan's estimates left out,
  and the top's transition limit added about 1,950 buffers on the nets between blocks.
- The late change, its ECO script and its sign-off.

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
