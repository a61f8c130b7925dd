# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_slice_route.png" alt="The slice after its first route: four banks and the hub in a 4:1 strip, the top's cells in the margins, channels and the band beside the hub" width="120" align="right">

**Status: not signed off, release 1.0 not declared.** The bank and the hub pass sign-off
(`SIGNOFF PASS`); the top (`slc_slice`) has not been routed to convergence and fails
sign-off; the late change (answer from the fill buffer) is patched into the bank
database but not yet routed or signed off. Each level's long status, the targets with
their full figures and the list of what is open are in runs/ (Status by level); every
run has a record in runs/ and a row in its run table (runs/index.rst). Every timing figure
is an estimate: typical-only SRAM views, derated 10% at SS and FF.

- Bank: `SIGNOFF PASS slc_bank`, +9.6 ps setup, +3.7 ps hold, 0.250% IR drop (flow of
  d9375f6; rebuilt to the same database bytes at c847d18).
- Hub: `SIGNOFF PASS slc_hub`, +2.2 ps setup, +0.7 ps hold, 0.376% IR drop, signed off
  again on the present flow (ac0c367; runs/ Rebuild on a new machine, the session after),
  and once more after a rebuild on another machine at 9e9b8e1 (same figures).
- Top: its detailed route has not converged in any run (fewest markers 135, after the
  fifteenth iteration on the partitions' global-route views, most at the hub's east edge).
  Rebuilt with the hub's final views and a 2 um band kept free beside the hub's pin edges:
  global route with no timing-critical nets (81e7050) +5.3 ps setup, +8.1 ps hold,
  overflow 0; its detailed route left 17,012 markers after its first iteration and 1,380 after its second, and had not ended (runs/ Top closure, Two crossing
  nets); on a new machine it was rebuilt to global route with the same figures, and its
  detailed route was not started there. Its only full sign-off is its first run's
  (`SIGNOFF FAIL`).
- Late change: RTL, model and bench patched (15 of 15 bench items, coverage and mutants
  pass on the patched RTL); the answer's multiplexers sit behind the check-bit decoders
  (same behaviour at the ports). The ECO on the signed-off bank now places its new cells at
  the placer's target density 0.35 (9d1ac2e): 2,116 cells added, 32 moved, 252 resized,
  207 removed (99.10% unmoved), -8.3 ps setup and -2.9 ps hold on estimated wires, and its
  global route has no congested edge (223 at the old 0.8, most in one channel between two
  data arrays). Its detailed route fell from 26,676 markers to 1 in sixteen iterations and
  kept that one (an M2 spacing at a data array's edge); the flow now hands the markers left
  at iteration 20 to the timing ECO stage. On the routed wires the patch reads -659.2 ps
  setup and -56.9 ps hold (a rewired AO21x1 driving loads 46 um away), far from its
  estimate; the timing ECO stage had not ended when this was written (runs/ Bank late
  change, ECO, The channel's density). The changed bank is not signed off; the changed
  slice's sign-off configuration (`signoff/slc_slice_eco.toml`) is written and has not run.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | estimate: bank +9.6 ps setup, +3.7 ps hold; hub +2.2 ps, +0.7 ps; top (first run) -120.5 ps setup, -32.1 ps hold; flat (first pass) -246.9 ps, -42.8 ps | sign-off: bank d9375f6 and 62b5b43, hub 09fa315 and ac0c367, top 7b2b5e0; `make flat-timing` |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank; 13 for an answer from the fill buffer (late change) | bench `+test=workload`, 4b03c63; `make bench-eco` |
| Intake; lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 1.0; 0.5 each | 1.0; 0.5, 0.5, 0.5 | bench `+test=workload` |
| Coverage; mutants | 90% lines and branches; 85%, 70% in control | 100% and 100% at every level; bank 90%/90%, hub 93%/100%, top 87%/80% | sign-off `coverage`, `mutants` |
| Placed cells | about 112,000 | 136,749 logic cells from synthesis (`TRACKER_DEPTH` 13, its minimum: the hub's eviction and victim buffers and the top's eight-line writeback queue were not in the estimate); 181,711 routed, 25,227 of them hold buffers | synthesis reports; runs/ Status by level |
| Utilization at start | bank 54%, hub 52% | 54.2%, 52.3% | floorplans |
| Port registers within 50 ps of their mean | every corner | estimate: bank, hub met; top 287 ps in its first sign-off; the rebuilt tree stage puts them within 23.8 ps of the mean at SS and 17.6 ps at FF (not routed or signed off) | top: tree stage of 1dc58cf |
| Channels; outline | at most 12 um; 4:1 | 11.796 to 11.964 um; 208.9 x 835.7 um, 4.000:1 | `make targets`; top floorplan |
| SLVT share | at most 32% | bank 0.31%, hub 1.4%, top 0.81% | `make targets` |
| Static IR drop | 0.5% a partition, 2.5% the top, 3% the sum | bank 0.250%, hub 0.376%; top 4.27% VDD and 8.74% VSS, not met (first run, old grid) | sign-off `ir` |
| DRC, LVS | clean | bank, hub clean; top 3,938 findings, 378 shorts (first run, one router iteration) | sign-off `drc`, `lvs` |
| Late change | ECO on the signed-off bank, 97% of cells unmoved, equivalent | RTL, model and bench patched: 15 of 15 bench items, answer from the fill buffer in 13 cycles, coverage 100%, mutants pass (4 survivors). ECO: 2,116 cells added, 32 moved, 252 resized, 207 removed, 99.10% unmoved; -8.3 ps setup, -2.9 ps hold on estimated wires; global route 0 congested edges; detailed route down to 1 marker, not clean; after the route -659.2 ps setup, -56.9 ps hold on extracted wires; timing figures estimates; not signed off | runs/ Bank late change, ECO (The channel's density); patch and route of 9d1ac2e |

## Closed and open

Closed: specification, interface, partition and integration documents, design review and
protocol models; the RTL (frozen at 4b03c63); the bench with its coverage and mutants at
every level; constraints of both modes; the flow of every level; the bank and the hub,
signed off; the project's own checks (scan shift, four-state, flat timing, targets), each
seen to fail on a bad input; the late change's RTL, model and bench as patches in `eco/`;
the hand-off views (`make handoff`, from the top's first run).

Open (each sign-off miss with its figure and cause in `signoff/pending`; details in
runs/ Status by level):
- The top: detailed route to zero markers with the partitions' final views, repair after
  the route, GDS, sign-off, flat timing, the summed IR drop and the targets on the final
  set; its clock latency (about 650 ps at SS) and a faster feed, not tried.
- The late change: its last router marker, to be cleared by the timing ECO stage (the
  flow's route bound and marker hand-off are written and have not run through `make`), its
  final views and sign-off (`make signoff-slc_bank_eco`), then the slice with it
  (`make signoff-slc_slice_eco`, written, not run: it needs the routed top), and release 1.0.
- The hub's and the top's rebuild from an empty folder takes longer than one working
  session here (bank 1 h 39 min, hub 4 h 19 min, the top to global route about 1 h 15 min
  after the hub, then its first router iteration 1.5 to 2.5 hours), and three detailed
  routes (hub 21 GB, top 13 GB, bank or its ECO 15 to 21 GB) do not fit the 47 GB machine
  at once (runs/ Rebuild on a new machine).
- Known weaknesses: the test for nets that would stop the ECO router (DRT-1231) reads only
  each pin's preferred access point and leaves out vias and the macros' pins, so it routes
  more nets again than needed and is not proved to find all; one write at an unknown row of the hub's reuse SRAM
  during reset (frozen RTL, four-state finding); four surviving mutants of the patched
  bank; one CI crash in the hub's mutants (exit status 139) not reproduced.
- No locked limit was found to misstate the requirements.

## Build and sign off

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian) for `make model`. The ASAP7 kit and its
fakeram views come from the flow scripts' platform.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants at every level, the bank through global placement with its floorplan check, synthesis of the hub and the top, the four-state simulation, the project checks' bad inputs, and early sign-off of every level |
| `make` | Routes every level to GDS and writes the hand-off views into `build/handoff` |
| `make signoff` | `signoff run` at every level into `build/signoff/LEVEL`, then scan shift, four-state, flat timing and targets |
| `make final-LEVEL`, `abstract-LEVEL` | One level to its final database and GDS; a partition's LEF and Liberty at SS, TT and FF, one session a corner |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL` | One level through one stage |
| `make bench-eco`, `coverage-eco`, `mutants-eco` | Bench, coverage and mutants on the RTL with the late change's patches applied to a copy |
| `make final-slc_bank_eco` | The late change as a functional ECO on the signed-off bank database (doc/integration.rst, section on the ECO) |
| `make signoff-eco` | Sign-off of the changed bank (`signoff/slc_bank_eco.toml`) and of the slice with it (`signoff/slc_slice_eco.toml`: the top's database, its GDS streamed again with the changed bank by `make final-slc_slice_eco`) |
| `make flat-timing`, `targets`, `scan-shift-LEVEL`, `four-state`, `model` | The project's own checks, and the protocol models (outside CI) |

The build folder is `build/`; a stage reruns only when the content of its inputs
changes. Stages run at 4 threads, detailed routing at 8.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file; the top-level bench and its reference model |
| `doc/` | Specification, interface, partition interfaces, integration notes, design review |
| `constraints/`, `flow/` | SDC of each level in both modes; synthesis settings and the flow's stages |
| `eco/` | The late change as patches to the RTL, the reference model and the bench |
| `signoff/` | Sign-off configurations, the specification's locked limits, the pending list |
| `model/`, `scripts/`, `tests/cases/` | Murphi models; the project's checks; inputs that the checks must reject |
| `runs/` | Run table, run records, layout pictures |
