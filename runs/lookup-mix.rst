Lookups with hits and misses together
=====================================

After the throughput change (1dd3d09) two faults were left in the hub's RTL: a lookup every
cycle with half of them hits ran at 0.800 a cycle, and a lookup right behind its own clean
victim took two cycles more than the late-change table of Specification, Hit pipeline and
bound. This record covers the bench that shows both (039f258), the designs tried, the mend
(9048da9 to c9cc15a), the bench model's two corrections, and the layouts made after it.

The bench
---------

The workload run gained a window after a core reset: 900 dirty lines installed in banks
0 to 3 in turn, at most four in a set, then a lookup offered at every edge, banks in turn,
the first four of each eight of installed lines (hits) and the last four of new lines
(misses). The figure ``mixed_lookup_ops_per_cycle`` is held to 1.0, and the lines on
``cl_rsp_`` and the ``MEM_READ`` on ``mem_miss_`` to 0.5 a cycle. The slice's locked limits
hold ``bench_mixed_lookup_ops_per_cycle`` to at least 1.0. The late change's order run now
holds every fill-answer latency to the late-change columns of the table.

On the RTL of 69d6e97: 800 lookups, 800 response beats and 400 ``MEM_READ`` in 1,000
cycles (0.800, 0.400, 0.400), and on the patched copy 20 and 19 cycles for lookups 0 and 1
edges after a clean victim's last beat, against the table's 18 and 17. Both fail.

Designs tried
-------------

Each was built in a scratch copy of the bench (Verilator, about ten minutes a build) and
run with the workload and rates runs at ``TRACKER_DEPTH`` 13.

.. list-table::
   :header-rows: 1

   * - Design
     - Mixed window
     - Outcome
   * - Ten slots, ``fast_claim`` on ``fast_request``, free count with the edge's
       retirements
     - 0.889
     -
   * - As above, a lookup needing two free entries instead of three
     - 0.941
     -
   * - As the first, hits retired on ``rsp_taken`` at the pin
     - 0.889
     -
   * - All three
     - 1.000 (also at depth 24; random banks 0.982, lookups alone 1.000)
     - The hub's synthesis grew to 7,999.8 um2, 59.6% of the frozen core against the
       specification's 52% and the floorplan check's 3 points. The placement stage stopped
       on ``RSZ-0025`` (max utilization), and after global placement the path from
       ``miss_ready`` (650 ps outside) through the free count to ``lookup_room`` read
       -363.0 ps. The core cannot grow: the top's die is at its locked area.
   * - Eight slots, count without the miss term, slot offered in the cycle that frees it
     - 0.930
     - Misses back to back load behind a taken header (``miss_ready``), so they kept
       their slots a cycle longer.
   * - Eight slots, a second place behind the miss port register, misses retired as
       their header leaves the slot, count exact, slot offered in the freeing cycle
     - 1.000 (depth 24 also 1.000)
     - Chosen. After the hub's placement the path from ``rsp_ready`` through the slot's
       release to the slots' header registers read -67.0 ps with the 35% input budget.
   * - As the chosen one without the early slot for hits
     - 0.865
     - Dropped: a hit's slot then holds nine cycles.

The mend
--------

- The free-entry count is a register, updated with the edge's allocation and
  retirements, so the room flags give the next cycle's free entries with no lag. A lookup
  needs two free entries, keeping one for victims.
- A hit retires on ``rsp_taken`` at the pin. A miss retires when its header leaves its
  response slot for the miss output, which has one place behind the port register: a
  header leaves whenever that place is empty, on flops alone.
- A slot is offered to a lookup in the cycle that frees it: the hit's last beat loading
  into the response register, or the miss header leaving.
- ``fast_claim`` takes ``fast_request`` and the slot and pick conditions of ``fast_go``, so
  a victim on the direct path gives way only to a lookup that goes to its bank.
- ``rsp_ready`` has 150 ps outside the hub (85% inside) in the functional mode: it leaves a
  west station flop with no logic on the way, and frees a slot in the same cycle.

The hub synthesizes to 40,299 cells, 14,237 flops and 7,331.8 um2 (54.7% of the core at
the start). A scratch copy of the bench with a per-cycle check that the count equals the
free entries, that no free entry retires and that no entry retires twice ran all twelve
bench runs at depth 13 and four at depth 24 with no finding.

Figures of the bench on the RTL of f6e5c1d (seed 1): mixed window 1.000 lookups, 0.500
lines on ``cl_rsp_``, 0.499 ``MEM_READ`` a cycle (the bound allows one line at the window's
edge); workload intake 1.000 and 0.5 lines a cycle on each data port; hit latency 12;
lookups alone 1.000; with banks chosen at random 0.979 operations, 0.477 and 0.500 lines a
cycle, 0.980 lookups alone (0.990, 0.488, 0.500 and 0.994 at depth 24). The late change's
fill answers: dirty 17 16 15 12 13 12 13 12 12, clean 18 17 16 15 12 13 12 13 12 cycles
for lookups 0 to 8 edges after the victim's last beat, in every bank.

The bench model
---------------

The late change's order run then failed on two writebacks in the paired evictions behind
a slow ``mem_wb_``: their slice bits came from no victim filled into the set within 64
cycles of the model's eviction. A fill that waits in its bank for an eviction buffer while
``mem_wb_`` is held can evict a line long after, or long before, the model's eviction. The
model now keeps each way's fill cycle and accepts the slice bits of any victim filled into
the set from 64 cycles before the line's own fill up to the writeback (e8f1fc5 and
ec84e3c; the late change's model patch rebased).

The bank's touch-up rounds
--------------------------

The bank's RTL did not change. Its third layout (RTL of 1dd3d09; runs/ Partition layouts
after the mend) had read -1.5 ps setup, -5.7 ps hold and three slews in sign-off, and the
touch-up stage that repairs again on the ECO's extracted wires had stopped in its router
(DRT-1231). Both rounds below ran by hand from that layout's ECO database, with the
committed scripts, as the make stages run them.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Route
     - Timing on extracted wires
   * - Touch-up (eco.tcl of f82e6d8, 8 threads, 3,813 s)
     - slew: buffers on long scan links; hold: 104 buffers (estimated -7.2 to +3.0 ps);
       setup: 5 flavour swaps
     - 995 nets, 764 of them off their pins' access points; 11,031 markers after the
       first iteration, 0 at the end; no router stop
     - -9.4 ps setup (raw syndrome), -22.2 ps hold at FF (two data array write-data
       inputs); after the flavour swaps and the final stage +0.5 ps setup
   * - Touch-up 2 (02b5ffe, 4 threads beside the hub's route, 6,977 s)
     - slew: 2 buffers; hold: 21 buffers (estimated -22.2 to +4.2 ps); setup: 15 flavour
       swaps
     - 862 nets, 783 off access points; 11,056 markers after the first iteration, 0 at
       the end; no router stop
     - +2.2 ps setup at SS, +4.0 ps hold at FF; the same after the swaps and the final
       stage; 34,424 cells, 7,402 hold buffers

The touch-up's two hold misses came from its own slew repair. The flop
``u_fill.g_slot[1].g_half[0].data[35]`` drives a data array's write data and, through a
long wire, the next flop's scan input. The repair buffered that scan link, so the flop's
output net became short, but the repair kept reading the net's routed parasitics from the
ECO's SPEF: its clock-to-output read 74.3 ps at FF before the route and 36.3 ps after it,
and the hold check into ``wd_in[35]`` went from +25.2 ps to -22.2 ps. The second round
read the touch-up's own extracted wires and repaired it. Every hold buffer and resized
cell of these rounds is legalized with the other cells held; the routers never stopped,
which no ECO that routed some nets alone had done before the off-access nets were freed.

The hub's third layout
----------------------

The hub was laid out from synthesis on the RTL above (``make final-slc_hub
abstract-slc_hub``), first with the constraints of c9cc15a. Two earlier starts had been
stopped: the one on ten slots at its placement (``RSZ-0025``), and the next, with the 35%
``rsp_ready`` budget, in its tree stage once its placement had shown the -67.0 ps path.
The start of c9cc15a gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 101 s
     - 40,299 cells, 14,237 flops, 73 clock gates, 7,331.8 um2 with the SRAM
   * - Placement (ideal clocks)
     - 116 s and 115 s
     - worst -1.2 ps (``rsp_status[13]``, an output); the tracker's room flags +5 ps
   * - Clock tree and repair
     - 2,729 s
     - -48.3 ps setup (TNS -207.0 ps), -9.2 ps hold at FF; 51,110 cells, 2,689 hold
       buffers
   * - Global route and repair
     - 2,502 s
     - -56.9 ps setup (TNS -57.8 ps), -3.0 ps hold at FF, overflow 0; 52,341 cells, 3,763
       hold buffers
   * - Detailed route, bounded at iteration 7
     - stopped in its second iteration
     - 38,431 markers after the first

The setup miss of the tree stage and the global route is one endpoint: ``wb_ready`` (650 ps
outside, counted from the mean clock arrival of 377 ps at SS) to the enable of the
eviction buffers' beat gate, whose clock arrives at 201 ps, so 82 ps are left for an OR,
an AND, an inverter, a NAND and two repeaters (121 ps). The RTL of that enable did not
change; the hub's second layout had -10.5 ps at its global route. The output ports
``rsp_data`` read down to -45.0 ps at the tree stage before its repair. ``wb_ready`` and
``miss_ready`` leave the memory queues' ready flops in the top with no logic on the way,
as the west station's and the banks' signals do, so b497cf9 gives them the same budget,
35% outside, and the layout was started again from synthesis with it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, grid, scan, global and detailed placement
     - 101, 7, 23, 7, 92 and 106 s
     - the same netlist as above (40,299 cells)
   * - Clock tree and repair
     - 3,698 s
     - -11.4 ps setup (TNS -25.3 ps; the response register to the output ``rsp_data[88]``,
       four outputs in all), -16.0 ps hold at FF (TNS -89.0 ps); 51,434 cells, 2,909 hold
       buffers. Before the repair the worst was -171.5 ps at a victim buffer's clock gate
       enable; the clock gate enables repaired to -5.3 ps.
   * - Global route and repair (flow of 18b3fa3; the comment change of that commit left
       the netlist byte for byte the same, so only synthesis ran again)
     - 2,290 s
     - +0.5 ps setup, +2.7 ps hold at FF, overflow 0; 51,967 cells (SLVT 2,291, 4.4%),
       3,342 hold buffers, utilization 73.9%
   * - Detailed route, bounded at iteration 7 (8 threads)
     - 8,561 s
     - 38,731, 9,155, 8,381, 1,030, 334, 197, 139 and 77 markers after iterations 0 to
       7; on the extracted wires -59.8 ps setup (TNS -2,461.1 ps), +1.2 ps hold at FF
   * - ECO, first run (flow of 18b3fa3; repair on the route's extracted wires, routing
       of the changed nets, the markers' nets and the partition's list)
     - stopped after about 2 hours
     - repair: setup to +3.1 ps on the route's parasitics (129 resized), 24 hold
       buffers; 15,273 nets routed again, 14,596 of them from scratch (every scan flop's
       SE and SI net, the tracker's gated clocks, the markers' nets) and 1,508 whose
       wires end off their pins' access points; 38,783, 9,312, 8,431 and 1,047 markers
       after the router's first four iterations, then stopped by the machine's memory
       limit
   * - ECO, second run (flow of 39a83d6: the scan nets no longer routed again as a
       whole, the router bounded at iteration 15)
     - 13,832 s
     - the same repair; 1,977 nets routed again (73 from scratch for the markers and the
       tracker's gated clocks, 1,508 off their access points); 39,087, 9,414, 8,572,
       1,025, 256, 91, 50, 33, 32, 32, 16, 9, 4, 4 and 0 markers after iterations 0 to 12
       (17 to 20 minutes an iteration from the sixth). On the extracted wires -17.6 ps
       setup at SS (TNS -29.3 ps), +0.5 ps hold at FF, 51,991 cells, no antenna
       violation
   * - Touch-up, flavour swaps only (flow of 9504664, setup margin 3 ps)
     - 215 s
     - 17 cells one flavour faster on the failing paths, no cell added or moved, no net
       routed again, the router not run: +3.9 ps setup, +0.5 ps hold
   * - Clock buffer flavour swaps, fill and final views
     - 83 and 110 s
     - 2 clock buffers swapped for hold: +3.0 ps setup at SS, +4.2 ps hold at FF,
       51,991 cells. Sign-off's slack check on it (the first full run, stopped by hand
       once this was known): -1.4 ps output setup at ``rsp_status[12]``, -4.4 ps hold at
       SS from ``rst_n`` to ``state_rst_n`` (a reference register's clock 70 ps ahead of
       the flop's)
   * - Touch-up again (flow of 8b26861: setup margin 6 ps, hold swaps at SS too)
     - 325 s
     - 53 cells swapped, none back to RVT for hold: +6.4 ps setup, +2.2 ps hold in the
       stage's own session
   * - Clock buffer flavour swaps, fill and final views
     - 328 and 116 s
     - the swap stage read -6.0 ps setup and -3.5 ps hold at its start from the
       touch-up's database and SPEF (below), and swapped 34 clock buffers for hold and 1
       for setup; final +1.5 ps setup at SS, +2.2 ps hold at FF, 51,991 cells.
       ``signoff run signoff/slc_hub.toml --only slack`` on it: 36 of 36, setup
       +1.3 ps, hold +2.2 ps

The touch-up's own figures after its swaps do not hold in a new session: the swap stage,
reading the same database and SPEF, began 12.4 ps lower in setup and 5.7 ps lower in hold,
and a session of the touch-up's database by hand read -5.3 ps at ``rsp_status[12]`` and
-6.7 ps hold at SS at ``state_rst_n``. The cause was not found. ``replace_cell`` is
suspected, since the resizer may time the swapped cells' nets on estimated wires in
place of the SPEF's; the final stage, which extracts again in a session of its own, and
sign-off agree to 0.2 ps in setup and hold.

A full touch-up on the ECO (repair, then the changed nets and the 1,531 nets whose wires
end off their pins' access points routed again) was started and stopped: its router was
on course for the ECO's three hours, because the router's first iteration routes every
net of the block again whatever the list (the ECO began at 39,087 markers with 1,977
nets to route, as the first run had with 15,273). The touch-up therefore swaps flavours
in place. ``repair_timing -sequence vt_swap`` took the detailed wires off the 99 nets of
its 27 swapped cells (the swap stage's check stopped on them), so the round now swaps
with ``replace_cell`` alone, one cell at a time, keeping a swap where its path's endpoint
gains and hold at FF holds. A swap must keep the master's outline, pins and routing
obstructions (the flavours differ only in implant layers; the check passes the kit's 424
flavour pairs and fails NAND2xp33 against NOR2xp33), and with no net to route the
router is not run.

Each change to ``flow/common/eco.tcl`` also changes the ECO stage's key. The changes
touch only the threshold-voltage round, which the hub's ECO does not take, so the ECO's
database was kept: its key was written again with ``make build/slc_hub/keys/eco`` and
the database, its SPEF and its summary were touched after it, by hand, before each
restart of ``make final-slc_hub abstract-slc_hub``.

The route's worst paths run from ``u_evict.wb_valid`` through a select tree (an OR2x2 with
220 ps of slew at fanout 8, then a BUFx5 at fanout 25 and a BUFx3 at 19) to the writeback
data register ``u_evict.wb_data``, with the launching register's clock 72 ps after the
capturing one's (ten delay buffers ahead of the port register's tree).

Sign-off of the hub
-------------------

``signoff run signoff/slc_hub.toml --record`` on the final database above (flow of
8b26861, 38 minutes at 6 threads): ``SIGNOFF FAIL slc_hub``, 26 checks passed, failed:
clocks::

    FAIL  clocks       8 of 10 items passed, 2288 s
            fail slew/func/TT: 61.232 ps (at most 60), u_evict.wb_data[85]$_DFF_P_/CLK; 10 of 14237 pins over
            fail slew/shift/TT: 61.232 ps (at most 60), u_evict.wb_data[85]$_DFF_P_/CLK; 10 of 14237 pins over

Every other check passed: setup +1.3 ps at SS, hold +2.2 ps, IR drop 0.42% on VDD and
0.49% on VSS, DRC (36 of the die's 156 windows), LVS, equivalence, gate simulation, the
bench at every rate, coverage and mutants (two survivors, as before: a slot's first-beat
gate clock inverted, and ``~return_last`` stuck at 1 in one slot's first-beat flag). The
figures are in runs/signoff.csv. The flow times only SS and FF and checks no clock-pin
slew, and which buffer drives the ten pins, and whether the swap stage's 34 buffers
moved their slew, was not traced. The swap stage's view of hold was the touch-up's
(above), which is also why it swapped 34 buffers where the first pass had swapped 2.

Sign-off of the bank
--------------------

``signoff run signoff/slc_bank.toml --record`` on the touch-up 2 round's final database
and views (02b5ffe): ``SIGNOFF PASS slc_bank: 27 passed``. Setup +2.2 ps at SS, hold
+4.0 ps at FF, port registers within 32.7 ps of their mean at SS (685 registers), IR drop
0.321% VDD and 0.402% VSS, 28,474 timed endpoints, cell area 5,004.5 um2, 69.2 mW; the
34 figures are in runs/signoff.csv. The RTL comparison, the equivalence check, the gate
simulation, the DRC deck (on 68 of the die's 340 windows) and the mutants passed on it. The late change's start
guard (``BANK_ECO_START_FINGERPRINT``) names this database's DEF fingerprint,
3b60ac88...ce296.
