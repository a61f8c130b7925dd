# saxifrage-slc

saxifrage-slc is one slice of an exclusive victim system-level cache for a mobile
processor, in ASAP7 at 1.0 GHz. The slice holds 128 KB in four banks of 64 sets and 8
ways. It keeps only lines that the CPU cluster's L3 evicts; a lookup that hits returns the
64-byte line in two 256-bit beats and invalidates it, and a miss goes on to memory. Clean
victims are admitted by a table of 2-bit reuse counters. The design is a top `slc_slice`
with a hub partition `slc_hub` and four copies of the bank partition `slc_bank`, 45 SRAM
macros in all.

<img src="runs/pictures/slc_slice_route.png" alt="The slice after its first route: four banks and the hub in a 4:1 strip, the top's cells in the margins, channels and the band beside the hub" width="120" align="right">

**Status: not signed off.** The bank and the hub pass sign-off; the top does not yet.

- Bank: `SIGNOFF PASS slc_bank`, 27 checks: +9.6 ps setup, +3.7 ps hold, 0.250% IR drop
  (flow of d9375f6, again at 62b5b43 and 92d5130; database unchanged through 09fa315).
  Rebuilt from the committed files on a new machine at e361fa8 and signed off again:
  `SIGNOFF PASS slc_bank`, 28 checks, the same slacks (runs/ Rebuild on a new machine).
  The hub's rebuild repeated its global and detailed route figures exactly; its ECO,
  views and sign-off did not finish on that machine. Rebuilt once more with the flow of
  c847d18 on another machine: the bank's `final.odb` has the same bytes as the signed-off
  build (md5 c645df30...), not signed off again; the hub was rebuilt to global route only.
- Hub: `SIGNOFF PASS slc_hub`, 27 checks: +2.2 ps setup, +0.7 ps hold, 0.376% IR drop
  (flow of 09fa315).
- Top: rebuilt from synthesis with the present flow, to global route (+4.5 ps setup,
  +8.1 ps hold, overflow 0, 25,761 cells, flow of 1dc58cf). Its tree stage now aligns
  the port registers and stitches its scan chain by leaf clock net (hold buffers 7,577
  to about 2,950), and its placement keeps repeaters out of the east margin beside the
  banks. Its detailed route runs without a bound; the earlier builds reached 1,714 and
  1,791 markers after two iterations. A build on the partitions' global-route views
  (global route +5.6 ps setup, +7.6 ps hold, overflow 0) left 16,507 markers after the
  router's first iteration, the same count on two machines (at e361fa8 and at 53fd99a,
  2 h 40 min the second time); no later iteration has finished. The top's only full
  sign-off is still its first (`SIGNOFF FAIL`, 18 checks passed).
- Late change: the RTL change, the reference model and the bench are patches in `eco/`
  (`make bench-eco`: 15 of 15 bench items pass, lookups answered from the fill buffer in
  12 to 13 cycles in every bank). Its functional ECO on the signed-off bank
  (`make final-slc_bank_eco`) has had three plans: multiplexers on the old trees (97.92%
  unmoved, -650 ps setup), cones rebuilt with the new structure (at most 96.4% unmoved,
  patch failed) and, at 53fd99a, data multiplexers on every load of the array lines with
  freed gates reused in place: proved equal to the new synthesis by the plan's own check.
  Its best patch (79a2d69): 4,917 cells added, 0 moved, 419 removed, 98.42% unmoved,
  setup -100.8 ps on estimated wires after the patch's timing repair (from -765.1 ps; the
  arrays' write data behind the fill buffer's new line select), hold +2.3 ps; the stage
  then stopped at its placement check, 297 cells off the site grid (runs/ Bank late
  change, ECO). Nothing of the late change is routed or signed off.
- Hand-off views: `make handoff` writes every level's GDS, netlist, SPEF, SDC by mode,
  the partitions' LEF and Liberty, and the slice's own LEF and Liberty into
  `build/handoff` (doc/integration.rst). Until the top is routed again they come from
  its first run. Release 1.0 is not declared.

The table gives each target against its measured figure, with the run and commit that
made it. Records of every run are in runs/, listed in runs/index.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, both modes, 5% OCV | 1.0 ns | Bank: +9.6 ps setup, +3.7 ps hold, met at SS, TT and FF in `func` and `shift` (sign-off slack 36 of 36 items, flow of d9375f6, and again on the rebuilds at 77361f3 and 62b5b43). Hub: +2.2 ps setup, +0.7 ps hold, met at every corner in both modes (36 of 36 items, flow of 09fa315). Top, on the blocks' views of its first run: -120.5 ps setup and -255.3 ps at outputs at SS in `func` (scan ports), -32.1 ps hold at FF; +94.6 ps setup in `shift`. Flat across all levels (first pass): -246.9 ps setup at SS, -42.8 ps hold at FF | sign-off runs with `--record` (runs/signoff.csv): bank d9375f6 and 62b5b43, hub 09fa315, top 7b2b5e0 flow; `make flat-timing` (runs/flat-timing-and-targets.rst) |
| Hit latency, farthest bank | at most 13 cycles | 12 cycles in every bank | bench `+test=workload`, commit 4b03c63 |
| Intake | 1.0 operation a cycle | 1.0 | bench `+test=workload` |
| Lines a cycle on `cl_vic_`, `cl_rsp_`, `mem_wb_` | 0.5 each | 0.5, 0.5, 0.5 | bench `+test=workload` |
| Reuse counter updates dropped | reported | 0.5% in the workload | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion | bank sign-off; runs/bench-coverage.rst |
| Mutants | 85% and 70% in control | bank 90% and 90%, hub 93% and 100%, top 87% and 80% | sign-off mutants |
| Placed cells | about 112,000 | 136,749 logic cells from synthesis (bank 19,973 x 4, hub 39,322, top 17,535) with `TRACKER_DEPTH` at its minimum of 13: the hub's eviction and victim buffers and the top's eight-line writeback queue were not in the estimate. Routed: 181,711 (bank 26,571 x 4, hub 49,417, top 26,010 at global route), of them 25,227 hold buffers (bank 4,712 x 4, hub 3,447, top 2,932) | synthesis reports; flow summaries (top: global route of f68a310); runs/ Bank hold buffers, Top closure |
| Starting utilization | bank 54%, hub 52% | bank 54.2%, hub 52.3% | floorplan |
| Final utilization, clock arrival | recorded | bank 59.7%, registers at 304 to 383 ps at SS, 149 to 212 ps at FF; hub 69.7%, 322 to 416 ps at SS, 157 to 220 ps at FF; top (first run) 86.4%, its registers at 633 to 967 ps at SS, 317 to 525 ps at FF | `make targets` on the first full set (runs/flat-timing-and-targets.rst) |
| Port registers within 50 ps of their mean | at every corner | bank and hub met (sign-off); top: 287 ps at SS in its first sign-off; the rebuilt tree stage puts its 1,419 port registers at 645.9 to 682.2 ps at SS and 324.5 to 376.0 ps at FF (mean 666.9 and 339.8 ps), not yet routed or signed off | top's first sign-off; tree stage of f68a310 (runs/ Top closure); 648.8 to 686.4 ps and 328.8 to 360.5 ps with the flow of 1dc58cf |
| Channels between partitions | at most 12 um | 11.880, 11.796, 11.964 and 11.880 um | `make targets` on the routed top |
| Outline | 4:1 strip | 208.9 x 835.7 um, 4.000:1 | top floorplan |
| SLVT share | at most 32% | bank 0.31%, hub 1.4% after its flavour swaps (714 of 49,417 cells, final stage of 09fa315; 1.18% before), top 0.81%, routed | `make targets`; hub's final summary |
| Static IR drop, partition | at most 0.5% a rail | bank 0.250% and 0.249%, hub 0.376% | bank and hub sign-off (hub: 09fa315); `make targets` |
| Static IR drop, sum | at most 3% a rail | VDD 4.647%, VSS 9.119%: not met, from the top's own 4.271% and 8.743% (limit 2.5%) | top's first sign-off; `make targets` |
| DRC and LVS | clean | bank clean; hub clean (its ECO's router cleared the route's 45 markers and 9 shorts); top 3,938 drc findings and 378 LVS shorts after one router iteration | sign-off runs |
| Late change (fill-buffer answer) | ECO on the signed-off bank, 97% of cells unmoved, equivalent to the patched RTL | RTL, model and bench as patches in `eco/`: 15 of 15 bench items pass, lookups answered in 12 to 13 cycles in every bank, coverage 100% of lines and branches, mutants pass (4 survivors); the ECO on the bank database (79a2d69): proved equal to the new synthesis by the plan's own check, 4,917 cells added, 419 removed, 0 moved, 98.42% unmoved, -100.8 ps setup on estimated wires after the patch's repair; not routed, not signed off | runs/ Bank late change, bench; Bank late change, ECO |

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

Closed: the specification, interface, partition and integration documents, the design
review and protocol models; the RTL, frozen at 4b03c63; the bench, its coverage (100%)
and mutants at every level; constraints for `func` and `shift`; the flow of every
level; the bank and the hub, signed off; the project's own checks (scan shift,
four-state, flat timing, targets), each seen to fail on a bad input; the late change's
RTL, model and bench as patches; the hand-off views.

Open, each sign-off miss with its figure in `signoff/pending`:
- The top's detailed route to zero markers, its repair after the route (`eco` stage,
  never run), GDS and sign-off, then flat timing, the summed IR drop and the targets on
  the final set. After the route's second iteration a third of the markers stood in the
  east margin beside the banks, where repair had put 548 repeaters of the data buses
  between the hub and the outer banks; the placement stage now keeps that margin free
  (commit 1dc58cf), which has not been routed yet.
- The top's clock latency (about 650 ps at SS, the block feeds' 320 to 346 ps and the
  blocks' own 320 ps) sets the derates on its paths; a faster feed was not tried.
- The late change's ECO on the bank: setup on the fill buffer's line select (-100.8 ps on
  estimated wires) and the patch's placement check (causes and next fixes in runs/ Bank
  late change, ECO), then its
  route and sign-off, the four banks and the top closed with it, and release 1.0.
- Sign-off's `equiv` leaves functionally equal check-bit trees with other XOR groupings
  undecided (41 fill-buffer check registers between the two syntheses), so the ECO must
  rebuild such cones with the new synthesis' structure.
- A build from an empty folder takes longer than a working session here: bank about 2.2
  hours, hub route alone 2.2 hours, and the top's detailed route after both.
- Why the ECO router loses access to scan pins on a routed database (DRT-1231) was not
  found; the hub's ECO routes those nets again instead.
- At power-up the hub's reuse SRAM takes one write at an unknown row during reset (four-
  state finding, frozen RTL). One CI run of 92d5130 crashed in the hub's mutants (exit
  status 139) and passed when run again; the cause was not found.
- No locked limit was found to misstate the requirements.

The README's earlier, longer status is kept in runs/ (Earlier status).

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and `rumur`
(Debian) for `make model`. The ASAP7 kit and its fakeram views come from the flow scripts'
platform.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants at every level, the bank through global placement with its floorplan check, synthesis of the hub and the top, the four-state simulation and the scan and four-state checks' bad inputs, and early sign-off of every level |
| `make` | Routes every level to GDS and writes the hand-off views (`make handoff`, into `build/handoff`) |
| `make final-slc_bank`, `final-slc_hub`, `final-slc_slice` | One level to its final database and GDS |
| `make abstract-slc_bank`, `abstract-slc_hub` | LEF and Liberty at SS, TT and FF of a routed partition, one session a corner |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL` | One level through one stage; a partition's router may be bounded (`slc_hub_ROUTE_END_ITER` in flow/partition.mk); the top's route and repair run without a bound |
| `make bench-eco`, `coverage-eco`, `mutants-eco` | The bank's bench, coverage and mutants on the RTL with the late change's patches (`eco/`) applied to a copy |
| `make final-slc_bank_eco` | The late change as a functional ECO on the signed-off bank database, into `build/slc_bank_eco` |
| `make hold-buffers-slc_bank` | Hold buffers of the signed-off bank by path class |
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
