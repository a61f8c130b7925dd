# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_slice_route.png" alt="The slice after its first route: four banks and the hub in a 4:1 strip, the top's cells in the margins, channels and the band beside the hub" width="120" align="right">

**Status: not signed off, release 1.0 not declared.** The hub's RTL changed at 9048da9 so
that a lookup every cycle with half of them hits runs at one a cycle (it ran at 0.800),
and so that a victim loses its direct path only to a lookup that goes to its bank; the
bank's RTL is that of 1dd3d09 (the throughput change). The bank is signed off on it. The
hub, laid out again on the new RTL, passes 26 of its 27 sign-off checks and fails the
clock-pin slew at typical by 1.2 ps on 10 pins; the top (`slc_slice`) has not been routed
to zero markers, and its new build, with the top's straps kept off the hub's pin edges,
was in detailed route at the last commit (172 markers after its ninth iteration); the late
change's mended plan passes its own proof on the new bank, and its patch is placed but
not routed.
The figures below come from the runs named with them, at the commits named there. Each level's
long status, the targets with their full figures and the list of what is open are in
runs/ (Status by level); every run has a record in runs/ and a row in its run table
(runs/index.rst). Every timing figure is an estimate: typical-only SRAM views, derated
10% at SS and FF.

- Throughput (runs/ Throughput; runs/ Lookups with hits and misses together): a lookup
  every cycle, all missing, 1.000 a cycle; a lookup every cycle, half of them hits, banks
  in turn, 1.000 lookups, 0.500 lines a cycle on `cl_rsp_` and 0.499 `MEM_READ` (was
  0.800, 0.400, 0.400); hits with clean and dirty victims, intake 1.000 and 0.5 lines a
  cycle on `cl_vic_` and `cl_rsp_`; one bank 0.363 fills a cycle without eviction, 0.221
  evicting, 0.225 into one set; bench of d1efc1d (RTL of f6e5c1d) at `TRACKER_DEPTH` 13,
  and the first two also at 24. With banks chosen at random: 0.979 operations and 0.477
  and 0.500 lines a cycle, 0.980 lookups alone (Interface, section Throughput). A lookup
  0 and 1 edges after its clean victim's last beat takes 18 and 17 cycles with the late
  change, as its table states (was 20 and 19).
- Bank: `SIGNOFF PASS slc_bank`, 27 checks, on its third layout (RTL of 1dd3d09; flow
  of 02b5ffe; `signoff run signoff/slc_bank.toml --record`, figures in runs/signoff.csv):
  +2.2 ps setup at SS, +4.0 ps hold at FF, port registers within 32.7 ps of their mean,
  0.402% IR drop, 34,424 cells, 7,402 of them hold buffers. After the layout's ECO (every net routed again), two repair rounds on the
  extracted wires routed only the changed nets and the nets whose wires end off their
  pins' access points, and the router no longer stopped (DRT-1231) (runs/ Lookups with
  hits and misses together, The bank's touch-up rounds). The ECO and both rounds ran by
  hand with the committed scripts; `make` would build the bank again from its ECO stage
  (its stage keys from synthesis through the route match the committed flow).
- Hub: laid out a third time from synthesis on the new RTL (40,299 cells, 54.7% of its
  frozen core). With `miss_ready` and `wb_ready` at the flop budget (b497cf9): global
  route +0.5 ps setup, +2.7 ps hold, overflow 0; detailed route bounded at iteration 7,
  77 markers; its ECO (flow of 39a83d6, 1,977 nets routed again) routed clean at
  iteration 12 in 3 h 50 min; a touch-up by flavour swaps in place that routes no net
  again, clock buffer swaps and final (flow of 8b26861): +1.5 ps setup, +2.2 ps hold,
  51,991 cells. `signoff run signoff/slc_hub.toml --record`: `SIGNOFF FAIL slc_hub`, 26
  checks passed, clocks failed (clock-pin slew at typical 61.2 ps against 60 ps, 10 of
  14,237 pins, at `u_evict.wb_data[85]`); setup +1.3 ps, hold +2.2 ps, IR drop 0.42% and
  0.49%, DRC and LVS clean (runs/ Lookups with hits and misses together, Sign-off of the
  hub). Its sign-off before the throughput change (`SIGNOFF PASS`, ac0c367) is of
  earlier RTL.
- Top: its detailed route has not converged in any run. It is placed, given its tree
  and routed with the partitions' views from their global-route databases (`make
  tree-views-LEVEL`), and repaired and finished with their final views once the LEFs
  are checked byte for byte (flow of 6351b43). Its global route's layer adjustments on M2
  to M6 are 0.4 and 0.3 (e38228d). Built so at density 0.55, the route settled at 194
  markers by its eleventh iteration, most of them at the hub's east pin edge, where the
  top's M5 strap stood 0.156 um from the edge and its M6 straps began. At density 0.45
  the global route had not ended after 2 h 40 min. The flow now keeps the top's rails and
  straps 0.9 um off the hub's west and east edges and places at 0.55: global route
  +4.7 ps setup, -15.1 ps hold, overflow 0, 25,782 cells; 10,762, 1,230, 766, 243, 212,
  209, 196, 177 and 172 markers after the router's iterations 0 to 8, running at the last
  commit (runs/ Top closure, The band and the channels). Its only full sign-off is its
  first run's (`SIGNOFF FAIL`).
- Late change: RTL, model and bench patches apply to the new RTL (`make bench-eco`, 15 of
  15, fill answers held to the table). Its physical ECO's plan now takes partial moves,
  promotes multiplexers by select and checks for combinational loops before its proof;
  on the bank signed off now it proves all 20,598 endpoints equal in 376 s with 46 cells
  removed (was a loop and 4,715 gates to remove after 6,200 s). The patch reads 99.60% of
  the bank's cells unmoved, -50.3 ps setup and +2.3 ps hold on estimated wires; its
  route was stopped by the machine's memory limit after its first iteration, so nothing
  of the change on the new bank is routed or signed off (runs/ Bank late change, ECO, On
  the bank of the throughput change).

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | estimate. Present RTL: bank +2.2 ps setup, +4.0 ps hold (met); hub +1.3 ps setup, +2.2 ps hold (met; the hub fails its clock-pin slew). Before the throughput change: bank +9.6 ps, +3.7 ps; hub +2.2 ps, +0.7 ps; top (first run) -120.5 ps setup, -32.1 ps hold; flat (first pass) -246.9 ps, -42.8 ps | sign-off: bank 02b5ffe, hub 8b26861 (runs/ Lookups with hits and misses together); before the change bank d9375f6 and 62b5b43, hub 09fa315 and ac0c367, top 7b2b5e0; `make flat-timing` |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank; 13 for an answer from the fill buffer (late change) | bench `+test=workload`, 4b03c63; `make bench-eco` |
| Intake; lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 1.0; 0.5 each | 1.0; 0.5, 0.5, 0.5 (clean and dirty victims); lookups alone 1.000 a cycle, all missing, and 1.000 with half of them hits (0.500 lines on `cl_rsp_`); hits with victims 1.000; one bank 0.363, 0.221 evicting | bench `+test=workload`, `+test=rates`, d1efc1d |
| Coverage; mutants | 90% lines and branches; 85%, 70% in control | coverage passes at every level; mutants bank 28/30 and 18/20, hub 28/30 and 20/20, top 26/30 and 18/20, patched bank 28/30 and 19/20 | sign-off `coverage`, `mutants` in CI on 02b5ffe |
| Placed cells | about 112,000 | 136,749 logic cells from synthesis (`TRACKER_DEPTH` 13, its minimum: the hub's eviction and victim buffers and the top's eight-line writeback queue were not in the estimate); 181,711 routed, 25,227 of them hold buffers | synthesis reports; runs/ Status by level |
| Utilization at start | bank 54%, hub 52% | 56.8%, 54.7% (present RTL, within the floorplan check's 3 points; the outline is frozen); 54.2%, 52.3% before the throughput change | bank: floorplan check on the placed database of 1dd3d09; hub: synthesis of f6e5c1d over its core |
| Port registers within 50 ps of their mean | every corner | estimate: bank 32.7 ps (met, 02b5ffe); hub met before the throughput change; top 287 ps in its first sign-off; the tree stage at placement density 0.45 puts them within 34 ps of the mean at SS and 19 ps at FF (not routed or signed off; 110 ps at SS at density 0.55) | top: tree stage of the build at 0.45 (flow of 9a3b3fd), runs/ Top closure |
| Channels; outline | at most 12 um; 4:1 | 11.796 to 11.964 um; 208.9 x 835.7 um, 4.000:1 | `make targets`; top floorplan |
| SLVT share | at most 32% | bank 0.34% (02b5ffe), hub 4.6% (final of 8b26861), top 0.81% | stage summaries; `make targets` before the throughput change |
| Static IR drop | 0.5% a partition, 2.5% the top, 3% the sum | bank 0.402% (02b5ffe), 0.250% before the throughput change; hub 0.49% (8b26861), 0.376% before the change; top 4.27% VDD and 8.74% VSS, not met (first run, old grid) | sign-off `ir` |
| DRC, LVS | clean | bank clean (02b5ffe); hub clean (8b26861); top 3,938 findings, 378 shorts (first run, one router iteration) | sign-off `drc`, `lvs` |
| Late change | ECO on the signed-off bank, 97% of cells unmoved, equivalent | RTL, model and bench patched: 15 of 15 bench items, answer from the fill buffer in 13 cycles, coverage 100%, mutants pass (4 survivors). ECO on the present bank: plan proved equal, 46 cells removed, patch 99.60% unmoved, -50.3 ps setup on estimated wires, not routed. ECO on the bank before the throughput change: 2,116 cells added, 32 moved, 252 resized, 207 removed, 99.10% unmoved; -8.3 ps setup, -2.9 ps hold on estimated wires; global route 0 congested edges; detailed route down to 1 marker, not clean; after the route -659.2 ps setup, -56.9 ps hold on extracted wires; timing figures estimates; not signed off | runs/ Bank late change, ECO (The channel's density; On the bank of the throughput change); patch and route of 9d1ac2e, plan and patch of 0de5dac |

## Closed and open

Closed: specification, interface, partition and integration documents, design review and
protocol models (run on the present scheme, `make model`: 5 runs pass, 15 bad variants
fail); the RTL with the throughput change (1dd3d09) and the hub's mend for lookups with
hits and misses (9048da9, f6e5c1d); the bench with its coverage and mutants at every level;
constraints of both modes; the flow of every level; the project's own checks (scan shift,
four-state, flat timing with hold at SS and FF, targets), each seen to fail on a bad
input; the late change's RTL, model and bench as patches in `eco/`, run in CI; the bank's
sign-off on the present RTL (`SIGNOFF PASS`, 02b5ffe); the hand-off views (`make handoff`,
from the top's first run, before the throughput change).

Open (each sign-off miss with its figure and cause in `signoff/pending`; details in
runs/ Status by level, runs/ Throughput and runs/ Lookups with hits and misses together):
- The hub: clock-pin slew at typical on 10 pins (61.2 ps against 60 ps); the flow times
  only SS and FF and checks no clock-pin slew. The hub's global route still gives M5 and
  M6 every track, and a detailed route routes every net again in its first iteration
  (about 39,000 markers), so each ECO that routes costs about three hours.
- The top: detailed route to zero markers (the build with the straps off the hub's pin
  edges was at 172 markers after nine iterations), repair
  after the route on the final views, GDS, sign-off, flat timing (with hold at SS), the
  summed IR drop and the targets on the final set; its clock latency (about 710 ps at SS
  with the tree views) and a faster feed, not tried. The top must bring `rsp_ready` from
  its west station flop to the hub's pin within 150 ps of the mean clock arrival.
- The late change: its physical ECO on the signed-off bank (route of the patch, timing
  ECO), final views and sign-off (`make signoff-slc_bank_eco`, which includes the frozen
  table and the 97% goal), then the slice with it (`make signoff-slc_slice_eco`), and
  release 1.0.
- A rebuild from an empty folder takes longer than one working session here (the bank's
  ECO and two touch-up rounds took 3 h 54 min after its route; the hub's third layout's
  first start took 1 h 34 min to its detailed route, and its second start 1 h 45 min to
  it and 2 h 23 min more for a detailed route bounded at iteration 7, then 3 h 50 min for
  its ECO; before: hub 4 h 19 min, the top to global route about 1 h 15 min after the
  hub), and the hub's ECO (24 GB) beside the top's route and the late change's route ran
  the 47 GB machine out of memory twice. The hub's ECO database was kept across three
  changes to `flow/common/eco.tcl` that touch only its threshold-voltage round (key
  written again and database touched by hand, recorded in runs/ Lookups with hits and
  misses together).
- Known weaknesses: a fill that waits in its bank for an eviction buffer keeps its command
  slot, so dirty-evicting fills into one bank faster than one every 4.5 cycles can hold back
  that bank's lookups (not seen at the ports: lookups already wait behind older victims in
  the west station); the bench's model accepts a writeback's slice bits from any victim
  filled into the set from 64 cycles before the line's own fill up to the writeback, a
  looser check than the exact evicting fill; slice mutants pass at 26 of 30, the bar; the
  hub's two surviving mutants (a slot's first-beat gate clock inverted; `~return_last`
  stuck at 1 in one slot's first-beat flag) and the patched bank's have no better test
  yet; the test for nets that would stop the ECO router (DRT-1231) reads only each pin's
  preferred access point; the ECO's repair reads the route's parasitics for a net that it
  has just buffered (the bank's touch-up); the threshold-voltage touch-up's own figures
  after its swaps do not hold in a new session (12.4 ps of setup and 5.7 ps of hold lower
  on the hub), cause not found; one write at an unknown row of the hub's reuse
  SRAM during reset (four-state finding); the partitions' tree stage is not repeatable
  byte for byte (one hold buffer's orientation differed between two runs on one
  placement), so a bank rebuilt by `make` differs from the signed-off one and the late
  change's start guard stops on it; one CI crash in the hub's mutants (exit status 139)
  not reproduced.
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
| `make tree-views-LEVEL` | A partition's LEF and Liberty at SS and FF from its global-route database, one session a corner: the views that the top is placed, given its tree and routed with (its repair stage and final use the final views) |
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
