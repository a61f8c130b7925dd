# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_slice_route.png" alt="The slice after its first route: four banks and the hub in a 4:1 strip, the top's cells in the margins, channels and the band beside the hub" width="120" align="right">

**Status: not signed off, release 1.0 not declared.** The RTL changed at 1dd3d09 to meet
the throughput of the requirements (eight response slots, a new dispatch order, four fill
buffer lines a bank, eviction buffers counted by the bank, a new port `evict_credit`), so
the earlier sign-offs of the bank and the hub are of RTL that is no longer the design. The
bank's third layout on it fails sign-off by a few ps of setup and hold and three slews, and
the hub's second layout has reached the end of its bounded detailed route. The top (`slc_slice`) has not been routed to
convergence and fails sign-off; it must be built again with the new partitions. The late
change (answer from the fill buffer) is rebased onto the new bank RTL and must start again
from the new bank database. Each level's long status, the targets with their full figures
and the list of what is open are in runs/ (Status by level); every run has a record in
runs/ and a row in its run table (runs/index.rst). Every timing figure is an estimate:
typical-only SRAM views, derated 10% at SS and FF.

- Throughput (runs/ Throughput): a lookup every cycle, all missing, 1.000 a cycle (was
  0.850); hits with clean and dirty victims, intake 1.000 and 0.5 lines a cycle on
  `cl_vic_` and `cl_rsp_` (was 0.942); one bank 0.363 fills a cycle without eviction,
  0.221 evicting, 0.225 into one set (was 0.166, 0.142, 0.142); bench of a709dc1 on the
  RTL of 1dd3d09. With banks chosen at random: 0.944 operations and 0.465 and 0.478 lines
  a cycle, 0.907 lookups alone (Interface, section Throughput).
- Bank: laid out a third time on the RTL of 1dd3d09 (runs/ Partition layouts after the
  mend): synthesis keeps small arrays' read ports asynchronous, long SRAM clock branches are
  split, each scan chain starts at a median-clocked flop and early port registers get a
  clock buffer. 34,293 cells, 7,277 of them hold buffers. Its sign-off (`signoff run
  signoff/slc_bank.toml`) reads `SIGNOFF FAIL`: 23 checks pass, and the RTL comparison,
  port skew and SRAM clock slew that the second layout missed are met; open are -1.5 ps
  setup at SS, -5.7 ps hold at FF (15 endpoints into a data array's write data), three
  slews up to 339 ps and the recorded cell area, with rows in signoff/pending. Its ECO
  routed every net again after repairing on the route's wires, and the touch-up stage
  that repairs again stopped in its router (DRT-1231). Its sign-off before the change
  (`SIGNOFF PASS`, +9.6 ps, +3.7 ps, d9375f6) is of RTL that is no longer the design.
- Hub: its first layout's ECO took setup from -58.6 to -1.0 ps by flavour swaps and then
  stopped in its router on a pin without access point (DRT-1231). Laid out again from its
  tree stage (flow of 8adc487): global route -10.5 ps setup, +1.8 ps hold, overflow 0,
  50,980 cells; its detailed route, bounded at iteration 7, ended with 469 markers, -57.1 ps
  setup and -7.8 ps hold on extracted wires (2 h 47 min). Its ECO, run by hand with the
  markers' nets alone routed again, took setup to -3.9 ps by flavour swaps and stopped in
  its router (DRT-1231); its views and sign-off have not run. Its sign-off before the change (`SIGNOFF PASS`, +2.2 ps, +0.7 ps, ac0c367) is of
  the earlier RTL.
- Top: its detailed route has not converged in any run (fewest markers 135, after the
  fifteenth iteration on the partitions' global-route views, most at the hub's east edge).
  Its last build (81e7050, partitions before the throughput change) reached global route
  with no timing-critical nets at +5.3 ps setup, +8.1 ps hold, overflow 0; its detailed
  route left 17,012 markers after its first iteration and 1,380 after its second, and had
  not ended (runs/ Top closure). Its only full sign-off is its first run's
  (`SIGNOFF FAIL`).
  Built to global route on the new partitions' views (the bank's second layout, the hub's
  global route): +2.5 ps setup, -22.4 ps hold at FF, overflow 0; not routed (runs/
  Partition layouts after the mend).
- Late change: RTL, model and bench patches apply to the new RTL (`make bench-eco`); its
  physical ECO ran only on the bank before the throughput change (runs/ Bank late change,
  ECO: detailed route to 1 marker, -659.2 ps setup and -56.9 ps hold on the routed wires,
  timing ECO stage unfinished) and is not signed off. Its start guard
  (`BANK_ECO_START_FINGERPRINT` in flow/bank_eco.mk) names the earlier bank database.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | estimate. After the throughput change: bank (third layout) -1.5 ps setup, -5.7 ps hold, not met. Before it: bank +9.6 ps setup, +3.7 ps hold; hub +2.2 ps, +0.7 ps; top (first run) -120.5 ps setup, -32.1 ps hold; flat (first pass) -246.9 ps, -42.8 ps | sign-off: bank after the change 83560f5 (runs/ Partition layouts after the mend); before it bank d9375f6 and 62b5b43, hub 09fa315 and ac0c367, top 7b2b5e0; `make flat-timing` |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank; 13 for an answer from the fill buffer (late change) | bench `+test=workload`, 4b03c63; `make bench-eco` |
| Intake; lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 1.0; 0.5 each | 1.0; 0.5, 0.5, 0.5 (clean and dirty victims); lookups alone 1.000 a cycle; hits with victims 1.000; one bank 0.363, 0.221 evicting | bench `+test=workload`, `+test=rates`, a709dc1 |
| Coverage; mutants | 90% lines and branches; 85%, 70% in control | coverage passes at every level; mutants bank 28/30 and 18/20, hub 26/30 and 20/20, top 26/30 and 19/20 | sign-off `coverage`, `mutants` on the bench of a709dc1 |
| Placed cells | about 112,000 | 136,749 logic cells from synthesis (`TRACKER_DEPTH` 13, its minimum: the hub's eviction and victim buffers and the top's eight-line writeback queue were not in the estimate); 181,711 routed, 25,227 of them hold buffers | synthesis reports; runs/ Status by level |
| Utilization at start | bank 54%, hub 52% | 56.8%, 54.9% (after the throughput change, within the floorplan check's 3 points; the outline is frozen); 54.2%, 52.3% before it | floorplan check on the placed databases of 1dd3d09 |
| Port registers within 50 ps of their mean | every corner | estimate: bank after the change 31.8 ps (third layout); bank, hub met before it; top 287 ps in its first sign-off; the rebuilt tree stage puts them within 23.8 ps of the mean at SS and 17.6 ps at FF (not routed or signed off) | top: tree stage of 1dc58cf |
| Channels; outline | at most 12 um; 4:1 | 11.796 to 11.964 um; 208.9 x 835.7 um, 4.000:1 | `make targets`; top floorplan |
| SLVT share | at most 32% | bank 0.31%, hub 1.4%, top 0.81% | `make targets` |
| Static IR drop | 0.5% a partition, 2.5% the top, 3% the sum | bank 0.401% after the change (third layout), 0.250% before; hub 0.376%; top 4.27% VDD and 8.74% VSS, not met (first run, old grid) | sign-off `ir` |
| DRC, LVS | clean | bank, hub clean; top 3,938 findings, 378 shorts (first run, one router iteration) | sign-off `drc`, `lvs` |
| Late change | ECO on the signed-off bank, 97% of cells unmoved, equivalent | RTL, model and bench patched: 15 of 15 bench items, answer from the fill buffer in 13 cycles, coverage 100%, mutants pass (4 survivors). ECO: 2,116 cells added, 32 moved, 252 resized, 207 removed, 99.10% unmoved; -8.3 ps setup, -2.9 ps hold on estimated wires; global route 0 congested edges; detailed route down to 1 marker, not clean; after the route -659.2 ps setup, -56.9 ps hold on extracted wires; timing figures estimates; not signed off | runs/ Bank late change, ECO (The channel's density); patch and route of 9d1ac2e |

## Closed and open

Closed: specification, interface, partition and integration documents, design review and
protocol models (run on the present scheme, `make model`: 5 runs pass, 15 bad variants
fail); the RTL with the throughput change (1dd3d09); the bench with its coverage and
mutants at every level; constraints of both modes; the flow of every level; the project's
own checks (scan shift, four-state, flat timing with hold at SS and FF, targets), each seen
to fail on a bad input; the late change's RTL, model and bench as patches in `eco/`, run in
CI; the hand-off views (`make handoff`, from the top's first run, before the change).

Open (each sign-off miss with its figure and cause in `signoff/pending`; details in
runs/ Status by level and runs/ Throughput):
- The bank: -1.5 ps setup, -5.7 ps hold and three slews in the sign-off of its third
  layout, then `SIGNOFF PASS` and a new start guard for the late change. Every ECO on a
  routed partition that routed some nets alone stopped on a pin without access point
  (DRT-1231); only routing every net again ended clean.
- The hub: ECO, views and sign-off on its second layout (469 markers after its bounded
  route).
- The top: a new build with the changed partitions, detailed route to zero markers, repair
  after the route, GDS, sign-off, flat timing (now with hold at SS), the summed IR drop and
  the targets on the final set; its clock latency (about 650 ps at SS) and a faster feed,
  not tried.
- The late change: its physical ECO on the new bank database (plan, patch, route, timing
  ECO), final views and sign-off (`make signoff-slc_bank_eco`, which now includes the frozen
  table and the 97% goal), then the slice with it (`make signoff-slc_slice_eco`), and
  release 1.0.
- A rebuild from an empty folder takes longer than one working session here (after the
  change: bank 1 h 03 min to its views with the ECO stage run twice, hub more than 3.5 hours
  to the end of its detailed route with the bank beside it; before it: hub 4 h 19 min, the
  top to global route about 1 h 15 min after the hub), and the hub's route beside the bank's
  ECO took 42 GB of the 47 GB machine.
- Known weaknesses: a fill that waits in its bank for an eviction buffer keeps its command
  slot, so dirty-evicting fills into one bank faster than one every 4.5 cycles can hold back
  that bank's lookups (not seen at the ports: lookups already wait behind older victims in
  the west station); the bench's model accepts a writeback's slice bits only from a fill
  within 64 cycles of the eviction, and one order-run sequence had a 76-cycle pass between
  fills of one set; slice mutants pass at 26 of 30, the bar; the test for nets that would
  stop the ECO router (DRT-1231) reads only each pin's preferred access point; one write at
  an unknown row of the hub's reuse SRAM during reset (four-state finding); surviving mutants
  of the patched bank; the partitions' tree stage is not repeatable byte for byte (one hold
  buffer's orientation differed between two runs on one placement, so `make` routed again); one CI crash in the hub's mutants (exit status 139) not reproduced.
- No locked limit was found to misstate the requirements.

## Build and sign off

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian) for `make model`. The ASAP7 kit and its
fakeram views come from the flow scripts' platform.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants at every level and on the late change's patched copy, the bank through global placement with its floorplan check, synthesis of the hub and the top, the four-state simulation, the project checks' bad inputs, and early sign-off of every level |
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
