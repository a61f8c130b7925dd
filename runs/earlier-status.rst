Earlier status
==============

The README's status and its list of what was closed and open, as they stood at commit
0b7060a, before the top was built again from synthesis (see Top closure). Figures here
come from the runs that each line names.

Status at commit 0b7060a: not signed off. Every level has been routed to GDS and through a full sign-off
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


What was closed and what was open
---------------------------------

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

