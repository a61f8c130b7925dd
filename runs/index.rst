Runs
====

Each row is one flow run. Slack is setup at SS with the WC libraries, 5% derates, 10% on
the SRAMs and 30 ps of uncertainty, on placement parasitics and ideal clocks unless the
row says otherwise. Hold is at the same corner on ideal clocks. Overflow and DRC count are
empty until a run reaches global and detailed routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Commit
     - Record
   * - First placement of the bank
     - ``slc_bank``
     - detailed placement
     - +1.2
     - 0
     - not reported
     -
     -
     - 20,795
     - 3,532 with taps
     - a7799ba
     - Bank synthesis and placement
   * - First hub synthesis
     - ``slc_hub``
     - synthesis
     -
     -
     -
     -
     -
     - 68,334
     - 9,293
     - 24d791b
     - Hub synthesis and placement
   * - Hub, line stores by clock gate
     - ``slc_hub``
     - detailed placement
     - -68.4
     - not recorded
     - not reported
     -
     -
     - 47,156
     - 9,284 with taps
     - before a7799ba
     - Hub synthesis and placement
   * - Hub, return and ready paths shortened
     - ``slc_hub``
     - detailed placement
     - -16.8
     - -164.5
     - not reported
     -
     -
     - 42,631
     - 8,112 with taps
     - 0fbbf40
     - Hub synthesis and placement
   * - Hub, local reset and fill data per edge, depth 13
     - ``slc_hub``
     - detailed placement
     - -3.4
     - -30.3
     - not reported
     -
     -
     - 42,659
     - 8,046 with taps
     - 065e097
     - Hub synthesis and placement
   * - First top placement
     - ``slc_slice``
     - detailed placement
     - -138.2
     - -69,962
     - +19.6
     -
     -
     - 19,491
     - 3,915
     - before 21180c6
     - Top floorplan and placement
   * - Top placement
     - ``slc_slice``
     - detailed placement
     - +0.1
     - 0
     - +19.6
     -
     -
     - 19,473
     - 3,917
     - 21180c6
     - Top floorplan and placement
   * - Top placement with the west station's victim hold
     - ``slc_slice``
     - detailed placement
     - -1.3
     - -2.4
     - +19.6
     -
     -
     - 19,452
     - 3,919
     - c6a10e9
     - Top floorplan and placement
   * - Bank, first route
     - ``slc_bank``
     - detailed route
     - -24.4
     - -59.0
     - -49.3 at FF
     - 0
     - 0
     - 23,976
     -
     - bc3f268
     - Partition clock tree and routing
   * - Bank, second tree and route
     - ``slc_bank``
     - detailed route, extracted
     - -2.6
     - -4.4
     - -4.9 at FF
     - 0
     - 0
     - 26,202
     -
     - e0732ee
     - Partition clock tree and routing
   * - Bank, ECO and sign-off
     - ``slc_bank``
     - final, GDS, full sign-off
     - +12.0
     - 0
     - +0.2 at FF
     - 0
     - 0
     - 26,368
     -
     - 4b03c63
     - Partition clock tree and routing
   * - Hub, first tree
     - ``slc_hub``
     - clock tree
     - -196.9
     - -5,861
     - -4.1 at FF
     -
     -
     - 49,108
     -
     - e0732ee
     - Partition clock tree and routing
   * - Hub, inputs from flops at 65% inside
     - ``slc_hub``
     - global route
     - -12.4
     - -21.0
     - +3.6 at FF
     - 0
     -
     - 49,417
     -
     - 67d9254
     - Partition clock tree and routing
   * - Bank, M5 at half pitch, ECO and sign-off
     - ``slc_bank``
     - sign-off (PASS)
     - +9.6
     - 0
     - +3.7 at FF (sign-off)
     - 0
     - 0
     - 26,571
     - 3,982
     - 0c7eb63 and d9375f6
     - Partition clock tree and routing
   * - Top, fork balance
     - ``slc_slice``
     - clock tree
     - -3.7
     - -4.6
     - -107.1 at FF
     -
     -
     - 27,346
     -
     - 0c7eb63
     - Top clock tree and global route
   * - Top, global route after the fork balance
     - ``slc_slice``
     - global route (failed)
     -
     -
     -
     - 151,201 on M7
     -
     - 27,346
     -
     - 0c7eb63
     - Top clock tree and global route
   * - Top, global route with M8 as the router's top layer
     - ``slc_slice``
     - global route, repaired
     - -1.6
     - -1.6
     - +5.3 at FF
     - 0
     -
     - 27,763
     -
     - fe6cfa2
     - Top clock tree and global route
   * - Top with the 320 ps transition limit
     - ``slc_slice``
     - global route, repaired
     - +3.8
     - 0
     - +2.6 at FF
     - 0
     -
     - 30,230
     -
     - 16ac6d3
     - Top clock tree and global route
   * - Top with a tie cell for each tied pin
     - ``slc_slice``
     - global route, repaired
     - +4.3
     - 0
     - +2.9 at FF
     - 0
     -
     - 30,223
     -
     - af3c371
     - Top clock tree and global route
   * - Hub, route bounded at iteration 7
     - ``slc_hub``
     - detailed route, extracted
     - -38.6
     - -2,490.3
     - -9.0 at FF
     - 0
     - 45
     - 49,417
     -
     - fe6cfa2
     - Partition clock trees and routes
   * - Hub, first full sign-off (bounded route, no ECO)
     - ``slc_hub``
     - sign-off, SIGNOFF FAIL
     - -38.6
     - -2,366
     - -8.3 at FF
     - 0
     - 27 (router checker), 0 drc
     - 49,417
     - 8,936
     - b70a5bf
     - Partition clock trees and routes
   * - Hub, second full sign-off (final stage renames port nets)
     - ``slc_hub``
     - sign-off, SIGNOFF FAIL (24 passed)
     - -38.6
     - -2,366
     - -8.3 at FF
     - 0
     - 27 (router checker), 0 drc
     - 49,417
     - 8,936
     - 7b2b5e0
     - Partition clock trees and routes
   * - Top, detailed route bounded at iteration 0
     - ``slc_slice``
     - detailed route, extracted
     - -59.5
     - -1,323.9
     - -17.2 at FF
     - 0
     - 13,247
     - 30,223
     -
     - 7b2b5e0
     - Top clock tree and global route
   * - Bank rebuilt: route; ECO with neighbours' nets and in-session retry
     - ``slc_bank``
     - detailed route clean; ECO failed (373 markers)
     - +9.2 (route)
     - 0
     - -11.7 at FF (route)
     - 0
     - 0, then 373
     - 26,369
     -
     - fedfaf6
     - Partition clock trees and routes
   * - Hub ECO with in-session retry (stopped)
     - ``slc_hub``
     - ECO router, first iteration
     - -38.6 (before)
     - -2,490.3
     - -9.0 at FF
     - 0
     - 40,568 after iteration 0
     -
     -
     - fedfaf6
     - Partition clock trees and routes
   * - Flat timing of the slice
     - all
     - sign-off netlists and SPEF
     - -246.9
     - -5,917.1
     - -42.8 at FF
     -
     -
     -
     -
     - 9ee2f6b
     - Flat timing and targets
   * - Bank rebuilt: ECO routing only changed nets, final, sign-off
     - ``slc_bank``
     - sign-off, SIGNOFF PASS (27 passed)
     - +9.6
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 26,571
     - 3,982
     - 77361f3
     - Partition clock trees and routes
   * - Hub, third full sign-off (pending rows in place)
     - ``slc_hub``
     - sign-off, SIGNOFF OPEN (24 passed)
     - -38.6
     - -2,366
     - -8.3 at FF
     - 0
     - 27 (router checker), 0 drc
     - 49,417
     - 8,936
     - 2875302
     - Partition clock trees and routes
   * - Bank: ECO again with the stage of 646882c (same database), LEF outline, sign-off
     - ``slc_bank``
     - sign-off, SIGNOFF PASS (27 passed)
     - +9.6
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 26,571
     - 3,982
     - 62b5b43
     - Partition clock trees and routes
   * - Hub ECO by flavour swaps, 13,843 nets routed again (fourth ECO run)
     - ``slc_hub``
     - ECO, router 0 markers
     - +0.5
     - 0
     - -4.8 at FF
     - 0
     - 0
     - 49,417
     - 8,936
     - 62b5b43
     - Partition clock trees and routes
   * - Hub sign-off after the ECO (stopped after slack, routing and lvs)
     - ``slc_hub``
     - sign-off, routing and lvs pass
     - pass
     -
     - -4.3 at FF
     - 0
     - 0
     - 49,417
     - 8,936
     - 62b5b43
     - Partition clock trees and routes
   * - Hub sign-off after the hold swaps (stopped after drc)
     - ``slc_hub``
     - sign-off, setup -0.5 on a gate enable
     - -0.5
     - -0.5
     - pass
     - 0
     - 0
     - 49,417
     - 8,936
     - 4a73a80
     - Partition clock trees and routes
   * - Hub, fifth full sign-off (ECO by flavour swaps, swap stage)
     - ``slc_hub``
     - sign-off, SIGNOFF PASS (27 passed)
     - +2.2
     - 0
     - +0.7 at FF
     - 0
     - 0
     - 49,417
     - 8,936
     - 09fa315
     - Partition clock trees and routes
   * - Top trial to global route, scan ports at one cycle
     - ``slc_slice``
     - global route
     - +5.5
     - 0
     - +3.9 at FF
     - 0
     -
     - 30,318
     -
     - 646882c
     - Top clock tree and global route
   * - Top rebuilt from synthesis, tree stage as before
     - ``slc_slice``
     - global route
     - +1.6
     - 0
     - +6.8 at FF
     - 0
     -
     - 30,241
     -
     - 2c6892f
     - Top closure
   * - Top with the port registers aligned
     - ``slc_slice``
     - global route
     - +4.8
     - 0
     - +7.0 at FF
     - 0
     -
     - 30,691
     -
     - f68a310's tree stage without its chain step
     - Top closure
   * - Top with the clk chain stitched by leaf net
     - ``slc_slice``
     - global route
     - +4.6
     - 0
     - +2.4 at FF
     - 0
     -
     - 26,010
     -
     - f68a310
     - Top closure
   * - Top rebuilt, detailed route without bound (first rebuild's tree)
     - ``slc_slice``
     - detailed route, stopped during iteration 2
     -
     -
     -
     - 0
     - 14,884 after iteration 0, 1,714 after 1
     - 30,241
     -
     - 2c6892f
     - Top closure
   * - Top with the east margin closed and crossing buffers
     - ``slc_slice``
     - global route
     - +4.5
     - 0
     - +8.1 at FF
     - 0
     -
     - 25,761
     -
     - 1dc58cf
     - Top closure
   * - Bank hold buffers by path, final database read at FF
     - ``slc_bank``
     - analysis of the signed-off database, 4,712 hold buffers in 7 classes
     -
     -
     - +3.7 at FF
     -
     -
     - 26,571
     -
     - 631c1fd
     - Bank hold buffers
   * - Bank late change on the patched RTL: bench, coverage and mutants
     - ``slc_bank``
     - RTL only: 12 runs pass, 280 of 280 lines, mutants 28 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     -
     - 0795c39
     - Bank late change: bench, coverage and mutants
   * - Bank rebuilt on a new machine, signed off again
     - ``slc_bank``
     - sign-off (SIGNOFF PASS, 28 checks)
     - +9.6 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0
     - 26,571
     -
     - e361fa8
     - Rebuild on a new machine
   * - Top on the partitions' global-route views
     - ``slc_slice``
     - global route (detailed route unfinished)
     - +5.6 (SS, estimated wires)
     -
     - +7.6 (FF)
     - 0
     -
     - 25,657
     -
     - e361fa8
     - Rebuild on a new machine
   * - Top on the partitions' global-route views, again on another machine
     - ``slc_slice``
     - detailed route, iteration 0 (16,507 markers, as before)
     - +5.6 (SS, global route)
     -
     - +7.6 (FF, global route)
     - 0
     - 16,507 (iteration 0)
     - 25,657
     -
     - 53fd99a
     - Rebuild on a new machine
   * - Bank rebuilt again (same bytes as the signed-off build)
     - ``slc_bank``
     - final views
     - +9.6 (SS)
     - 0
     - -0.1 (FF, flow summary)
     - 0
     - 0
     - 26,571
     -
     - c847d18
     - Bank late change, ECO
   * - Late-change ECO, mark decoded from the stage's registers
     - ``slc_bank``
     - patch stage, stopped in its timing repair
     - -696.1 (SS, estimated wires)
     -
     -
     -
     -
     - 4,232 added, 305 removed
     -
     - 2057cfe
     - Bank late change, ECO
   * - Late-change ECO, mark in its own register, line select kept
     - ``slc_bank``
     - patch stage, stopped in its timing repair
     - -643.6 (SS, estimated wires)
     -
     -
     -
     -
     - 4,608 added, 407 removed
     -
     - 53fd99a
     - Bank late change, ECO
   * - Late-change ECO, new netlist's buffers left out in front of the fixes
     - ``slc_bank``
     - patch stage, timing repair done, stopped at the placement check
     - -100.8 (SS, estimated wires)
     - -1,289.9
     - +2.3
     -
     -
     - 4,917 added, 419 removed
     -
     - 79a2d69
     - Bank late change, ECO
   * - Late-change ECO, registered line select
     - ``slc_bank``
     - patch stage, timing repair done, placement check passed; global route stopped after 2 h 20 min
     - -10.0 (SS, estimated wires)
     - -1,027.4
     - +2.3
     - 73,100 (changed nets, 2 iterations); 57,363 (all nets)
     -
     - 5,011 added, 386 removed
     -
     - 6199f9e
     - Bank late change, ECO
   * - Late-change ECO, new cells placed by the global placer
     - ``slc_bank``
     - patch stage, timing repair done, placement check passed; incremental global route not ended after 32 min
     - -5.8 (SS, estimated wires, the repair's last line); -152.0 in the stage's summary, held cells' masters set back
     - -1,023.3
     - +2.3
     - 4,481 (diagnostic, all nets, 2 iterations)
     -
     - 5,217 added, 386 removed
     -
     - a17ee05
     - Bank late change, ECO
   * - Bank rebuilt on a third new machine
     - ``slc_bank``
     - final, views
     - +9.6 (SS, extracted)
     - 0
     - -0.1 (FF)
     - 0
     - 0
     - 26,571
     -
     - c169441
     - Rebuild on a new machine
   * - Hub rebuilt on a third new machine
     - ``slc_hub``
     - global route; detailed route killed for memory in its second iteration
     - -12.4 (SS, global route)
     - -21.0
     - +3.6 (FF)
     - 0
     -
     - 49,417
     -
     - c169441
     - Rebuild on a new machine
   * - Top on the partitions' global-route views, third machine
     - ``slc_slice``
     - global route; detailed route, 16,773 markers after the first iteration, 136 after the fifteenth, not ended
     - +5.2 (SS, global route)
     - 0
     - +7.5 (FF)
     - 0
     - 16,773 (first iteration)
     - 25,672
     -
     - c169441
     - Rebuild on a new machine
   * - Late-change ECO, route as a stage of its own
     - ``slc_bank``
     - patch and global route; detailed route not ended
     - -152.0 (SS, estimated wires)
     - -10,410.5
     - -52.8 (FF, estimated wires)
     - 1,148 congested edges (1,426 overflow)
     - 45,068 after the first iteration, 5,252 after the tenth
     - 5,217 added, 386 removed
     -
     - 35d2187
     - Bank late change, ECO
   * - Hub rebuilt to final and signed off on the present flow
     - ``slc_hub``
     - route, ECO, swaps, final, SIGNOFF PASS
     - +2.2 (SS, sign-off)
     - 0.0
     - +0.7 (FF, sign-off)
     -
     - 45 after the route, 0 after the ECO
     - 49,417
     - 8,936 (cells)
     - ac0c367
     - Rebuild on a new machine
   * - Late-change ECO, answer behind the decoders
     - ``slc_bank``
     - patch, global route; detailed route stopped (DRT-1231) in its third iteration
     - -8.8 (SS, estimated wires)
     - -8.8
     - -2.5 (FF, estimated wires)
     - 214 congested edges
     - 26,946 after the first iteration, 4,659 after the second
     - 2,114 added, 23 moved, 222 resized, 207 removed
     -
     - 9fffa61
     - Bank late change, ECO
   * - Top with the hub's final views and the pin-edge band
     - ``slc_slice``
     - clock tree; global route stopped on 2 edges of zero capacity
     - -44.3 (SS, clock tree)
     - -93.6
     - -8.7 (FF, clock tree)
     - 2 edges
     -
     - 23,685
     -
     - b295bb4
     - Top closure
   * - Late-change ECO, nets off access points routed again
     - ``slc_bank``
     - patch (unchanged), global route; detailed route past the earlier stops, not ended
     - -8.8 (SS, estimated wires)
     - -8.8
     - -2.5 (FF, estimated wires)
     - 214 congested edges
     - 31,255 after the first iteration, 205 after iteration 16, 245 after iteration 22
     - 2,114 added, 23 moved, 222 resized, 207 removed
     -
     - ad91cf8
     - Bank late change, ECO
   * - Top global route with no timing-critical nets
     - ``slc_slice``
     - global route; detailed route not ended
     - +5.3 (SS, global route)
     - 0.0
     - +8.1 (FF, global route)
     - 0
     - 17,012 (first iteration), 1,380 (second)
     - 24,702
     -
     - 81e7050
     - Top closure
   * - Bank rebuilt on a fourth new machine
     - ``slc_bank``
     - final
     - +9.6
     - 0.0
     - -0.1 (FF, flow summary)
     - 0
     - 0
     - 26,571
     -
     - f71a4ae
     - Rebuild on a new machine
   * - Late change, new cells at target density 0.8 (same patch as before)
     - ``slc_bank_eco``
     - global route (stopped there)
     - -8.8 (estimated wires)
     - -8.8
     - -2.5 (FF)
     - 223 congested edges
     -
     - 2,114 added, 23 moved, 222 resized, 207 removed
     -
     - 9d1ac2e
     - Bank late change, ECO
   * - Late change, new cells at target density 0.35
     - ``slc_bank_eco``
     - detailed route, stopped by hand in iteration 38
     - -8.3 (estimated wires)
     - -8.3
     - -2.9 (FF)
     - 0
     - 26,676 (first iteration), 1 (iterations 16 to 35)
     - 2,116 added, 32 moved, 252 resized, 207 removed
     -
     - 9d1ac2e
     - Bank late change, ECO
   * - Hub with four eviction buffers a bank, scratch synthesis (dropped design)
     - ``slc_hub``
     - synthesis
     -
     -
     -
     -
     -
     - 50,015
     - 9,275 with the macro
     - 1dd3d09 with EVICT_PER_BANK 4
     - Throughput
   * - Bank after the throughput change
     - ``slc_bank``
     - final views; sign-off fails four checks
     - +3.5 (flow), hold -2.4 at FF in sign-off
     - 0
     - -9.7 (FF, flow)
     - 0
     - 0
     - 36,999
     - 17,452 synthesized with macros
     - 1dd3d09 (flow of this record's commit)
     - Throughput
   * - Hub after the throughput change
     - ``slc_hub``
     - detailed route, bounded at iteration 7; ECO stopped in its router (DRT-1231)
     - -58.6 (extracted wires)
     - -5,655
     - -5.5 (FF)
     - 0
     - 696
     - 51,012
     - 7,367 synthesized with the macro
     - 1dd3d09
     - Throughput
   * - Bank, third layout after the throughput change
     - ``slc_bank``
     - final views; sign-off fails (slack, slew, record)
     - -1.5 (sign-off)
     - -1.5
     - -5.7 (FF, sign-off)
     - 0
     - 0
     - 34,293
     - 4,991 in sign-off
     - 8cf7457 to route, 83560f5 ECO by hand
     - Partition layouts after the mend
   * - Hub, second layout after the throughput change
     - ``slc_hub``
     - detailed route, bounded at iteration 7; ECO by hand stopped in its router (DRT-1231)
     - -57.1 (extracted wires)
     - -6,029
     - -7.8 (FF)
     - 0
     - 469
     - 50,980
     - 7,367 synthesized with the macro
     - 8adc487
     - Partition layouts after the mend
   * - Top on the new partitions' views (second-layout bank, hub global route)
     - ``slc_slice``
     - global route
     - +2.5
     - 0
     - -22.4 (FF)
     - 0
     - not routed
     - 25,883
     -
     - 8adc487
     - Partition layouts after the mend
   * - Bank, third layout: touch-up round on the ECO's wires
     - ``slc_bank``
     - final views; sign-off fails (hold, two endpoints)
     - +0.5 (after swaps)
     - 0
     - -22.2 (FF, sign-off)
     - 0
     - 0
     - 34,401
     -
     - f82e6d8, by hand
     - Lookups with hits and misses together
   * - Bank, third layout: touch-up round 2
     - ``slc_bank``
     - ``SIGNOFF PASS``, 27 checks
     - +2.2 (sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0
     - 34,424
     - 5,004.5 in sign-off
     - 02b5ffe, by hand
     - Lookups with hits and misses together
   * - Hub, third layout (lookups with hits and misses), first start
     - ``slc_hub``
     - global route; detailed route stopped in its second iteration (38,431 markers after
       the first)
     - -56.9
     - -57.8
     - -3.0 (FF)
     - 0
     -
     - 52,341
     - 7,332 synthesized with the macro
     - c9cc15a
     - Lookups with hits and misses together
   * - Hub, third layout, started again with the memory queues' ready at the flop budget
     - ``slc_hub``
     - clock tree and repair
     - -11.4
     - -25.3
     - -16.0 (FF)
     -
     -
     - 51,434
     - 7,332 synthesized with the macro
     - b497cf9
     - Lookups with hits and misses together
   * - Hub, third layout, second start, global route
     - ``slc_hub``
     - global route and repair
     - +0.5
     - 0
     - +2.7 (FF)
     - 0
     -
     - 51,967
     - 7,332 synthesized with the macro
     - b497cf9 constraints, 18b3fa3 flow
     - Lookups with hits and misses together
   * - Hub, third layout, second start, detailed route (bound at iteration 7)
     - ``slc_hub``
     - detailed route, extracted wires; ECO running
     - -59.8
     - -2,461.1
     - +1.2 (FF)
     - 0
     - 77
     - 51,967
     - 7,332 synthesized with the macro
     - 18b3fa3
     - Lookups with hits and misses together
   * - Top, router's first iteration on the global route of the earlier views (scratch)
     - ``slc_slice``
     - detailed route, first iteration
     -
     -
     -
     - 0
     - 16,574
     - 25,883
     -
     - flow of 18b3fa3, by hand
     - Top closure
   * - Top on the tree views, raised global-route adjustments
     - ``slc_slice``
     - detailed route, two iterations (10,762 and 1,160 markers; route running); 9,138 after the first iteration
       on a scratch run of the first global route; figures at global route
     - +1.8
     - 0
     - +7.7 (FF)
     - 0
     - 1,160
     - 25,946
     -
     - e38228d
     - Top closure
   * - Hub, third layout, ECO, flavour-swap touch-up, swaps, final, sign-off
     - ``slc_hub``
     - sign-off: SIGNOFF FAIL, 26 checks passed, clock-pin slew at TT 61.2 ps on 10 pins (limit 60)
     - +1.3
     - 0
     - +2.2
     - 0
     - clean
     - 51,991
     - 9,509.6
     - 8b26861
     - Lookups with hits and misses together
   * - Top at density 0.45 (stopped in global route) and with the straps off the hub's pin edges
     - ``slc_slice``
     - at 0.45 global route stopped by hand after 2 h 40 min; with the straps off the edges, detailed route
       running (10,762, 1,230, 766, 243, 212, 209, 196, 177 and 172 markers after iterations 0 to 8);
       figures at global route
     - +4.7
     - 0
     - -15.1 (FF)
     - 0
     - 172
     - 25,782
     -
     - 4de61cb
     - Top closure
   * - Late change on the bank of the throughput change, plan and patch
     - ``slc_bank_eco``
     - patch placed (99.60% unmoved); route stopped by the memory limit after its first iteration (36,793 markers);
       figures on estimated wires
     - -50.3
     - -163.3
     - +2.3
     -
     -
     - 37,531
     -
     - 0de5dac
     - Bank late change, ECO

The records:

.. toctree::
   :maxdepth: 1

   bank-synthesis-and-placement
   hub-synthesis-and-placement
   top-floorplan-and-placement
   bench-line-order
   bench-overtake
   scan-and-four-state
   flat-timing-and-targets
   bench-coverage
   partition-clock-tree-and-route
   top-clock-tree-and-route
   top-closure
   earlier-status
   bank-hold-buffers
   late-change-bench
   rebuild-new-machine
   late-change-eco
   throughput-mend
   partition-layouts-after-mend
   lookup-mix
   status
