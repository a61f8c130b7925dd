Top closure
===========

The top (``slc_slice``) was built again from synthesis with the present flow: the scan
data ports at one cycle, the partitions' final views (the bank and hub as signed off),
the supply grid with M7 and M8 straps over the blocks, and a route stage without an
iteration bound (``SLICE_ROUTE_END_ITER`` is the router's own 64). Every run below used
4 threads to global route and 8 for detailed routing.

First rebuild
-------------

Synthesis, floorplan and placement gave the same figures as the trial (17,535 cells
from synthesis, 21,403 placed, -1.0 ps at SS on placement parasitics). A copy of this
build (``build/slc_slice_base``, clock-tree stage as committed at the start of this
record) went on to global route:

    slc_slice 5_groute
    setup worst slack 1.6 ps at SS, tns 0.0 ps
    hold worst slack 6.8 ps at FF, tns 0.0 ps
    cells 30241 (RVT 27864, LVT 2067, SLVT 310), slvt share 1.0% of cells, limit 32%
    buffers 13306 (clock 640, hold 7203), taps 13154, fill 0, decap 0, macros 5
    overflow 0

The tree stage's own lines for it:

    clock target at SS 653.1 ps, top registers 578.3 ps
    top registers at slow: 654.3 ps median, 629.6 to 820.1 ps, 2% to 98% 641.0 to 697.8 ps
    u_bank3 at slow: pin 346.0 ps, registers 670.4 ps
    u_hub at slow: pin 320.2 ps, registers 651.8 ps
    top registers at fast: 329.1 ps median, 318.3 to 426.8 ps, 2% to 98% 321.0 to 350.6 ps
    u_bank3 at fast: pin 199.4 ps, registers 380.7 ps

Port registers
--------------

Sign-off counts as port registers every register that an input reaches by a timed path
and every register in the fan-in of an output, and holds each within 50 ps of their mean
at SS, TT and FF. The first sign-off counted 1,418 on ``clk`` and found 63 over at SS,
the latest ``u_counters.event_q[0]`` at 907 ps against a mean of 621 ps. On the new
tree the same count (1,419) read 642.1 to 972.6 ps at SS around a mean of 667.5 ps.

The late registers are the ungated ones. The tree builder gives them a tree of their own,
an H-tree over the whole strip, and its far ends run through the long-wire repeaters that
the flow adds every 60 um. For example (arrival at SS at each driver's output)::

    u_counters.event_q[7]: wire4992 868 @118,181 <- wire4993 772 @121,350 <- wire4994 747
      <- max_length4995 728 <- clkbuf_4_1_0_clk_regs 708 <- clkbuf_3_0_0_clk_regs 681 ...
    u_west.req_valid: wire4989 769 @54,360 <- max_length4990 730 <- clkbuf_4_0_0_clk_regs 705 ...

The tree stage now aligns the port registers after it has aligned the blocks. A register
more than 25 ps after the mean is moved to the latest ungated clock net within 40 um that
arrives at least 20 ps before the mean, with BUFx2 delay buffers in front of it for the
rest; one more than 25 ps early gets delay buffers alone. Each round decides from the
arrivals at its start, legalizes and estimates the wires once, and the rounds repeat
until no register is outside. The first version estimated the wires after every change
and did not end within 20 minutes; the second moved each register to the nearest early
net, whose arrival left up to 20 delay buffers to add one at a time. Legalization at the
band's density moved some of the new buffers several um, so each round legalizes first.

    port registers: 1419, mean 662.5 ps at SS before alignment
    port registers: round 0, mean 670.7 ps, 115 registers changed
    port registers: round 1, mean 669.2 ps, 75 registers changed
    port registers: round 2, mean 666.9 ps, 0 registers changed
    port registers at slow: mean 666.9 ps, 645.9 to 682.2 ps
    port registers at fast: mean 339.8 ps, 324.5 to 376.0 ps
    port registers: 111 moved to earlier nets, 133 delay buffers

.. list-table::
   :header-rows: 1

   * - Port registers on ``clk`` (1,419)
     - Mean at SS
     - Range at SS
     - Mean at FF
     - Range at FF
   * - Before (tree stage as committed, after repair)
     - 668.4 ps
     - 642.1 to 972.6 ps
     - 339.9 ps
     - 322.5 to 534.6 ps
   * - After (this stage, before repair)
     - 666.9 ps
     - 645.9 to 682.2 ps
     - 339.8 ps
     - 324.5 to 376.0 ps

Global route with the aligned port registers: +4.8 ps setup, +7.0 ps hold, overflow 0,
30,691 cells, 7,577 hold buffers (374 more than before).

Hold buffers at the top
-----------------------

Each of the 7,577 hold buffers of that global route was traced back through buffers to
its source and on to its loads (a diagnostic script on the database, not part of the
flow):

.. list-table::
   :header-rows: 1

   * - Source to load
     - Buffers
   * - Register QN to the next flop's SI (scan links)
     - 4,746
   * - Cluster input ports to registers and logic
     - 2,359
   * - Hub outputs to the top's registers
     - 273
   * - Top logic to registers and logic
     - 141
   * - Banks' outputs to logic
     - 21
   * - Registers to logic
     - 23
   * - Scan ports
     - 12
   * - Memory input ports
     - 1

3,816 of them stand in the band west of the hub and 3,623 east of it, the two places
where the first route left most of its markers. The top's ``clk`` chain is one chain of
6,837 flops, stitched at placement as a serpentine over 10 um bands of the strip, so
that neighbours in the chain hang on different leaves of the tree (508 leaves), with up
to a few tens of ps of skew and the derates on the paths that they do not share. The
scan links need the same hold in ``shift`` mode, where the chain shifts.

The tree stage now stitches that chain again once the tree is built, before its
repair: the flops of one leaf follow one another, and the leaves follow a serpentine
over bands 20 um tall by their centres. The chain keeps its flops (a count check stops
the stage otherwise) and still does not end on a synchronizer's first stage. Tried on
the database of the global route above, the step left 4,409 of the hold buffers without
a load. In the flow it gave:

    scan chain 20: 6837 flops on 508 leaf nets, 71 unloaded buffers removed
    slc_slice 5_groute
    setup worst slack 4.6 ps at SS, tns 0.0 ps
    hold worst slack 2.4 ps at FF, tns 0.0 ps
    cells 26010 (RVT 23599, LVT 2119, SLVT 292), slvt share 1.0% of cells, limit 32%
    buffers 9075 (clock 628, hold 2932), taps 13154, fill 0, decap 0, macros 5
    overflow 0

(The 71 buffers include 12 clock buffers that the port-register step had left without a
register.)

.. list-table::
   :header-rows: 1

   * - Hold buffers at global route
     - Before the new stitch
     - After
   * - Scan links (QN to SI)
     - 4,746
     - 111
   * - Cluster input ports
     - 2,359
     - 2,366
   * - Hub outputs to the top's registers
     - 273
     - 273
   * - Other
     - 199
     - 182
   * - All
     - 7,577
     - 2,932
   * - In the band east of the hub
     - 3,623
     - 67
   * - In the band west of the hub
     - 3,816
     - 2,745

The cell area in the band east of the hub (x 170 to 200 um, y 370 to 470 um) fell from
2,080 to 1,894 um2, and its densest 10 um bin from 76% to 70%. The cluster inputs'
buffers come from their budget (a minimum input delay of 0 from the mean clock arrival at
the port registers, with 10 ps of hold uncertainty and the derates on the capture
clock) and stay.

Detailed route
--------------

The route stage now runs the router to its own end (64 iterations at most) and writes
the marker list at every iteration. On this design each of the first iterations takes
about an hour at 8 threads (12 to 15 GB), so a route to convergence takes several hours.

The copy of the first rebuild (tree stage as before, 30,241 cells) was routed without a
bound until it was stopped for the rebuild below, during its third iteration::

    [INFO DRT-0199]   Number of violations = 14884.
    [INFO DRT-0267] cpu time = 03:08:41, elapsed time = 00:47:39, memory = 12496.16 (MB)
    [INFO DRT-0199]   Number of violations = 1714.
    [INFO DRT-0267] cpu time = 03:53:10, elapsed time = 00:58:54, memory = 13650.48 (MB)
        Completing 90% with 1284 violations.

The markers of its second iteration (1,714) sit at the blocks' edges rather than among
the top's cells:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers after iteration 1
   * - East margin beside the banks and the band (x 199.5 to 205 um)
     - 632
   * - Band east of the hub, among the top's cells
     - 381
   * - Hub's east edge (x 167 to 172 um)
     - 239
   * - Band west of the hub
     - 156
   * - Channels and over the banks
     - 97
   * - West margin
     - 85
   * - East edge of the die (x above 205 um)
     - 67
   * - Over the hub and at its west edge
     - 57

Most of those at the banks' east edges are shorts on M2 to M6 between a top net and the
bank's obstruction (``srcs: inst:u_bank3 net:net1599``, 0.22 um inside the bank's
outline). The nets are the long ones between the band and the ports on the north and
south edges (ring and scan), whose repeaters stand in the 7.7 um east margin, the only
rows beside the banks: for example ``net1599`` runs from ``wire1601`` at (202, 119) um
to the port buffer ``output1102`` at (155, 1) um. Each repeater brings a via stack from
M7 down to M1 beside the bank's edge. Those markers still fell in the third iteration,
and no fix has been tried: keeping the repeaters off the rows next to the banks' edges,
or putting them in the channels, are the candidates.

The rebuild with the port registers aligned and the chain stitched by leaf (26,010
cells) was then routed the same way:

    [INFO DRT-0199]   Number of violations = 15507.
    [INFO DRT-0267] cpu time = 03:18:17, elapsed time = 00:50:57, memory = 12453.86 (MB)

    [INFO DRT-0199]   Number of violations = 1791.
    [INFO DRT-0267] cpu time = 04:00:25, elapsed time = 01:00:41, memory = 13071.16 (MB)

Taking 4,681 cells out of the band did not change the counts (1,791 after iteration 1
against 1,714), which agrees with the markers standing at the blocks' edges: 659 of them
in the east margin, 413 among the cells east of the hub and 256 at the hub's east edge.
The route was stopped during its third iteration for the change below, so the top has no
routed database of this flow, no GDS and no sign-off yet.

The east margin beside the banks
--------------------------------

The repeaters in the east margin beside the banks were counted on the global route of
the rebuild (diagnostic queries on the database): 548 of them, on the data buses between
the hub and the outer banks (196 on ``u_hub/bank_fill_data``, 95 on ``u_bank0/ret_data``,
85 on ``u_bank3/ret_data``), on the north-edge ring inputs (64) and a few others.
Repair places a repeater on the line between driver and load, over an inner bank, and
legalization then takes the nearest rows, the 7.7 um margin.

The placement stage now closes those rows (a placement blockage between the rows' end
caps beside each bank) and, before repair, buffers every net from a block's output to a
load more than 120 um away: the far loads hang on a BUFx12f placed in the channel in
front of the driver's pin, which drives the 190 um crossing on M7 alone. A first try
with the blockage alone stopped in legalization (DPL-0036 on 285 repeaters, which could
not move the 80 um to a channel within the placer's 100 rows); a second, with a
blockage up to the core's edge, failed the row check on the end caps (DPL-0033). With
the crossing buffers, 15 repeaters were left over the banks, on the ring ports' nets
between the north and south edges and the band, and legalization now may move a cell
up to 400 rows in every stage, so that they reach a channel (the tree stage failed on
one such repeater before).

    crossing buffers 1222
    slack setup -0.7 ps, hold 19.6 ps, tns -0.7 ps
    placed cells 20191, area 4228.7 um2, slvt 107 (0.5%)

Against the placement before (21,403 cells, 4,402.8 um2, -1.0 ps), the 1,222 buffers
took the place of 2,434 repeaters.

Through the tree stage and global route (build folder of its own, flow of this change):

    port registers at slow: mean 672.6 ps, 648.8 to 686.4 ps
    port registers at fast: mean 342.9 ps, 328.8 to 360.5 ps
    port registers: 111 moved to earlier nets, 395 delay buffers
    scan chain 20: 6837 flops on 759 leaf nets, 69 unloaded buffers removed
    slc_slice 5_groute
    setup worst slack 4.5 ps at SS, tns 0.0 ps
    hold worst slack 8.1 ps at FF, tns 0.0 ps
    cells 25761 (RVT 23050, LVT 2333, SLVT 378), slvt share 1.5% of cells, limit 32%
    buffers 8826 (clock 632, hold 2957), taps 13154, fill 0, decap 0, macros 5
    overflow 0

This database has not been routed in detail: whether the east margin's markers are gone
is the next run's question. The repair stage after the route (``eco``, new, with the
route's marker nets routed again) has not run either.

The hub's pin edges
-------------------

The top on the partitions' global-route views (runs/ Rebuild on a new machine, A third new
machine) left 135 markers after its fifteenth router iteration. Of the 111 that the
router's report lists with a box, 104 stood at the hub's east edge (x 168.3 to 169.5 um, y
370 to 450 um), most of them shorts of the top's wires on M4 to M6 with the hub's
obstruction at its pins, which end at the edge. Cell area by 10 x 20 um bin on that
database's global route: the band's east side beside the hub 60 to 68%, with 4,783 cells of
the writeback queue in it, against 35 to 62% at the west side's outer edge and 3 to 19% in
its middle. The placement stage now keeps cells off a 2 um band beside the hub's west and
east edges, outside the blocks' 1 um halo and beside the rows' end caps
(``hub_pin_keepout``, commits a514af6 and b295bb4; the first try put 834 end caps in the
band and the placement check stopped, DPL-0004).

With the hub's final views of this session (signed off, ac0c367) the top was built again
from synthesis (flow of b295bb4)::

    place-slc_slice: 166 s
    slack setup -0.4 ps, hold 19.5 ps, tns -0.6 ps
    placed cells 20214, area 4228.8 um2, slvt 175 (0.9%)
    cts-slc_slice: 897 s
    slc_slice 4_cts
    setup worst slack -44.3 ps at SS, tns -93.6 ps
    hold worst slack -8.7 ps at FF, tns -21.8 ps
    cells 23685 (RVT 21228, LVT 2082, SLVT 375), slvt share 1.6% of cells, limit 32%

and its global route stopped on two edges without capacity over ``u_bank1``::

    violation type: Horizontal congestion
        srcs: net:crossing_buffer_1217_net
        comment: capacity:0 usage:1 overflow:1
        bbox = (107.7300, 591.0900) - (108.3000, 591.6600) on Layer -
    (and crossing_buffer_96_net at (107.73, 535.80) um)
    global route: overflow, congested edges by layer: - 2

Over a bank only M7 (vertical) is open to the top, so a net that crosses it must step
sideways in a channel; these two crossing buffers' nets were given their step over the
bank, which the router's 50 congestion iterations did not move.

Two crossing nets
-----------------

Both nets run from a pin at bank 0's lower edge, through a crossing buffer in the channel
above bank 1, to the hub's upper edge: ``crossing_buffer_1217`` at x = 105.73 um to
``u_hub/bank_ret_tag[2]`` at 105.92 um, and ``crossing_buffer_96`` at 104.33 um to
``u_hub/bank_fill_credit[0]`` at 104.77 um, both beside the M7 VSS strap at x = 105.07 to
105.62 um. The global router's grid in ``5_groute-failed.odb`` (M7 capacity and use by
gcell column, read with ``dbGCellGrid``) shows why no column is short: over the whole
height of bank 1 the strap columns 184 and 185 have 0 and 1 free tracks, but columns 180
to 183 and 186 to 188 have 3 free tracks each, and columns 189 and 190, where the two nets
changed column, 1 each. Only 419 M7 guides cross bank 1 at y = 570 um in all. So the
overflow is the router's choice, not a shortage.

Global routes of the same tree-stage database, first route only (4 threads, about 12
minutes each):

- 100 congestion iterations in place of 50: the same two nets, each still changing column
  once over bank 1 (``(107.73, 539.22)`` and ``(107.73, 535.80)`` um).
- Without ``-resistance_aware``: two congested edges again.
- With ``-critical_nets_percentage 0`` (no net gets the timing-critical preference in the
  congestion iterations): ``overflow 0`` in 50 iterations.

The global route stage now routes with no critical nets, at each of its three routes
(commit 81e7050). The stage on the same
tree-stage database, all three routes and the repairs between them (1,853 s)::

    slc_slice 5_groute
    setup worst slack 5.3 ps at SS, tns 0.0 ps
    hold worst slack 8.1 ps at FF, tns 0.0 ps
    cells 24702 (RVT 22183, LVT 2102, SLVT 417), slvt share 1.7% of cells, limit 32%
    buffers 7776 (clock 622, hold 2153), taps 13154, fill 0, decap 0, macros 5
    utilization 86.2%
    overflow 0

Its detailed route (8 threads, no iteration bound, 12.5 to 13.2 GB) left 17,012 markers
after its first iteration (1 h 24 min; the build on the partitions' global-route views
left 16,773) and 1,380 after its second (about 2 h), and its third iteration had not
ended when this was written (891 at 70%). The top
still has no routed database with the partitions' final views, and none of these figures
stands for its sign-off.

A fourth new machine
--------------------

On the next machine the top was built again from synthesis (flow of a0832d2 and its
predecessors of this session, ``make build/slc_slice/5_groute.odb``) once the bank and the
hub had been rebuilt to their final views beside the late change's runs (runs/ Rebuild on
a new machine, A fourth new machine)::

    place-slc_slice: 126 s
    slack setup -0.4 ps, hold 19.5 ps, tns -0.6 ps
    placed cells 20214, area 4228.8 um2, slvt 175 (0.9%)
    cts-slc_slice: 1046 s
    slc_slice 4_cts
    setup worst slack -44.3 ps at SS, tns -93.6 ps
    hold worst slack -8.7 ps at FF, tns -21.8 ps
    cells 23685 (RVT 21228, LVT 2082, SLVT 375)

the figures of the build before (b295bb4, above).

Its global route (2,565 s, beside the late change's route and the hub's sign-off)::

    slc_slice 5_groute
    setup worst slack 5.3 ps at SS, tns 0.0 ps
    hold worst slack 8.1 ps at FF, tns 0.0 ps
    cells 24702 (RVT 22183, LVT 2102, SLVT 417), slvt share 1.7% of cells, limit 32%
    buffers 7776 (clock 622, hold 2153), taps 13154, fill 0, decap 0, macros 5
    overflow 0

the figures of 81e7050 again. The detailed route was not started on this machine: its
first iteration alone took 1 h 24 min before, and the session's time was up. The top has
still no routed database with the partitions' final views.

The band and the channels
-------------------------

Two changes to the top's flow came with the hub's third layout (flow of
6351b43 and e38228d):

- The top is placed, given its tree and routed with the partitions' views of their routed
  trees (``make tree-views-slc_bank``, ``tree-views-slc_hub``: LEF and Liberty at SS and
  FF, one session a corner, from each partition's global-route database), and its repair
  stage and final views use the partitions' final views. The repair stage first checks
  that each implementation LEF is byte for byte the final LEF: the pins are placed at the
  partition's floorplan and the obstructions are the outline. The hub's LEF written from
  its new tree-stage database was the same file as the one that ``build/slc_slice_exp``
  had used, and the bank's tree LEF is the same file as its final LEF. The tree views'
  register clock latencies are 1 to 17 ps above the final ones (bank at SS 361.0 against
  343.9 ps, at FF 218.7 against 211.1 ps; hub 326.5 and 199.5 ps).
- Global route layer adjustments (below).

Where the first iteration's markers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route database of ``build/slc_slice_exp`` (views of the partitions' second
layouts after the throughput change, placement as the present flow) went through the
route stage's script with the router bounded at its first iteration (8 threads, scratch
folder, by hand): 16,574 markers after 1 h 05 min (12.5 GB). By the router's report,
binned by region (script run by hand, outside the repository):

==============================  =======  ==========
Region                          Before   After
==============================  =======  ==========
band east of the hub            6,785    5,667
channel between hub and bank 1  3,075    1,101
channel between bank 2 and hub  1,970    495
band west of the hub            1,944    1,652
other channels and margins      2,528    191
over the blocks                 272      32
all                             16,574   9,138
==============================  =======  ==========

Before the change the commonest kinds, rechecks aside, were shorts on M6 (2,138), end-of-line keep-outs
on M2 (1,191) and M6 (831), and cut spacing on V5 (797). The global router's own grid
(``dbGCellGrid`` capacity and use, read by a scratch script on the same database) had M6
in the four channels at 76 to 84% of its tracks with 51 to 58% of their gcells full, and
M2 in the east band at 66%, while M4 stood at 36 to 43%: the router had been told that M5
to M7 have every track (adjustment 0.0) and M2 to M4 three quarters (0.25). M2 to M6 are
open only outside the blocks, so their adjustments do not touch the capacity over the
blocks, where M7 alone crosses.

The route stage's global route now takes M2 at 0.4 and M3 to M6 at 0.3, M7 still at 0.0
(repair stage the same). On this flow's own tree-stage database (tree views above, first
global route by hand: overflow 0), M6 in the channels came down to 59 to 63% of its
adjusted capacity (41 to 44% of its tracks), and the same bounded route (6 threads,
about 60 minutes) left 9,138 markers, the "After" column above: 1,947 half way against
7,286 before, and the channels and margins nearly clear. Of the rest, 5,667 stand in the
east band, 2,615 of them on M2 and 1,304 on M3: pin access among the cells. The band
holds the writeback queue (4,407 cells and 1,605 um2 of it in the band, with about 4,770
flat gates beside) at 54 to 66% of each 10 x 20 um bin's area, where the middle of the
west band is at 5 to 20%. The queue has to stand beside the hub's east pins and the
slice's east ports, and the hub cannot move west without leaving its 1,224 north and
south pins off the banks' pins, which face them exactly. Spreading the queue (cell
padding, or rows in the east margins beside banks 1 and 2, which the placement closes
now) is the next thing to try; it was not tried.

Two scratch placements (the place stage's script with one change each, on this build's
floorplan, by hand) tried to spread the queue: ``set_placement_padding -instances`` of 4
sites on its 4,787 cells before global placement left every 10 x 20 um bin of the band
within 1 point of the placement without it, and a partial placement blockage over the
east band (``dbBlockage`` with ``setMaxDensity 40``) was stopped by hand after about 20
minutes in the legalization after repair. Neither is in the flow.

A third scratch placement with the global placer's target density at 0.45 in place of
0.55 (both global placements of the stage) put 36 to 51% of each bin's area in the east
band against 41 to 61% at 0.55, the rest of the queue moving into the channels beside the
hub (10 to 25% there), with the same slack (-0.6 ps setup, +19.6 ps hold at placement;
20,251 cells). The flow now places at 0.45 (flow/slc_slice/settings.tcl), and a build of
the top with it was started in a folder of its own (``make
SLICE_BUILD=build/slc_slice_d45``), beside the route at 0.55 in ``build/slc_slice``: its
placement repeated the scratch figures exactly.

Its tree stage (``build/slc_slice_d45``, 4 threads) against the build at 0.55::

    density 0.55   clock target at SS 710.3 ps; port registers at SS 724.3 to 834.5 ps
                   (mean 738.5 ps, six rounds without settling), at FF 368.6 to 465.7 ps
                   setup -33.0 ps at SS, hold -123.1 ps at FF (TNS -1,890.6 ps), 24,469 cells
    density 0.45   clock target at SS 719.2 ps; port registers at SS 695.4 to 752.0 ps
                   (mean 718.3 ps, settled in four rounds), at FF 344.5 to 375.9 ps;
                   28 moved, 129 delay buffers
                   setup -35.9 ps at SS, hold +7.1 ps at FF, 24,624 cells (2,212 hold buffers)

So at 0.45 the port registers lie within 34 ps of their mean at SS (the target is 50 ps)
and the tree stage ends without a hold miss at FF; at 0.55 the worst was the scan data
input of ``u_counters.event_q[4]``. Why the alignment settled was not looked into (its log
still names 260 registers with no earlier net within 40 um). Its global route was running
when this was written.

The route of the build at 0.55 (``build/slc_slice``, flow of e38228d, 8 threads beside the
hub's ECO route) left 10,762 markers after its first iteration (about an hour) and 1,160
after its second (about 66 minutes more), against 17,012 and 1,380 for the build of
81e7050 above. It then settled: 795, 303, 272, 267, 250, 221, 212, 195, 195 and 194
markers after iterations 2 to 11 (34 minutes for the ten), and was stopped with the
machine in its twelfth. Of the 194 in its last marker report, 181 lie between x = 150
and 200 um, around the hub's east edge at x = 168.7 um (104 of them on M6), and 134 of
those name the hub or its obstruction: shorts and spacing between the writeback data
nets (``u_wb_queue.wb_data[...]``, ``wb_hdr``) and ``inst:u_hub``, wires and vias on M4,
M5 and M6 up to 0.5 um inside the hub's outline, where the hub's LEF obstruction covers
everything. The hub's 398 east pins alternate M4 and M6, 7 to the micrometre, so each
must be entered straight from the east on its own layer, through the band that the
writeback queue fills. The ECO stage routes every net named by a marker again from
scratch; whether that or the lower density clears them is open.

Two things stand at that edge (read from the build's global-route database by a scratch
script). The top grid's M5 strap nearest the hub (VDD, x = 168.852 to 169.068 um) runs
the hub's whole height 0.156 um from its edge, so no M5 wire or V4 and V5 cut can stand
in the first 0.4 um beside the pins, and the top's M6 strap pairs begin at the same x,
every 5.4 um: 14 of the hub's 199 east M6 pins lie on a strap's y range and 10 more within
0.15 um of one. The marked nets are mostly not those pins, though: the most marked
(``wb_data[27]``, ``wb_data[201]``, ``wb_data[208]``, 13 to 17 markers each) are M4 and
M6 pins between the straps, whose wires step through the obstruction in M2 to M6 via
stacks 0.2 to 0.5 um inside the edge. In the global router's grid M6 is at 85% of its
adjusted capacity over the east band (42% of its gcells full) and 64% in the first 2 um
beside the edge, M5 at 60% there. Keeping the top's M5 and M6 straps a few micrometres
off the hub's pin edges is the change that this points to; it was not tried.

The build at 0.45 went on in ``build/slc_slice`` (the build at 0.55 was kept as
``build/slc_slice_055``). Its stages to the tree ran in ``build/slc_slice_d45`` with the
committed flow of 9a3b3fd: ``make SLICE_BUILD=build/slc_slice_d45
build/slc_slice_d45/groute.stamp`` rewrote no stamp and ran nothing. The folder was then
renamed, and each stamp whose inputs name the build folder was written again for the new
path in stage order (floorplan, place, tree; their databases touched after each), so that
``make route-slc_slice`` began at the global route.
