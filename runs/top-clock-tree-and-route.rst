Top clock tree and global route
===============================

``make build/slc_slice/5_groute.odb`` takes the placed top through its clock trees
(``flow/slc_slice/cts.tcl``) and global route (``flow/slc_slice/global_route.tcl``), at 4
threads, against the partitions' views from their global route (``make tree-views-LEVEL``).
No top run has reached detailed routing yet. Setup is at SS and hold at FF.

Blocks on the tree
------------------

With the blocks' clock pins on the clock net, the tree builder balanced the registers
against the insertion delay that the blocks' timing views report::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 262 delay buffers
    clock target at SS 1493.6 ps, top registers 1421.4 ps

The stage now takes the blocks' clock pins off the net before the tree is built, feeds
each from a buffer at the clock port by a repeater every 90 um along the west margin's
rows and its channel, and then aligns the top's registers and every block's registers at
SS with delay buffers in front of the shorter branches. The blocks' own latency comes
from their views' sessions (``build/LEVEL/tree/LEVEL_CORNER.latency``). In the last run
(commit 9b0bd8e) the registers of the top and of every block were clocked within 24 ps
of each other at SS and 45 ps at FF:

.. list-table::
   :header-rows: 1

   * - Registers of
     - At SS (ps)
     - At FF (ps)
   * - The top
     - 679.8
     - 343.6
   * - ``u_bank0`` to ``u_bank3``
     - 673.3, 662.8, 667.5, 686.4
     - 363.5, 355.1, 367.1, 388.4
   * - ``u_hub``
     - 673.5
     - 356.7

Faults found on the way
-----------------------

- A hub view written from the placed database, with ideal clocks, put 629 fF on the hub's
  clock pin, which no repeater can drive. The top is now built against views of the
  partitions' global route, with the built tree propagated.
- In the flow's mode ``scan_en`` fell under the 1 ns bound of the clock crossings on its
  way to the ``ring_clk`` registers, at -680 ps. It now has the same ten cycles as its
  paths to the ``clk`` registers, as have the scan data ports, which sign-off times at the
  shift clock.
- The tree builder delayed the ungated registers to match the gated branches, 120 ps late
  at FF, which broke hold at every cluster input. Its delay buffers that clock ungated
  registers alone are taken out while those registers are late.
- Global routing stopped in pin access (``DRT-0073``) on the blocks' clock pins, because
  the blocks sat off the top's routing tracks. Blocks now go on a 0.432 um grid across and
  the hub on a 0.192 um grid up, and the channels stay at most 12 um (11.880, 11.964,
  11.796 and 11.880 um).
- The blocks' abstracts obstruct M1 to M6 only over the extent of their own wires, which
  grows from global to detailed routing. The floorplan now obstructs each block on M1 to
  M6 at the top, but a 0.25 um band at its edges, where its pins are.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree, setup / hold (ps)
     - Hold buffers
     - First global route, setup / hold (ps)
     - Overflow
   * - Commit 2646bf0
     - -5.4 / -91.1
     - 8,947
     - -1052.8 / -478.5
     - 0
   * - Clock wires over 60 um buffered (commit 9b0bd8e)
     - -3.1 / -97.9
     - 7,058
     - -906.8 / -324.5
     - 0
   * - Routed by resistance (commit 04a482e)
     - -3.1 / -97.9
     - 7,058
     - -176.1 / -174.3
     - 0

The first global route leaves long single wires, in the tree and in the data paths::

     1   44.0   35.1  145.3  528.2 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
     2   11.4   26.2  132.0  660.1 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     1    0.9   46.8  492.8 1936.6 v wire2432/Y (BUFx3_ASAP7_75t_L)
     1    0.6   33.1  321.4 2391.0 v wire2425/Y (BUFx3_ASAP7_75t_L)

Nets of several hundred um ran on M3 along the channels and the margins, where the
placement's estimate had assumed M4 and M5. The global route now routes by resistance, so
that such nets climb to M7 over the blocks, and the first global route's setup slack went
from -906.8 to -176.1 ps. The worst paths left run from the counters' event registers,
which sit beside the banks, to their clock gates in the band::

     1   54.5  178.2   52.3 1286.1 v wire2418/Y (BUFx3_ASAP7_75t_L)
     1    0.7   22.3  172.3 1458.5 v wire2417/Y (BUFx3_ASAP7_75t_L)

The repair after that global route had not finished when this record was written, so
the stage's final figures, and a detailed route of the top, are still to come. The top also carries 7,000 to 9,000 hold buffers, most of them on the cluster
and memory inputs, whose capture registers are clocked up to 65 ps after the register
that sets the port budgets.

Fork balance
------------

A listing of every register's clock arrival after the tree of commit 9b0bd8e showed where
the hold buffers came from. The top's own registers spread from 670 to 926 ps at SS and
from 339 to 505 ps at FF::

    group                       registers   SS min / median / max    FF min / median / max
    u_wb_queue, behind gates         4741   670.5 / 682.3 / 697.4    338.6 / 346.9 / 356.3
    u_west, behind gates             1566   693.5 / 706.4 / 833.1    349.6 / 360.3 / 443.1
    u_wb_queue, ungated tree           29   802.3 / 805.0 / 810.1    431.3 / 432.5 / 435.7
    u_counters, event registers         8   908.0 / 917.3 / 926.5    504.0 / 504.4 / 504.7

The tree builder gave the ungated registers a tree of their own, an H-tree of 14 stages
across the whole strip for about 90 registers, and clocked them 120 ps after the
registers behind the clock gates. The alignment moved only the median register, so every
path between the two groups and every port into the ungated ones failed hold at FF.

The stage now balances the tree's forks from the root down, before the alignment: at each
fork, a branch whose registers' median arrival at SS lies more than 8 ps before the
latest branch's gets delay buffers in front of it. The latest median of any branch of at
least 16 registers caps the arrival that a branch is brought to, so that the eight event
registers at the end of long wires delay no other branch. The run of this commit::

    fork balance: 627 forks, branches brought to at most 577.4 ps at SS
    fork balance: 84 delay buffers
    clock alignment: 38 delay buffers
    top registers at slow: 672.9 ps median, 648.2 to 838.6 ps, 2% to 98% 659.6 to 716.3 ps
    top registers at fast: 338.2 ps median, 327.4 to 436.0 ps, 2% to 98% 330.1 to 359.7 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints failing before repair
     - After the tree, setup / hold (ps)
     - Hold buffers
     - Utilization
   * - Commit 9b0bd8e
     - 4,500
     - -3.1 / -97.9
     - 7,058
     - 86.0%
   * - Fork balance
     - 1,909 below 0 ps at either corner (4,280 below the 8 ps margin after setup repair)
     - -3.7 / -107.1
     - 6,747
     - 86.0%

The balance cut the failing hold endpoints by more than half but the hold buffers by 4%
only. Most of those left are the cluster inputs. Their budget's reference register and
their capture registers lie on different branches of a 670 ps tree, so the 5% derates
alone take about 65 ps at SS and 35 ps at FF from a path whose input delay is 0, and
OpenSTA gives an input delay's reference pin no reconvergence credit. The input's hold
margin then has to be built from buffers::

    0.0  592.8 v input external delay           (reference register, early)
    28.2  622.2 v input291/Y (BUFx2_ASAP7_75t_R)
          698.2   clock network delay (propagated), capture register u_west.vic_skid[80]
          -92.4   slack (VIOLATED), SS hold

A shorter tree at the top would shrink that term. The top's latency is set by the banks'
and the hub's own trees (306 to 401 ps at SS) plus the feed along the strip.

Global route after the fork balance
-----------------------------------

The next global route (``make build/slc_slice/5_groute.odb``, commit 0c7eb63) stopped
at its first pass::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global route: overflow, congested edges by layer: - 10000

The run before it, with the same floorplan code, routed without overflow. Between the two,
the bank was routed again with its new grid, so the top's floorplan, placement and tree ran
again against the new bank views (pins unchanged, obstructions 1.2 um lower at the top
edge), and the tree balanced its forks. A second global route of the same tree in a
session of its own, with the layer report and without routing by resistance, gave::

    M3             1101298        288306           26.18%             0 /  3 / 1448
    M5             1084480        183482           16.92%             0 /  2 / 27075
    M7              959544        198840           20.72%             0 /  3 / 151201

Every overflowing edge is vertical, with a capacity of 0, over bank 1 and bank 2, on the
nets between the outer banks and the hub (``bank_ret_data``, ``bank_fill_data``,
``bank_ret_line``, ``bank_cmd_line``). About 630 nets cross each inner bank, and above the
blocks only M7 runs north to south. A count of the supply shapes over 80 x 150 um of each
bank found the same 520 to 540 via stacks from M6 to M9 on each. Only the inner banks are
crossed, so the question is why the router finds no M7 capacity over them at 20% use of
the layer. Three more global routes of the same tree, each in a session of its own with
one thing taken away, narrowed it down:

.. list-table::
   :header-rows: 1

   * - Taken away
     - M3 overflow
     - M5 overflow
     - M7 use / overflow
   * - Nothing
     - 1,448
     - 27,075
     - 20.7% / 151,201
   * - Every supply wire and via
     - 2,024
     - 21,313
     - 21.1% / 155,810
   * - The top's M1 to M6 obstructions over the blocks
     - 120,106
     - 57,890
     - 2.0% / 0
   * - The blocks' obstructions on implant layers
     - 1,448
     - 27,075
     - 20.7% / 151,201
   * - M6 from the top's and the blocks' obstructions
     - 2,311
     - 26,212
     - 20.6% / 150,624

The supply grid is not the cause, and neither is M6 closing M7 off from below. The tree
of commit 9b0bd8e, built again on the placement of that run, reproduced its figures
exactly (-3.1 ps setup, -97.9 ps hold, 7,058 hold buffers), and a global route of it in the
same kind of session overflowed as well (152,641 on M7). The passing run of commit 04a482e
had that same database and differed only in its settings (50 congestion iterations and
routing by resistance, against 10 iterations and none here). Under the flow's settings the
old tree passed and the fork-balanced one failed; under the diagnostic settings both fail.
The top therefore sits at the edge of what the global router resolves over the inner
banks, and a small change in the tree tips it. With the top's own obstructions gone, the router moved
the crossing nets from M7 to M3 and M5, which the blocks' abstracts still obstruct, rather
than use M7: it treats M7 over a block as having no room. The cause inside the global
router had not been found when this record was written, and the top has not reached
detailed routing.

Cause of the M7 overflow: the router's top layer over a block
-------------------------------------------------------------

The global router's resource table gave the first clue. Over the die, M7 had 959,544
units of capacity, against about 2.6 million for its tracks over the whole strip; every
layer from M2 to M7 lost about four fifths of its resources, the share of the strip that
the blocks cover. M7 was therefore taken as blocked over the blocks, like the layers that
their abstracts obstruct. The global router's source (``GlobalRouter::extendObstructions``
and ``layerIsBlocked`` in OpenROAD's ``grt`` module) blocks the top routing layer over a
block whose obstructions reach the layer just below it, since a lone layer over a block
is taken for unusable. The blocks obstruct M1 to M6 and the top routed up to M7, so M7
was closed over every block. That also explains the diagnostic runs above: taking the
top's own M1 to M6 obstructions away did not open M7, and the nets went to M3 and M5.

A diagnostic global route of the same tree (``build/slc_slice/4_cts.odb``, 10 congestion
iterations, no routing by resistance) with M8 named as the router's top signal layer and
given no capacity (``set_global_routing_layer_adjustment M8 1.0``)::

    M7         Vertical      2593629       2593629          0.00%
    M8         Horizontal    3566687             0          100.00%
    ...
    M4              824884        150007           18.19%             3 /  0 / 80
    M6              748370         66148            8.84%             3 /  0 / 88
    M7             2593629        320259           12.35%             0 /  2 / 9946
    Total          7187076        979603           13.63%             6 /  2 / 10114

Total overflow fell from 180,134 to 10,114, all of it still over bank 1 and bank 2. The
edges left overflowing repeat across the bank's width at the pitch of the M9 straps: over
the blocks, the supply via stacks from the blocks' M6 straps to M9 close some M7 columns,
and no horizontal layer is left over a block for a net to change column, so a net must
choose a free column in the channel before it crosses. The flow's global route stage now
names M8 as its top layer with no capacity, checks that no guide uses M8, and routes with
its own settings (50 congestion iterations, by resistance); detailed routing stays on M2
to M7.

Global route with M8 as the router's top layer
----------------------------------------------

``make build/slc_slice/5_groute.odb`` at commit fe6cfa2, on the fork-balanced tree
(``4_cts.odb`` unchanged), 31 minutes at four threads::

    slc_slice 5_groute_initial
    setup worst slack -33.4 ps at SS, tns -1120.5 ps
    hold worst slack -54.6 ps at FF, tns -1394.9 ps
    overflow 0
    ...
    slc_slice 5_groute
    setup worst slack -1.6 ps at SS, tns -1.6 ps
    hold worst slack 5.3 ps at FF, tns 0.0 ps
    cells 27763 (RVT 25222, LVT 2218, SLVT 323), slvt share 1.2% of cells, limit 32%
    buffers 10849 (clock 640, hold 7143), taps 13154, fill 0, decap 0, macros 5
    utilization 86.1%
    overflow 0
    global route: ... guides, 0 on M8

The first route and both incremental routes after repair had no overflow. Repair on the
routed wires added 396 hold buffers (6,747 to 7,143) and 20 slew buffers. The worst setup
path left runs from the ring clock's snapshot index through a chain of 13 load buffers
(about 520 ps) to the snapshot registers; it meets its 1 ns maximum delay with 68 ps to
spare, and the -1.6 ps path is in the core clock.

Transition on the nets between blocks
-------------------------------------

The worst setup path at that global route ran from bank 0's ``ret_line[7]`` straight to
the hub's ``bank_ret_line[7]`` with no cell between them::

     1   68.3  543.7  661.1  992.1 ^ u_bank0/ret_line[7] (slc_bank)
              1147.6  361.6 1353.6 ^ u_hub/bank_ret_line[7] (slc_hub)
                              -1.6   slack (VIOLATED)

The blocks' timing views, written by ``write_timing_model``, carry no transition or
capacitance limit on their pins, and the top's SDC set none, so the repair saw nothing to
mend on the 2,444 nets that join only block pins. A session on that database with a
320 ps limit on the design (the cells' own ``default_max_transition``) listed 1,871 pins
above it, from 2,097 ps on ``u_bank1/scan_in[2]`` and 1,573 ps on the output ports
``mem_wb_hdr[42]`` to ``[55]`` down. The detailed route of that database was stopped in
its first iteration, and the top's SDC now sets ``set_max_transition 320`` on the whole
design, so that the top runs again from its floorplan (commit 16ac6d3).

The top again with the transition limit
---------------------------------------

``make build/slc_slice/5_groute.odb`` at commit 16ac6d3, from synthesis (the SDC is an
input of every top stage); floorplan unchanged (channels 11.880, 11.964, 11.796 and
11.880 um, 4.000:1)::

    place-slc_slice: 110 s
    slack setup 0.1 ps, hold 19.5 ps, tns 0.0 ps
    placed cells 21403, area 4406.0 um2, slvt 75 (0.4%)
    cts-slc_slice: 868 s
    slc_slice 4_cts
    setup worst slack -9.9 ps at SS, tns -12.2 ps
    hold worst slack -107.4 ps at FF, tns -2676.2 ps
    cells 29488 (RVT 27216, LVT 2050, SLVT 222), slvt share 0.8% of cells, limit 32%
    buffers 12573 (clock 640, hold 6786), taps 13154, fill 0, decap 0, macros 5
    groute-slc_slice: 2339 s
    slc_slice 5_groute
    setup worst slack 3.8 ps at SS, tns 0.0 ps
    hold worst slack 2.6 ps at FF, tns 0.0 ps
    cells 30230 (RVT 27933, LVT 2054, SLVT 243), slvt share 0.8% of cells, limit 32%
    buffers 13315 (clock 640, hold 7210), taps 13154, fill 0, decap 0, macros 5
    utilization 86.4%
    overflow 0
    global route: 447890 guides, 0 on M8

The limit added about 1,950 cells at placement (19,452 placed cells before, 21,403 now)
and left 17 pins above it in the stage's electrical report, against 1,871:

* the output ports ``mem_miss_hdr[52]`` to ``[55]`` and ``mem_wb_hdr[42]`` to ``[55]``,
  1,570 to 1,573 ps. The RTL drives them constant; synthesis gave them one ``TIELOx1``
  behind a buffer each, the placement removes synthesis buffers, and the port buffering
  and repair leave the tie cell's net alone, so one tie cell drives 14 ports along the
  strip's edges;
* ``u_core_reset_sync.stage1`` D and SETN and ``u_core_reset_sync.sync_rst_n`` SETN,
  524 ps, on the net from the ``rst_n`` port.

Both are open: one tie cell for each port, placed at the port, and the reset net's
buffering belong in the next run of the placement.

The top with one tie cell for each tied pin
-------------------------------------------

``make build/slc_slice/5_groute.odb`` at commit af3c371, from placement::

    place-slc_slice: 143 s
    placed cells 21423, area 4406.8 um2, slvt 75 (0.4%)
    slc_slice 4_cts
    setup worst slack -9.9 ps at SS, tns -12.2 ps
    hold worst slack -107.4 ps at FF, tns -2676.5 ps
    groute-slc_slice: 2753 s
    slc_slice 5_groute
    setup worst slack 4.3 ps at SS, tns 0.0 ps
    hold worst slack 2.9 ps at FF, tns 0.0 ps
    cells 30223 (RVT 27920, LVT 2057, SLVT 246), slvt share 0.8% of cells, limit 32%
    buffers 13288 (clock 640, hold 7169), taps 13154, fill 0, decap 0, macros 5
    utilization 86.4%
    overflow 0

The stage's electrical report lists no pin over a transition, capacitance or fanout
limit. Detailed routing of this database followed (``make route-slc_slice``, eight
threads).

Detailed route of the top, first iteration only
-----------------------------------------------

The route stage's first run at commit af3c371 was stopped at the end of the session at
90% of its first iteration (9,132 markers at 57 minutes). The flow's make file now bounds
the top's router at iteration 0 (``SLICE_ROUTE_END_ITER``, keyed), so that the first pass
reaches GDS and sign-off; the markers are routed again from there.

``make route-slc_slice`` with the flow of commit 7b2b5e0 (the global route of af3c371), eight threads, beside the
bank's route and the hub's sign-off::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 9132 violations.
    route-slc_slice: 4374 s
    slc_slice 6_route
    setup worst slack -59.5 ps at SS, tns -1323.9 ps
    hold worst slack -17.2 ps at FF, tns -277.5 ps
    cells 30223 (RVT 27920, LVT 2057, SLVT 246), slvt share 0.8% of cells, limit 32%
    buffers 13288 (clock 640, hold 7169), taps 13154, fill 26426, decap 71881, macros 5
    utilization 86.4%
    router markers 13247
    antenna violations 0

The final stage (fill was placed before routing; rename, DEF and SPEF) took 60 s and
reads the same slack. The slack is on the first iteration's wires, with their shorts
extracted, and says little about the converged route.

Where the markers are (``reports/6_route_drc.rpt``, counted in tiles of 20 by 40 um):
3,649 Recheck, 3,012 Short, 2,674 Lef58EolKeepOut, 1,901 Metal Spacing, 1,378 cut
spacing; on M6 3,369, M5 2,236, M2 1,996, M4 1,485, M7 1,448. The densest tiles lie
beside the hub: x 160 to 200 um, y 360 to 480 um (1,649, 1,017, 970, 967, 954 and 728
in the six tiles there), and x 0 to 40 um at the same height (about 300 each). That is
the strip of top logic between the hub and the die's edge, where the hub's 3,502 pins
per edge meet the top's own cells at 86% utilization. The picture of the final database
(``scripts/picture.tcl``, supply grid left out, 0.4 um a pixel) is
``runs/pictures/slc_slice_route.png``.

What follows: the top's GDS merges the partitions' GDS, then the top's full sign-off.
The markers must be routed further (the hub took seven more iterations from 35,368 to
45), which is the next run of the top.

The top's GDS and first full sign-off
-------------------------------------

The top's GDS merges the partitions' present GDS (``make -o build/slc_bank/final.gds -o
build/slc_hub/final.gds build/slc_slice/final.gds``, 26 s): the bank's of the flow of
commit d9375f6, whose rebuild with the present stages was under way and was held back so
that the top's run would read one set of views, and the hub's of commit 7b2b5e0.
``signoff run signoff/slc_slice.toml -j 4 --record`` on it, 1 hour 42 minutes, beside
the bank's ECO::

    PASS  lock, placement, size, design, grid, equiv, parasitics, corners, bench, power,
          coverage, exceptions, constrained, sdc, rtl, gatesim, mutants, goals
    FAIL  structure    5 of 6 items passed
            fail constant_output: 16 constant outputs not listed under [[allow]] ...: mem_miss_hdr[52], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 121 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset_sync.sync_rst_n (ring_clk), ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst wire4905/A 0.3631 ns (at most 0.32), wire4890/A 0.3576 ns (at most 0.32)
    FAIL  slack        27 of 36 items passed
            fail setup/func/SS: -0.12045 ns (at least 0), scan_in[10] to u_bank1/scan_in[2]; 65 of 16842 endpoints miss, by 1.043 ns in all
            fail output_setup/func/SS: -0.25533 ns (at least 0), u_hub/scan_out[3] to scan_out[3]; 13 of 687 endpoints miss, by 2.385 ns in all
            fail hold/func/SS: -0.028529 ns (at least 0), u_wb_queue.complete[6]$_SDFF_PN0_/QN to u_miss_queue.g_entry[3].miss_q[8]$_DFF_P_/SI; 14 of 16842 endpoints miss, by 0.1601 ns in all
            fail hold/func/FF: -0.032092 ns (at least 0), u_bank0/ecc_uncorrected to u_counters.event_q[4]$_SDFF_PN0_/D; 31 of 16842 endpoints miss, by 0.3123 ns in all
    FAIL  macros       10 of 11 items passed
            fail lef/slc_bank: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.28658 ns (at most 0.05), u_counters.event_q[0]$_SDFF_PN0_/CLK at 0.9072, mean 0.6206; 63 of 1418 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2784 % (at most 2.5), 29.9 mV at u_bank0 (104.28, 745.017)
            fail drop/VSS: 8.7454 % (at most 2.5), 61.2 mV at wire2305 (84.024, 350.46)
    FAIL  routing      4 of 42 items passed
            fail shorts: 1516 shorts: net5509 to net6936 on M2 at 3.807 396.135 um, ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 378 shorts: cl_req_hdr[6] to cl_vic_last, ...
    FAIL  drc          3 of 25 items passed
    FAIL  levels       1 of 2 items passed
            fail slc_hub: build/signoff/slc_hub/report.json says FAIL
    SIGNOFF FAIL slc_slice (not signed off): 18 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the run (report.json): 30,223 placed cells at the top and 124,510 at all
levels, 86.4% utilization, power 304.4 mW (296.7 mW of it in the blocks, each counted
with its own run), clock latency 621 ps at SS, skew 319 ps, clock slew 41.9 ps, 3,938
drc findings, 8,805 router violations in the checker; setup in ``shift`` +94.6 ps at SS.

What each failure comes from, as far as it was traced:

* ``structure`` and ``crossings`` were configuration: the top had no ``[[crossing]]``
  entry and no allowance for the header bits that the specification fixes. Both are now
  in ``signoff/slc_slice.toml`` (two resets, five synchronisers, three transfers
  qualified by them, the hub's constant header bit into the writeback queue; and the
  miss and writeback headers' fixed bits, ``mem_wb_hdr[54]`` among them, since the op is
  5 or 6). ``signoff run ... --only structure,crossings`` on the same database then
  passed both (7 of 7 and 9 of 9 items).
* ``routing``, ``lvs`` and much of ``drc``: the route's single iteration.
* ``slack``: the scan data ports, which the flow times over ten cycles and sign-off's
  ``func`` mode at one cycle with 40% budgets; and hold, repaired on the blocks' views
  from global route and estimated wires, with no repair after the route.
* ``clocks``: the top's registers are clocked from 633 to 967 ps at SS (``make targets``).
* ``electrical``: long wires of the unfinished route, with no repair after it.
* ``macros``: the top was placed with the bank's view from its global route (obstructions
  to y 164.183 um) and is signed off with the final view (to 165.407 um).
* ``ir``: the top's grid; see the run record of the targets.
* ``levels``: the hub's own run is a FAIL.

Each is a row in ``signoff/pending``. The run's figures went to runs/signoff.csv.

Supply grid
-----------

The first sign-off read 61.2 mV of drop on VSS (8.75%) at (84.0, 350.5) um and 29.9 mV on
VDD (4.28%) at ``u_bank0``, against 2.5% at the top. To find the cause without a new
route, the top's grid was built again on the routed top database (``pdngen -ripup``,
``pdngen -reset`` and a variant of ``flow/slc_slice/pdn.tcl``), and a copy of sign-off's
own drop scripts from that run (its ``ir/VDD.tcl`` and ``ir/VSS.tcl``, with the same
instance powers and bump points, pointed at the rebuilt database) was run on it. These
are diagnostic runs, not sign-off; the copies are not part of the project. The unchanged
grid gave back the sign-off figures exactly (61.2 mV VSS at ``wire2305``, 29.9 mV VDD at
``u_bank0``).

The worst VSS points lay in the channel rows next to the hub, on the rail one row from a
block's edge. A query of the grid showed why: in the hub's x range the top grid's M5
straps in the channel between bank 2 and the hub ran from y 350.977 um (VSS) and
350.707 um (VDD), while the lowest channel row's VSS rail lies at 350.46 um; beside the
hub, where nothing interrupts them, the same straps reach 350.437 um. So that rail (and
the one below bank 1 at 484.38 um) met no strap over 128 um and was fed along its 18 nm
M1 and M2 rails from the strips beside the hub. The strap ends follow the macro grid's
1 um halo, one rail short of the block's edge.

+-------------------------------------------------+---------------+---------------+
| Grid variant (same routed layout)               | VDD worst     | VSS worst     |
+=================================================+===============+===============+
| as built                                        | 29.9 mV       | 61.2 mV       |
|                                                 | ``u_bank0``   | channel row   |
+-------------------------------------------------+---------------+---------------+
| macro grid without halo                         | 29.9 mV       | 28.0 mV       |
|                                                 | ``u_bank0``   | ``u_bank3``   |
+-------------------------------------------------+---------------+---------------+

With no halo on the macro grid the straps reach the rail (350.437 to 360.203 um) and the
channel rows' drop falls below the blocks'. The top's grid now has no halo on its macro
grid (the blocks keep their 1 um placement halo). The remaining drop, 28 to 30 mV at the
blocks' own nodes on both rails, is over the 17.5 mV limit and is open: the blocks' M6
straps reach the M9 mesh only through stacked vias at the crossings with M9, and M8 has
straps only in the channels.

Three further variants put M8 straps over each block in a grid of its own, joined to
the blocks' M6 straps (``add_pdn_connect -layers {M6 M8}``), and widened M8 and M9 to
2 um. They read 20.9 to 23.3 mV on VDD and 17.5 to 21.7 mV on VSS, but a count of the
vias over bank 3 showed that they had no via between M6 and M7 over the block at all:
M6 and M8 run in the same direction, pdngen placed no stack between them, and the
variants had dropped the M6 to M9 stacks. Their figures do not describe a connected
grid and were set aside.

The first sign-off's grid findings were then traced with the kit's own deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on a layout of the grid alone: the trial
top's floorplan database (grid, taps and pins; blocks as empty cells), streamed with the
top's KLayout technology and clipped to three windows (0-60 x 340-400 um beside the hub,
150-208 x 570-620 um over bank 1, 60-160 x 470-490 um in the channel above the hub);
18 minutes a run. The deck's full run on the whole grid layout had not ended after
20 minutes in one enclosure check and was stopped. In the windows the grid as built
gave 203 M7.W.2 (M7 wider than 640 nm) and 79 M6.W.2 (M6 taller than 640 nm). The
shapes are the via pads of the stacks: ``via6_7_1600_288`` leaves an M7 pad 1.54 um wide
where a block's M6 strap crosses an M9 strap, and the M5 to M8 stacks in the channels
leave an M6 pad 0.054 x 1.536 um under each 1.6 um M8 strap.

+-----------------------------------------------------------+-----------+-----------+------------------+
| Grid variant (IR on the routed top; DRC on the windows)   | VDD worst | VSS worst | M7.W.2 / M6.W.2  |
+===========================================================+===========+===========+==================+
| as built                                                  | 29.9 mV   | 61.2 mV   | 203 / 79         |
+-----------------------------------------------------------+-----------+-----------+------------------+
| no halo; stacks at most 4 columns (M6 to M9) and 4 rows   | 34.0 mV   | 29.8 mV   | 0 / 0            |
| (M5 to M8)                                                |           |           |                  |
+-----------------------------------------------------------+-----------+-----------+------------------+
| no halo; M7 and M8 straps over each block (M6-M7-M8-M9    | 16.7 mV   | 17.9 mV   | not run          |
| mesh); full M5 to M8 stacks                               |           |           |                  |
+-----------------------------------------------------------+-----------+-----------+------------------+
| the same with M5 to M8 stacks of at most 4 rows           | 17.0 mV   | 18.9 mV   | not run          |
+-----------------------------------------------------------+-----------+-----------+------------------+
| the same with 0.216 um M5 straps (committed)              | 16.7 mV   | 17.0 mV   | 0 / 0            |
+-----------------------------------------------------------+-----------+-----------+------------------+

The limit is 17.5 mV (2.5% of 0.7 V). In the mesh variants the worst VDD point is
``u_bank0``'s node and the worst VSS point the clock root ``clkbuf_0_clk`` in the channel
above the hub. A count of the vias over bank 3 in the mesh variant showed 720 M6 to M7
arrays (0.544 x 0.288 um, 4 x 7 cuts), 480 M7 to M8 and 501 M8 to M9 on VDD: connected.
In the committed grid's windows the deck found no V6 spacing and no V8 finding either;
the windows' other findings are the auxiliary via-width rules (\*.AUX.2), as many as with
the grid as built (the first sign-off's violations file lists them by the ten thousand,
against its count of 3,938 findings in the top's own shapes; how sign-off sorts them was
not read), and taps cut at the windows' edges. The committed grid is ``flow/slc_slice/pdn.tcl``
of this record's commit; the top has not yet been placed and routed with it, and the
M7 straps over the blocks take about a sixth of M7's tracks there.

Trial of the top with the scan ports at one cycle
-------------------------------------------------

The flow's SDC no longer times the top's scan data ports over ten cycles: it gives them
the core period and their 40% port budgets, as sign-off's ``func`` mode does (the first
sign-off missed setup there by 120.5 ps at the inputs and 255.3 ps at the outputs). A
trial of the top in a build folder of its own (``make SLICE_BUILD=build/slc_slice_trial``
with the flow of commit 646882c, the partitions' views of their present final
databases: the bank's as signed off, the hub's from its route without ECO) went from
synthesis to global route, 4 threads:

    floorplan-slc_slice: 69 s
    place-slc_slice: 91 s
    cts-slc_slice: 612 s
    groute-slc_slice: 1594 s
    slc_slice 5_groute
    setup worst slack 5.5 ps at SS, tns 0.0 ps
    hold worst slack 3.9 ps at FF, tns 0.0 ps
    cells 30318 (RVT 27933, LVT 2071, SLVT 314), slvt share 1.0% of cells, limit 32%
    overflow 0

Against the first full pass (+4.3 ps, +2.9 ps, 30,223 cells, overflow 0) the scan paths
cost 95 cells and no slack at global route. The tree stage put the top's registers at
629.6 to 820.1 ps at SS (2% to 98%: 641.0 to 697.8 ps); sign-off's port skew limit is
50 ps from the mean of the port registers, so the late tail is still open. The trial was
not routed further: the top is built again in its own folder once the partitions' ECOs
have written their final views.
