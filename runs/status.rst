Status by level
===============

The README keeps a short status. This record holds the long one: each level's state, the
targets with the whole measured figure and its source, and the list of what is open. Each
figure names the run and commit that made it. Every timing figure is an estimate, because
it rests on the one typical view of each SRAM, derated 10% at SS and FF.

Levels
------

- Hub's third layout, second start (constraints of b497cf9; runs/ Lookups with hits and
  misses together, The hub's third layout and Sign-off of the hub): global route +0.5 ps
  setup, +2.7 ps hold, overflow 0; detailed route bounded at iteration 7, 77 markers,
  -59.8 ps setup; its ECO (flow of 39a83d6, 1,977 nets routed again) routed clean at
  iteration 12, -17.6 ps setup; a touch-up by flavour swaps in place (no net routed
  again), clock buffer swaps and final: +1.5 ps setup, +2.2 ps hold, 51,991 cells.
  ``signoff run signoff/slc_hub.toml --record`` (8b26861): ``SIGNOFF FAIL``, 26 checks
  passed; the clocks check failed on clock-pin slew at typical, 61.2 ps against 60 ps on
  10 of 14,237 pins. Setup +1.3 ps, hold +2.2 ps, IR drop 0.42% and 0.49%, DRC and LVS
  clean.
- Top (runs/ Top closure, The band and the channels): at density 0.55 on the tree views
  (flow of e38228d) the route settled at 194 markers by its eleventh iteration, most of
  them at the hub's east pin edge, where the top's M5 strap stood 0.156 um from the edge.
  At density 0.45 the global route's congestion iterations had not ended after
  2 h 40 min. The flow now keeps the top's rails and straps 0.9 um off the hub's west and
  east edges and places at 0.55 again: global route +4.7 ps setup, -15.1 ps hold,
  overflow 0, 25,782 cells; 10,762, 1,230, 766, 243, 212, 209, 196, 177 and 172 markers
  after the router's iterations 0 to 8 (bound at iteration 19), running at the last
  commit.
- Late change on the bank of the throughput change (runs/ Bank late change, ECO, On the
  bank of the throughput change): the mended plan passes its own proof in 376 s, 46 cells
  removed; the patch reads 99.60% unmoved, -50.3 ps setup and +2.3 ps hold on estimated
  wires; its route was stopped by the machine's memory limit after its first iteration.
- Lookups with hits and misses (9048da9 to d1efc1d; runs/ Lookups with hits and misses
  together): the hub's free-entry count has no lag and keeps one entry for victims, hits
  retire on ``rsp_taken`` at the pin, misses as their header leaves the slot for a miss
  output with one place behind its port register, a slot is offered again in the cycle
  that frees it, and a direct victim yields only to a lookup that goes to its bank. The
  bench of d1efc1d meets every rate (mixed window 1.000 lookups a cycle, a lookup a cycle
  all missing, hits with victims 1.000) and the late-change table (18 and 17 cycles). The
  hub synthesizes to 7,331.8 um2 (54.7% of its frozen core). ``rsp_ready`` now has 150 ps
  outside the hub. The bank's RTL is unchanged since 1dd3d09.
- Throughput change (1dd3d09; runs/ Throughput): eight response slots, the picked entry
  first in dispatch, four fill buffer lines a bank and eviction buffers counted by the bank.
  The bank's third layout on it (flow of 8cf7457 to route, its ECO by hand with 83560f5;
  runs/ Partition layouts after the mend) read -1.5 ps setup, -5.7 ps hold and three slews
  in sign-off. Two repair rounds on its extracted wires, routing only the changed nets and
  the nets whose wires end off their pins' access points (flow of f82e6d8 and 02b5ffe, by
  hand), met them: ``SIGNOFF PASS slc_bank``, 27 checks, +2.2 ps setup, +4.0 ps hold,
  32.7 ps port skew, 0.402% IR drop, 34,424 cells (02b5ffe, recorded in runs/signoff.csv;
  runs/ Lookups with hits and misses together).
  The hub's first layout's ECO stopped in its router (DRT-1231); its second ended its
  bounded route with 469 markers, and is now replaced by the third, on the RTL above:
  synthesis 40,299 cells; with the constraints of c9cc15a, global route -56.9 ps setup on
  one endpoint (``wb_ready`` to a clock gate enable), -3.0 ps hold, overflow 0, 52,341
  cells; started again with ``miss_ready`` and ``wb_ready`` at the flop budget (b497cf9):
  tree stage -11.4 ps setup, -16.0 ps hold, 51,434 cells, global route running at the
  last commit. The top was built to global route on the earlier partitions' views
  (+2.5 ps setup, -22.4 ps hold, overflow 0) and not routed.
- Bank: ``SIGNOFF PASS slc_bank``, 27 checks: +9.6 ps setup, +3.7 ps hold, 0.250% IR drop
  (flow of d9375f6, again at 62b5b43 and 92d5130; database unchanged through 09fa315).
  Rebuilt from the committed files on a new machine at e361fa8 and signed off again:
  ``SIGNOFF PASS slc_bank``, 28 checks, the same slacks (runs/ Rebuild on a new machine).
  The hub's rebuild repeated its global and detailed route figures exactly; its ECO,
  views and sign-off did not finish on that machine. Rebuilt once more with the flow of
  c847d18 on another machine: the bank's ``final.odb`` has the same bytes as the signed-off
  build (md5 c645df30...), not signed off again; the hub was rebuilt to global route only.
- Hub: ``SIGNOFF PASS slc_hub``, 27 checks: +2.2 ps setup, +0.7 ps hold, 0.376% IR drop
  (flow of 09fa315); rebuilt from its global route to final with the present flow and
  signed off again, 28 checks, the same figures (ac0c367; runs/ Rebuild on a new machine,
  The same machine, the session after); rebuilt from synthesis on a fourth machine and
  signed off again with the same figures (flow of a0832d2; runs/ Rebuild on a new machine,
  A fourth new machine).
- Top: rebuilt from synthesis with the present flow, to global route (+4.5 ps setup,
  +8.1 ps hold, overflow 0, 25,761 cells, flow of 1dc58cf). Its tree stage now aligns
  the port registers and stitches its scan chain by leaf clock net (hold buffers 7,577
  to about 2,950), and its placement keeps repeaters out of the east margin beside the
  banks. Its detailed route runs without a bound; the earlier builds reached 1,714 and
  1,791 markers after two iterations. A build on the partitions' global-route views
  (global route +5.6 ps setup, +7.6 ps hold, overflow 0) left 16,507 markers after the
  router's first iteration, the same count on two machines (at e361fa8 and at 53fd99a,
  2 h 40 min the second time); no later iteration has finished. The top's only full
  sign-off is still its first (``SIGNOFF FAIL``, 18 checks passed).
  Rebuilt again with the hub's final views and a 2 um band beside the hub's pin edges
  (b295bb4), its global route first stopped on two crossing nets; with no timing-critical
  nets in the congestion iterations (81e7050) it passed: +5.3 ps setup, +8.1 ps hold,
  overflow 0, 24,702 cells, 2,153 hold buffers. Its detailed route left 17,012 markers
  after the first iteration and 1,380 after the second, and had not ended when this was written (runs/ Top closure,
  Two crossing nets).
- Late change: the RTL change, the reference model and the bench are patches in ``eco/``
  (``make bench-eco``: 15 of 15 bench items pass, lookups answered from the fill buffer in
  12 to 13 cycles in every bank). Its functional ECO on the signed-off bank
  (``make final-slc_bank_eco``) has had three plans: multiplexers on the old trees (97.92%
  unmoved, -650 ps setup), cones rebuilt with the new structure (at most 96.4% unmoved,
  patch failed) and, at 53fd99a, data multiplexers on every load of the array lines with
  freed gates reused in place: proved equal to the new synthesis by the plan's own check.
  Its best patch (79a2d69): 4,917 cells added, 0 moved, 419 removed, 98.42% unmoved,
  setup -100.8 ps on estimated wires after the patch's timing repair (from -765.1 ps; the
  arrays' write data behind the fill buffer's new line select), hold +2.3 ps; the stage
  then stopped at its placement check, 297 cells off the site grid. A fourth plan, with
  the fill buffer's read select as a register of its own (RTL patch of 56536c4, bench,
  coverage and mutants passing again) and the placement check's cause fixed (the
  repair's buffers took the ids of removed cells, patch stage of 6199f9e): 5,011 cells
  added, 0 moved, 386 removed, 98.55% unmoved, setup -10.0 ps on estimated wires after the
  repair (from -543.7 ps), hold +2.3 ps, sign-off's ``equiv`` passing on its netlist; its
  incremental global route over 10,302 changed nets did not end in 2 h 20 min: the
  plan's places for the new cells gave 80% more wire and an overflow of 57,363 with every
  net routed again (0 for the signed-off bank). With the new cells placed by the global
  placer (a17ee05) the timing repair's last line read -5.8 ps on estimated wires, but the
  stage's summary, once the 338 held cells that the repair resized are set back to their
  masters, reads -152.0 ps setup and -52.8 ps hold; 5,217 cells added, 98.55% unmoved. The
  route is now a stage of its own (35d2187): its global route leaves 1,148 congested edges,
  and its detailed route fell from 45,068 markers to 5,252 in ten iterations and had not
  ended when this was written (runs/ Bank late change, ECO). On the fourth new machine the
  placer's target for the new cells went from 0.8 to 0.35 (9d1ac2e): the channel between
  group 1's data arrays went from 54 to 62% of its free area to 44 to 57%, the global route
  from 223 congested edges to 0, and the detailed route fell from 26,676 markers to 1 in
  sixteen iterations (runs/ Bank late change, ECO, The channel's density); that marker
  stayed, and the flow now bounds the route at iteration 20 and routes the markers' nets
  again in the timing ECO stage (a0832d2). Nothing of the late change is signed off.
- Hand-off views: ``make handoff`` writes every level's GDS, netlist, SPEF, SDC by mode,
  the partitions' LEF and Liberty, and the slice's own LEF and Liberty into
  ``build/handoff`` (doc/integration.rst). Until the top is routed again they come from
  its first run. Release 1.0 is not declared.

Targets in full
---------------

The table gives each target against its measured figure, with the run and commit that made
it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run and commit
   * - Core clock at SS, 0.63 V, 100 C, both modes, 5% OCV
     - 1.0 ns
     - Estimate. Bank: +9.6 ps setup, +3.7 ps hold, met at SS, TT and FF in ``func`` and ``shift`` (sign-off slack 36 of 36 items, flow of d9375f6, and again on the rebuilds at 77361f3 and 62b5b43). Hub: +2.2 ps setup, +0.7 ps hold, met at every corner in both modes (36 of 36 items, flow of 09fa315). Top, on the blocks' views of its first run: -120.5 ps setup and -255.3 ps at outputs at SS in ``func`` (scan ports), -32.1 ps hold at FF; +94.6 ps setup in ``shift``. Flat across all levels (first pass): -246.9 ps setup at SS, -42.8 ps hold at FF
     - sign-off runs with ``--record`` (runs/signoff.csv): bank d9375f6 and 62b5b43, hub 09fa315, top 7b2b5e0 flow; ``make flat-timing`` (runs/flat-timing-and-targets.rst)
   * - Hit latency, farthest bank
     - at most 13 cycles
     - 12 cycles in every bank
     - bench ``+test=workload``, commit 4b03c63
   * - Intake
     - 1.0 operation a cycle
     - 1.0
     - bench ``+test=workload``
   * - Lines a cycle on ``cl_vic_``, ``cl_rsp_``, ``mem_wb_``
     - 0.5 each
     - 0.5, 0.5, 0.5
     - bench ``+test=workload``
   * - Reuse counter updates dropped
     - reported
     - 0.5% in the workload
     - bench ``+test=workload``
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at every level, one exclusion
     - bank sign-off; runs/bench-coverage.rst
   * - Mutants
     - 85% and 70% in control
     - bank 90% and 90%, hub 93% and 100%, top 87% and 80%
     - sign-off mutants
   * - Placed cells
     - about 112,000
     - 136,749 logic cells from synthesis (bank 19,973 x 4, hub 39,322, top 17,535) with ``TRACKER_DEPTH`` at its minimum of 13: the hub's eviction and victim buffers and the top's eight-line writeback queue were not in the estimate. Routed: 181,711 (bank 26,571 x 4, hub 49,417, top 26,010 at global route), of them 25,227 hold buffers (bank 4,712 x 4, hub 3,447, top 2,932)
     - synthesis reports; flow summaries (top: global route of f68a310); runs/ Bank hold buffers, Top closure
   * - Starting utilization
     - bank 54%, hub 52%
     - bank 54.2%, hub 52.3%
     - floorplan
   * - Final utilization, clock arrival
     - recorded
     - bank 59.7%, registers at 304 to 383 ps at SS, 149 to 212 ps at FF; hub 69.7%, 322 to 416 ps at SS, 157 to 220 ps at FF; top (first run) 86.4%, its registers at 633 to 967 ps at SS, 317 to 525 ps at FF (clock arrivals are estimates)
     - ``make targets`` on the first full set (runs/flat-timing-and-targets.rst)
   * - Port registers within 50 ps of their mean
     - at every corner
     - Estimate. Bank and hub met (sign-off); top: 287 ps at SS in its first sign-off; the rebuilt tree stage puts its 1,419 port registers at 645.9 to 682.2 ps at SS and 324.5 to 376.0 ps at FF (mean 666.9 and 339.8 ps), not yet routed or signed off
     - top's first sign-off; tree stage of f68a310 (runs/ Top closure); 648.8 to 686.4 ps and 328.8 to 360.5 ps with the flow of 1dc58cf
   * - Channels between partitions
     - at most 12 um
     - 11.880, 11.796, 11.964 and 11.880 um
     - ``make targets`` on the routed top
   * - Outline
     - 4:1 strip
     - 208.9 x 835.7 um, 4.000:1
     - top floorplan
   * - SLVT share
     - at most 32%
     - bank 0.31%, hub 1.4% after its flavour swaps (714 of 49,417 cells, final stage of 09fa315; 1.18% before), top 0.81%, routed
     - ``make targets``; hub's final summary
   * - Static IR drop, partition
     - at most 0.5% a rail
     - bank 0.250% and 0.249%, hub 0.376%
     - bank and hub sign-off (hub: 09fa315); ``make targets``
   * - Static IR drop, sum
     - at most 3% a rail
     - VDD 4.647%, VSS 9.119%: not met, from the top's own 4.271% and 8.743% (limit 2.5%)
     - top's first sign-off; ``make targets``
   * - DRC and LVS
     - clean
     - bank clean; hub clean (its ECO's router cleared the route's 45 markers and 9 shorts); top 3,938 drc findings and 378 LVS shorts after one router iteration
     - sign-off runs
   * - Late change (fill-buffer answer)
     - ECO on the signed-off bank, 97% of cells unmoved, equivalent to the patched RTL
     - RTL, model and bench as patches in ``eco/``: 15 of 15 bench items pass, lookups answered in 12 to 13 cycles in every bank, coverage 100% of lines and branches, mutants pass (4 survivors); the ECO on the bank database (79a2d69): proved equal to the new synthesis by the plan's own check, 4,917 cells added, 419 removed, 0 moved, 98.42% unmoved, -100.8 ps setup on estimated wires after the patch's repair (estimate); not routed, not signed off
     - runs/ Bank late change, bench; Bank late change, ECO

RTL freeze
----------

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

What is closed and what is open
-------------------------------

Closed: the specification, interface, partition and integration documents, the design
review and protocol models; the RTL, frozen at 4b03c63; the bench, its coverage (100%)
and mutants at every level; constraints for ``func`` and ``shift``; the flow of every
level; the bank and the hub, signed off; the project's own checks (scan shift,
four-state, flat timing, targets), each seen to fail on a bad input; the late change's
RTL, model and bench as patches; the hand-off views.

Open, each sign-off miss with its figure in ``signoff/pending``:

- The top's detailed route to zero markers, its repair after the route (``eco`` stage,
  never run), GDS and sign-off, then flat timing, the summed IR drop and the targets on
  the final set. After the route's second iteration a third of the markers stood in the
  east margin beside the banks, where repair had put 548 repeaters of the data buses
  between the hub and the outer banks; the placement stage now keeps that margin free
  (commit 1dc58cf), which has not been routed yet.
- The top's clock latency (about 650 ps at SS, the block feeds' 320 to 346 ps and the
  blocks' own 320 ps) sets the derates on its paths; a faster feed was not tried.
- The late change's ECO on the bank: its patch (answer behind the decoders, 99.13% of the
  cells unmoved, -8.8 ps setup on estimated wires) has no routed database yet: with the
  nets whose signed-off wires would stop the router routed again (ad91cf8), its detailed
  route fell to 205 markers after iteration 16, most in the channel between two data
  arrays, and had not ended (runs/ Bank late change, ECO, One cause of both stops); then
  its sign-off, the four banks and the top closed with it (no changed-slice flow yet), and
  release 1.0.
- Sign-off's ``equiv`` leaves functionally equal check-bit trees with other XOR groupings
  undecided (41 fill-buffer check registers between the two syntheses), so the ECO must
  rebuild such cones with the new synthesis' structure.
- A build from an empty folder takes longer than a working session here: bank about 2.2
  hours, hub route alone 2.2 hours, and the top's detailed route after both.
- The ECO router's stops on untouched pins (DRT-1231) come from signed-off wires that end
  on a pin's shape across a gcell line from the pin's access points (runs/ Bank late
  change, ECO). The late change's route stage routes such nets again; the test reads only
  preferred access points and leaves out vias and macro pins. After the throughput change
  the bank's ECO, the hub's ECO and the bank's touch-up all stopped this way, on SE, SI and
  D pins. The partitions' ECO stage now takes these nets off as well (ECO_OFF_ACCESS, the
  hub's ECO and the bank's touch-up rounds); the bank's two touch-up rounds routed with it
  ended clean (runs/ Lookups with hits and misses together).
- The hub: its third layout's detailed route, ECO, views and sign-off. The top: a build on
  the final views, its tree stage's port-register alignment (did not settle on the second
  layouts' views) and its detailed route. The late change's physical ECO on the bank
  signed off now (start guard updated).
- The tree stage is not repeatable byte for byte: run twice on one placement with the same
  inputs it gave one hold buffer another orientation, so ``make`` routed the bank again.
- At power-up the hub's reuse SRAM takes one write at an unknown row during reset (four-
  state finding, frozen RTL). One CI run of 92d5130 crashed in the hub's mutants (exit
  status 139) and passed when run again; the cause was not found.
- No locked limit was found to misstate the requirements.

The README's earlier, longer status is kept in runs/ (Earlier status).

## Using the repository
