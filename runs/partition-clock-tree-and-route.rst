Partition clock tree and routing
================================

``make final-slc_bank`` and ``make final-slc_hub`` take each partition from its placed
database through the clock tree (``flow/common/cts.tcl``), global route and repair,
decap, filler and detailed route, the timing ECO on the routed database
(``flow/common/eco.tcl``) and the final views. Stages run at 4 threads, detailed routing
and the ECO at 8. Setup is at SS and hold at FF, with the SDC's derates and uncertainty.

Bank, first route
-----------------

The first full route of the bank (clock tree of commit bc3f268, 4 threads, 100 minutes of
detailed routing) ended with the summary::

    slc_bank 9_route
    setup worst slack -24.4 ps at SS, tns -59.0 ps
    hold worst slack -49.3 ps at FF, tns -1730.4 ps
    router markers 0

Sign-off on it (``build/signoff/slc_bank-full``) passed every function, logic, layout and
deck check but failed slack, clocks, electrical and ir::

    fail port_skew/func/SS/clk: 0.065506 ns (at most 0.05), u_ages.write_set[3]$_DFFE_PP_/CLK at 0.3867, mean 0.3212
    fail slew/func/SS: 18 pins over; worst place6899/A 0.3906 ns (at most 0.32)
    fail drop/VDD: 0.827 % (at most 0.5), 5.79 mV at clkbuf_sram_leaf_3 (77.382, 163.89)

The port registers were late because the tree builder balances the ungated registers
against the clock gates' branches with delay buffers in series. The clock tree stage now
takes those buffers out one at a time while the registers behind them are later than the
median register by more than half a buffer delay. The slew misses were on nets that the
routed wires made longer than the estimate, so slew and capacitance are now repaired with
a fifth to spare. The SRAM clock buffer in the top row lay beyond the last M6 strap, so
SRAM clock buffers now stay 5 um below the core's top edge.

Bank, second route
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - Clock tree (commit e0732ee)
     - -5.3
     - -19.7
     - 25,840
     - before the global route's repair
   * - Global route
     - +3.4
     - +7.1
     - 26,202
     - overflow 0
   * - Detailed route
     - -2.6
     - -4.9
     - 26,202
     - 0 router markers, 68 minutes at 8 threads

Sign-off on the routed database before the ECO (``build/signoff/slc_bank``) agreed with the
flow's figures::

    fail setup/func/SS: -0.002639 ns (at least 0), u_data.read_group_q$_DFFE_PP_/QN to u_data.raw_syndrome[16]$_DFF_P_/D; 2 of 11382 endpoints miss
    fail hold/func/FF: -0.004902 ns (at least 0), u_fill.g_slot[0].g_half[1].data[97]$_DFF_P_/QN to u_data.g_group[0].g_macro[2].u_data.u_macro/wd_in[97]; 43 of 11382 endpoints miss
    fail drop/VDD: 0.64557 % (at most 0.5), 4.52 mV at clkbuf_sram_leaf_2 (69.012, 159.03)

Clocks and electrical passed. The drop is local to the SRAM clock buffers at the pins of
the data SRAMs, in the 14 um channels between SRAM columns: 19 pins of 95,801 are below
the limit, all beside ``clkbuf_sram_leaf_2`` and ``clkbuf_sram_leaf_3``. Each of these
BUFx12f buffers draws 20 uW against 11 uW for a register leaf buffer, because it drives the
SRAM's 25 fF clock pin. Along the same channel, away from them, the drop is 0.5 to 1 mV.

Bank, ECO and sign-off
----------------------

The ECO stage (``make eco-slc_bank``, ``flow/common/eco.tcl`` of commit 4b03c63) read the
routed SPEF, took out filler and decap, repaired hold at FF with 5 ps to spare and setup at
SS with 3 ps, legalized the new cells with every other cell held, and routed again::

    eco: 166 cells added, 2 resized, 0 moved
    slc_bank 9_eco
    setup worst slack 12.0 ps at SS, tns 0.0 ps
    hold worst slack 0.2 ps at FF, tns 0.0 ps
    router markers 0

Its detailed route took 55 minutes at 8 threads, about as long as the first route, because
every decap cell had been taken out and placed again, and the router had to check every
wire beside their M1 shapes once more. The stage now puts each filler and decap cell back
where no new or moved cell stands, and keeps a database that already meets timing as it
is. That version has not run yet.

The full sign-off run on the final database passed 26 checks, slack 36 of 36 items
among them, and failed ir alone. The run that wrote runs/signoff.csv (``--record``, with
the pending rows in place) ended::

    SIGNOFF OPEN slc_bank (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and its ir items read::

    fail drop/VDD: 0.64571 % (at most 0.5), 4.52 mV at clkbuf_sram_leaf_2 (69.012, 159.03)
    fail drop/VSS: 0.614 % (at most 0.5), 4.3 mV at clkbuf_sram_leaf_2 (69.012, 159.3)

Both rows stand in signoff/pending. The drop is local to the SRAM clock buffers in the
channels between SRAM columns. A count of the VDD vias in the final database shows why:
the channel between data SRAMs 2 and 3 (66.3 to 80.1 um across, 80 to 164 um up) holds
156 M2 to M5 via stacks, one for each rail, against 148 in a 12 x 40 um patch of the core,
so its rails have about a third of the core's via density. A denser grid in the channels
means a new run of the bank from its power grid.

Bank, third route: M5 straps at half pitch
-------------------------------------------

A listing of the power grid in the channel between data SRAMs 2 and 3 showed one VDD
via stack on each cell rail, at the single M5 strap that lies outside both SRAMs' 2.16 um
grid halos (x = 72.85 um). The straps at 67.39 and 78.19 um cross the channel but stop
short of the rails' vias inside the halos, so a cell at the channel's edge was 4.4 um of
M1 and M2 rail from its via stack. The bank's M5 straps now stand at 2.7 um
(``m5_strap_pitch`` in ``flow/slc_bank/settings.tcl``, read by ``flow/common/pdn.tcl``;
the hub's grid is unchanged, and its power grid database came out byte for byte the
same). Each rail in that channel now has stacks at 70.10, 72.80 and 75.50 um.

The bank was run again from its floorplan (commit 0c7eb63):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Run
   * - Clock tree
     - -5.3
     - -19.7
     - 25,840
     - 155 s
   * - Global route
     - +3.5
     - +7.3
     - 26,369
     - 470 s, no overflow
   * - Detailed route
     - +9.2
     - -11.7 (TNS -262.5)
     - 26,369
     - 80 minutes at 8 threads beside two other runs, 0 markers
   * - ECO and final
     - +9.6
     - -0.1 (TNS -0.1)
     - 26,571
     - 62 minutes, 202 cells added, 404 nets routed again, 0 markers

The first router iteration found 9,272 markers against 7,854 with the old grid, and the
route still ended clean.

The ECO stage of commit 0b2bded stopped in legalization on its first run::

    FILL_ECO_0_112 (DECAPx10_ASAP7_75t_R) overlaps FILL_0_112 (DECAPx10_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The filler placer ignores filler that is already placed, so it filled every gap again on
top of the cells that the stage had put back. The stage now fills the rows anew after the
repair, as in commit 4b03c63, and still keeps a database that already meets timing.

The flow's last figure, -0.1 ps of hold at FF, is one endpoint. Sign-off's own extraction
passed slack at every mode and corner (36 of 36 items), and the drop fell from 0.646% to
0.250% of the supply::

    PASS  ir           2 of 2 items passed, 828 s
    PASS  slack        36 of 36 items passed, 274 s

The pending rows of the drop were removed.

Hub
---

The hub's first clock tree missed setup by 197 ps::

    slc_hub 7_cts
    setup worst slack -196.9 ps at SS, tns -5861.2 ps

All 200 failing endpoints were inputs: 41 clock gates' enables and 158 flops, from
``rsp_ready``, ``bank_ret_valid``, ``bank_ret_tag``, ``bank_ret_kind``, ``vic_valid`` and
``vic_last``. The tree clocks a gate about 240 ps ahead of the registers behind it, so the
35% that the port budget left inside the hub was gone before the enable logic. Each of
these inputs leaves a flop in a bank or the west station, so the hub's inputs from the
banks and the west station now take 65% of the period inside (Specification, section
Budgets). The next run (commit 67d9254):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - Clock tree
     - -0.6
     - -3.0
     - 48,747
     - 69.3%
   * - Global route
     - -12.4
     - +3.6
     - 49,417
     - 69.7%, overflow 0

The hub's detailed route (8 threads, started with the global route above) was still
running when this record was written, three hours and twenty minutes in. The router's
marker count after each iteration was 35,368, 8,329, 6,807, 637, 195, 131, 69, 45 and 45.
The bank's first iteration left 7,854 markers, so the hub's 69.7% utilization, against the
bank's 59.6%, is the likely cause of the slow convergence. The hub's ECO, final views and
sign-off have not run.

That run was stopped at the end of its session. The same route was started again from the
same global route database (commit 0b2bded, 8 threads, beside the bank's third route and
the top's runs). It repeated the first run exactly through the ninth iteration, as a run
at a fixed thread count must, and then went on::

    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0195] Start 11th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 10.

The markers fell only in the stubborn-tile iterations, which run on every thread; the
guide-tile iterations between them run on one thread for about 15 minutes each and
change nothing. After that the count stayed at 10, 10, 9, 9, 9 and 9 through the 17th
iteration, five and a half hours in, when this record was written. The bank's detailed routes took 1 to 1.3 hours, and its ECO
stage, which routes again, took as long as its first route, so at the hub's size an ECO
that needs the router costs about as much as this route. The hub's ECO, final views and
sign-off have not run.


That second run reached 4 markers in its 19th iteration (16 minutes, all threads) and 21
iterations in all before its session ended, with no database written::

    Viol/Layer          M4     V4     M5     M6
    CutSpcTbl            0      1      0      0
    Metal Spacing        1      0      1      1

Hub route with a bound, and the first hub ECO
---------------------------------------------

To take the hub to GDS and sign-off in a session, the route and ECO stages now take an
optional bound on the router's iterations for each partition (``slc_hub_ROUTE_END_ITER``
and ``slc_hub_ECO_END_ITER`` in the flow's make file, part of each stage's key), write the
marker list at every iteration, and go on with their markers when bounded (commit
fe6cfa2). The bound counts from 0 and includes the iteration it names: with a bound of 7
the router ran iterations 0 to 7. ``make route-slc_hub`` (8 threads, same global route
database) repeated the earlier runs' counts exactly (35,368 ... 69, 45) and wrote its
database after about two and a half hours::

    route: 45 router markers and 0 antenna violations left after the bounded iterations
    slc_hub 9_route
    setup worst slack -38.6 ps at SS, tns -2490.3 ps
    hold worst slack -9.0 ps at FF, tns -10.3 ps
    cells 49417 (RVT 42287, LVT 6549, SLVT 581), slvt share 1.2% of cells, limit 32%
    buffers 12590 (clock 1599, hold 3447), taps 1952, fill 35568, decap 22072, macros 1
    utilization 69.7%

Setup on the extracted wires is 26 ps worse than at global route. The worst path runs
from the eviction buffer's ``wb_valid`` through three placement buffers (a BUFx2 at the
end drives 8 loads in 155 ps) to ``wb_data[225]``, clocked behind the beat clock gate.

The ECO stage (``make eco-slc_hub``, router bound 0) repaired the timing on the extracted
wires::

    eco: the routed database has 45 router markers and 0 antenna violations
    final |       0 |      36 |  ...  |   5.028 |   0.000 | (hold)
    final |       0 |     146 |  ...  |    2.460 |   -11163.4 | ... (setup)
    eco: 36 cells added, 142 resized, 0 moved
    eco: 478 nets to route again

and then its router stopped 14 minutes into the first iteration::

    [ERROR DRT-1231] Pin u_response.g_slot\[5\].first_q\[210\]$_DFF_P_/SE does not have access point

The pin's net was not among those unrouted. The stage takes every filler out and fills
the rows anew after the new cells are placed, so the cells beside a new or resized cell
can get a different filler or decap next to them, and an old wire's access to their pins
no longer holds. The stage now routes again the nets of every cell within 2 um of a
changed cell, in its row and the rows beside it (commit of this record), and was run
again.

The second ECO run routes 6,591 nets again (478 whose pins changed and 6,113 of the
neighbours'). The picture of the bounded route's database (``scripts/picture.tcl`` on
``build/slc_hub/9_route.odb``, supply grid left out) is ``runs/pictures/slc_hub_route.png``.

The second ECO run stopped in the same place, on the same pin, with its neighbours' nets
unrouted as well::

    eco: 6113 nets of neighbours to route again, 6591 in all
    [ERROR DRT-1231] Pin u_response.g_slot\[5\].first_q\[210\]$_DFF_P_/SE does not have access point

So the pin itself has no access point in the ECO's layout, whatever its wire: the cells or
filler placed beside that flop by the ECO close every access point of its SE pin. The
cause had not been found when this record was written. The flow's make file can now pass
a partition's routed database on unchanged (``slc_hub_ECO_SKIP``, part of the stage's
key), and the hub's first pass to GDS and sign-off goes without the ECO, with the route's
45 markers and its -38.6 ps.

A diagnostic session replayed the ECO stage up to its fill (same repair: 36 hold buffers,
146 resized cells, +2.46 ps setup) and listed every cell within 2 um of the flop
``u_response.g_slot[5].first_q[210]``, in its row and the rows beside it, before and after:
the same masters at the same places, only the filler renamed (``FILL_`` to ``FILL_ECO_``).
No new, resized or moved cell stands near it, so its SE pin's net was unrouted in neither
run. The sign-off tool's closing help (``signoff help closing``, section "asap7, at 20,000
cells and more") describes the same stop on nets that an ECO did not touch, cured by destroying those nets' wires too; that is the next step (the pin's net
found from the router's message, its wire destroyed, and the router run again), and it
has not been tried.

First sign-off of the hub
-------------------------

``signoff run signoff/slc_hub.toml -j 4 --record`` on the hub's final database of the
bounded route (flow of commit b70a5bf, the ECO skipped by the make file's setting),
50 minutes::

    FAIL  structure    2 of 6 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 9 shorts: _09624_ to net7729, _15304_ to _15599_, ...
    FAIL  equiv        5 of 7 items passed
            fail outputs: 182 of 1866 outputs differ from the synthesised netlist: bank_fill_data[2], ...
            fail loops: only in the final netlist: the loop through bank_fill_data[2], ...
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.038592 ns (at least 0), u_evict.wb_valid$_SDFFE_PN0P_/QN to u_evict.wb_data[225]$_DFF_P_/D; 190 of 27139 endpoints miss, by 2.366 ns in all
            fail output_setup/func/SS: -0.016562 ns (at least 0), u_response.rsp_data[57]$_DFF_P_/QN to rsp_data[57]; 14 of 1854 endpoints miss, by 0.1113 ns in all
            fail hold/func/FF: -0.008287 ns (at least 0), bank_ret_data[995] to u_response.g_slot[4].first_q[227]$_DFF_P_/D; 2 of 27139 endpoints miss, by 0.009612 ns in all
    FAIL  routing      4 of 16 items passed
    FAIL  rtl          4 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL slc_hub (not signed off): 21 passed; failed: equiv, rtl, structure, routing, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run (report.json): static IR drop 0.376% (2.63 mV), drc 0 violations,
router checker 27 markers, clock arrival 348 ps at SS and 205 ps at FF, skew 87 ps,
power 17.3 mW, utilization 69.7%, wire 575,992 um.

What the failures come from:

* ``structure`` (loop, drivers), ``equiv`` and ``rtl`` (outputs, loops): 91 output nets
  of ``bank_fill_data``. One signal drives several output ports; the port buffering left
  the signal's net with one port's name while that port hangs on its own output buffer's
  net, and the netlist written from the database joins the two under the port's name
  (``assign bank_fill_data[99] = \bank_fill_data[99]10433 ;`` beside the inverter that
  drives ``bank_fill_data[99]``). The database itself has one driver on each net. The
  final stage now renames such nets (``flow/common/port_names.tcl``); on this database it
  renamed 91 and left each port one driver. The ``rtl`` check's 821 registers whose next
  state differs are read again after that fix; they have not been looked at one by one.
* ``structure`` (constant_output, unread_input): 16 header and status bits that the
  specification fixes (the miss header's op, the writeback header's id and op bit 3,
  status bit 15) and 14 that it leaves unread (the request's op, the victim's id). They
  are now listed under ``[[allow]]`` with those reasons.
* ``routing`` and ``lvs``: the route's 45 markers. They cluster at x 72 to 78 um, y 15 to
  16 um, where the root nets of the tracker entries' gated clocks
  (``clknet_0_u_tracker.g_entry[N].entry_clk``) meet; the global route's one congested
  edge was at the same place (72.4, 14.8 um). That corner is the likely reason for the
  router's slow convergence.
* ``slack``: the bounded route without the ECO.

Second sign-off of the hub
--------------------------

The hub's final stage and views were made again with the rename (flow of commit 7b2b5e0,
the same routed database), and ``signoff run signoff/slc_hub.toml -j 4 --record`` was run
on them, 47 minutes::

    PASS  structure    7 of 7 items passed
            note: constant outputs that are listed: 16
            note: unread inputs that are listed: 14
    FAIL  lvs          6 of 7 items passed
            fail shorts: 9 shorts: _09624_ to net7729, _15304_ to _15599_, _14972_ to net11578, _14965_ to _15598_ to net7736, _15626_ to net5739 and 4 more
    PASS  equiv        6 of 6 items passed
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.038592 ns (at least 0), u_evict.wb_valid$_SDFFE_PN0P_/QN to u_evict.wb_data[225]$_DFF_P_/D; 190 of 27139 endpoints miss, by 2.366 ns in all
            fail output_setup/func/SS: -0.016562 ns (at least 0), u_response.rsp_data[57]$_DFF_P_/QN to rsp_data[57]; 14 of 1854 endpoints miss, by 0.1113 ns in all
            fail hold/func/FF: -0.008287 ns (at least 0), bank_ret_data[995] to u_response.g_slot[4].first_q[227]$_DFF_P_/D; 2 of 27139 endpoints miss, by 0.009612 ns in all
            fail hold/shift/FF: -0.008287 ns (at least 0), bank_ret_data[995] to u_response.g_slot[4].first_q[227]$_DFF_P_/D; 2 of 27139 endpoints miss, by 0.009612 ns in all
    FAIL  routing      4 of 16 items passed
            fail rules/Short/M2: 8 in .../routing/violations.txt: _09624_ and net7729 at 72.495 15.273 um, _10006_ and _14776_ at 73.071 14.931 um, _14965_ and _15598_ at 72.945 15.579 um and 5 more
            fail rules/Short/M6: 1 in .../routing/violations.txt: clknet_0_u_tracker.g_entry[2].entry_clk and clknet_0_u_tracker.g_entry[3].entry_clk at 73.044 15.632 um
            fail shorts: 12 shorts: _09624_ to net7729 on M2 at 72.405 15.273 um, ...
    PASS  rtl          6 of 6 items passed
    PASS  ir, drc, gatesim, mutants, bench, coverage, exceptions, clocks, constrained, sdc
    SIGNOFF FAIL slc_hub (not signed off): 24 passed; failed: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rename cleared ``structure``, ``equiv`` and ``rtl``: the 821 registers of the first
run came from the joined nets. What is left is physical: every routing and lvs finding
lies between x 71.7 and 78.3 um and y 14.9 and 16.5 um; and the slack of the route
without its ECO. The figures recorded in runs/signoff.csv are the same as the first run's.

A query of the final database (``getNonDefaultRule`` and the driver of each
``clknet_0_u_tracker.g_entry[N].entry_clk``) shows what stands there. The tracker has 13
entries, each with its own clock gate; the gates sit at x 61.7 to 75.6 um, y 26.2 to
28.9 um, but the tree builder put the root buffer of each entry's tree, a BUFx12f, at
x 77.7 to 82.8 um, y 14.6 to 16.5 um: thirteen of the widest buffers within about 5 by
2 um, each driving four sinks over a net with its own double-spacing rule (CTS_NDR_2 to
CTS_NDR_14), next to the markers. Each root drives four leaf buffers, also BUFx12f, and
the four leaves of every entry lie between x 65 and 92 um and y 7 and 22 um (12 to 21
registers each): the thirteen entries' registers share one region of about 25 by 15 um,
and the tree builder put each root at the centre of its leaves, which is the same place
for every entry. So 65 of the widest buffers and about 800 registers are clocked from
one small region, with 13 nets from the gates 12 um above running into it. Changing
that (a tree per gate with fewer levels, roots spread or placed at their gates, or the
entries' registers kept apart) needs the hub's clock tree and route again (about four
hours); it is listed as open, and was not tried.


ECO router retries
------------------

With the flow of commit fedfaf6 the ECO stage caught the router's stop on a pin without
access point (DRT-1231; the error that reaches Tcl carries only its code, so the router's
messages were also written to ``reports/9_eco_route.log`` by ``tee`` and the pin read from
there), destroyed the wires of every net on that pin's cell and the cells within 2 um,
and called ``detailed_route`` again in the same session, at most four times. The bank was
being rebuilt with the present route and ECO stages at the same time (its route: 3,968 s,
0 markers, +9.2 ps setup, -11.7 ps hold on extracted wires), and both partitions ran the
new ECO stage, eight threads each.

Hub (the neighbours' nets unrouted as well, router bound at iteration 6)::

    eco: 36 cells added, 142 resized, 0 moved
    eco: 6113 nets of neighbours to route again, 6591 in all
        Completing 40% with 9825 violations.
    [ERROR DRT-1231] Pin u_response.g_slot\[5\].first_q\[210\]$_DFF_P_/SE does not have access point
    eco: retry 1: u_response.g_slot\[5\].first_q\[210\]$_DFF_P_/SE had no access point, 46 nets near it destroyed, router run again
    [INFO DRT-0199]   Number of violations = 40568.

The same pin stopped the router a third time, and the second call passed it but ended its
first iteration with 40,568 violations, more than the hub's first route had (35,368). The
run was stopped in its second iteration.

Bank (unbounded)::

    eco: 202 cells added, 0 resized, 0 moved
    eco: 3270 nets of neighbours to route again, 3674 in all
    [INFO DRT-0199]   Number of violations = 2467.
    [INFO DRT-0199]   Number of violations = 373.
    [ERROR DRT-1231] Pin u_fill.g_slot\[1\].g_half\[1\].data\[175\]$_DFF_P_/SI does not have access point
    eco: retry 1: u_fill.g_slot\[1\].g_half\[1\].data\[175\]$_DFF_P_/SI had no access point, 6 nets near it destroyed, router run again
    [INFO DRT-0199]   Number of violations = 2833.
    [INFO DRT-0199]   Number of violations = 747.
    [INFO DRT-0199]   Number of violations = 708.
    ...
    [INFO DRT-0199]   Number of violations = 373.   (iterations 5 to 64)
    Error: eco.tcl, 274 eco: 373 router markers and 0 antenna violations, database kept as 9_eco-failed.odb

The 373 markers that stayed are spread over the bank (x 24 to 180 um, y 7 to 163 um):
323 Metal Spacing, 294 of all on M2. The bank's ECO of commit d9375f6, which routed only
the nets whose pins changed, had ended clean; this one also routed 3,270 neighbours' nets
and stopped on DRT-1231 in its third iteration, a pin that no changed cell stood near.

So neither change served: routing the neighbours' nets again did not prevent the stop on
either partition and gave the router more to do, and a second router call in the same
session after the error left it worse (the bank's markers did not move for 60 iterations,
the hub's first iteration had four times the violations). Both were taken out (commit
77361f3): the ECO stage routes the nets whose pins changed or moved, and a DRT-1231 fails
the stage. The hub goes on without its ECO, and its 9_eco.odb written again by the
skipped stage is byte for byte the one before (md5 e83079c4...), so its final views stand.
The bank's ECO was started again with that stage. Not tried: the router run again in a new
session on a database written before routing, with the stuck pin's neighbourhood freed.

Bank rebuilt with the present stages
------------------------------------

With the ECO stage of commit 77361f3 (no neighbours' reroute, no retry) the bank's ECO was
run again on its rebuilt route, 2,886 s::

    eco-slc_bank: 2886 s
    slc_bank 9_eco
    setup worst slack 9.6 ps at SS, tns 0.0 ps
    hold worst slack -0.1 ps at FF, tns -0.1 ps
    cells 26571 (RVT 24305, LVT 2184, SLVT 82), slvt share 0.3% of cells, limit 32%
    cells added 202, resized 0, moved 0
    nets rerouted 404
    router markers 0

It was held before its final stage until the top's sign-off run had ended, since that run
read the bank's views. Then ``make final-slc_bank abstract-slc_bank`` and
``signoff run signoff/slc_bank.toml -j 8 --record``, 11.5 minutes::

    SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the earlier build (setup +9.6 ps, hold +3.7 ps, IR drop 0.250%,
26,571 cells), and runs/signoff.csv did not change. The sign-off run's exported DEF
(header lines aside), netlist and SS SPEF (date line aside) are the same as the earlier
run's, and the LEF and the three Liberty views have the same SHA-256 as those that the
top's sign-off read. The GDS file's hash differs; it was not compared further.

Third sign-off of the hub, with its pending rows
------------------------------------------------

The same databases, with the hub's misses listed in ``signoff/pending``;
``signoff run signoff/slc_hub.toml -j 4 --record``, 35 minutes::

    OPEN  slack        32 of 36 items passed, 488 s
    SIGNOFF OPEN slc_hub (not signed off): 24 passed; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failing item fell under a row; the log names no row, and the verdict is OPEN, not FAIL.

Hub ECO with the route's marker nets and threshold-voltage swaps
----------------------------------------------------------------

The ECO stage now routes again, from scratch, every signal net that the route's last
marker report names, and a partition's own list (``flow/slc_hub/eco_free.tcl``, part of the
stage's key): the tracker's 13 gate output nets and 13 tree root nets, whose
non-default double-spacing rule is taken off, and the nets on pins where the ECO router
stopped without an access point. On the hub that is 55 nets (29 from the markers).

First run (full ECO, flow of this record's first commit): the repair was the same as
before (36 buffers added, 142 cells resized, +2.46 ps setup), the first stuck pin's net
was routed again and passed, and the router stopped 11 minutes into its first iteration
on another flop's scan enable pin, far from the tracker and from any changed cell::

    eco: 55 nets to route from scratch (markers and the partition's list), 26 non-default rules taken off
    eco: 36 cells added, 142 resized, 0 moved
    eco: 532 nets to route again
    [ERROR DRT-1231] Pin u_evict.g_buffer\[5\].first_q\[252\]$_DFF_P_/SE does not have access point

The ECO stage can now swap cells between the LVT, RVT and SLVT flavours alone
(``slc_hub_ECO_VT_ONLY``, part of the key): the three flavours of a cell share its
footprint, pins and place, so no cell is added, moved or resized, the filler stays, and
only the listed nets are routed again. Setup is repaired by ``repair_timing -sequence
vt_swap`` with every other move switched off; hold by swapping LVT or SLVT cells on the
failing paths back to RVT where setup allows; and the stage fails if any cell was added,
moved, removed or changed other than in flavour. Two faults were found on the way: the
swap crashed in the global router's callback (``GlobalRouter::addDirtyNet``) unless the
global router's incremental mode is open around the repair, and the hold step crashed
(``sta::Path::vertex``) when it read a path after a swap had updated the timing graph; it
now collects the instance names first.

Second run (flavour swaps): 151 cells swapped for setup (-38.6 ps to +1.0 ps at SS on
the route's extracted wires, total negative slack 0), 1 back to RVT for hold, none
added, moved or resized; and the router stopped on the same second pin, 12 minutes in::

    eco: 1 cells back to RVT for hold
    eco: 152 cells swapped to another flavour, none added, moved or resized
    eco: 55 nets to route again
    [ERROR DRT-1231] Pin u_evict.g_buffer\[5\].first_q\[252\]$_DFF_P_/SE does not have access point

So the stop does not come from cells that the ECO places or from the filler laid again:
it comes with routing again on the routed database at all. Both stuck pins are scan
enable pins (nets of 52 and 59 pins) at (86.6, 99.6) and (122.5, 104.5) um. That pin's
net was added to the list for the third run.

Third run (flavour swaps, every scan enable net routed again, 337 nets in all): the
router passed its first two iterations (10,089 and 1,116 violations) and stopped in the
third, at 730 violations, on a scan data pin::

    eco: 13514 pins SE on SDF*, their nets routed again
    eco: 337 nets to route from scratch (markers and the partition's list), 26 non-default rules taken off
    [INFO DRT-0199]   Number of violations = 10089.
    [INFO DRT-0199]   Number of violations = 1116.
    [ERROR DRT-1231] Pin u_evict.g_buffer\[4\].first_q\[235\]$_DFF_P_/SI does not have access point

Every stuck pin so far is a scan flop's SE or SI pin in the eviction and response
buffers, the hub's densest arrays of scan flops. The fourth run routes again the nets on
every scan flop's SE and SI pins (283 scan enable nets and the chains' 13,514 links).

Bank rebuilt with the ECO stage of commit 646882c
--------------------------------------------------

The ECO stage's change (the marker and list nets, the flavour-swap mode; neither is
used by the bank) made the bank's ECO run again (``make eco-slc_bank``, 8 threads,
2,123 s beside the hub's ECO): 202 cells added, 404 nets routed again, 0 markers, setup
+9.6 ps and hold -0.1 ps on the extracted wires, and a ``9_eco.odb`` the same byte for byte
as before (md5 c645df30...), so its final stage did not run again. Its abstract ran
again with the LEF's obstructions set to the outline (the only difference from the
earlier LEF; the three Liberty views are the same byte for byte, and the LEF now equals
the view of the global route that the top is placed with). ``signoff run
signoff/slc_bank.toml -j 4 --record``::

    SIGNOFF PASS slc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the figures of the earlier runs (setup +9.6 ps, hold +3.7 ps).

Fourth run (flavour swaps; 13,843 nets routed again: the route's 29 marker nets, the
tracker's 26 clock nets, every scan flop's SE and SI nets), 4,286 s at 8 threads beside
the bank's ECO and sign-off::

    eco: 13514 pins SE on SDF*, their nets routed again
    eco: 13514 pins SI on SDF*, their nets routed again
    eco: 13843 nets to route from scratch (markers and the partition's list), 26 non-default rules taken off
    eco: 1 cells back to RVT for hold
    eco: 152 cells swapped to another flavour, none added, moved or resized
    [INFO DRT-0199]   Number of violations = 29065.   (iterations 0 to 7:)
        29065, 2493, 1581, 88, 4, 3, 3, 0
    slc_hub 9_eco
    setup worst slack 0.5 ps at SS, tns 0.0 ps
    hold worst slack -4.8 ps at FF, tns -7.5 ps
    router markers 0
    antenna violations 0

The router finished with no marker and no stop: routing again the scan nets of the
dense arrays, the marker nets and the tracker's clock nets without their double-spacing
rule cleared the route's 45 markers and the DRT-1231 stops together. The route's
-38.6 ps of setup became +0.5 ps with 152 flavour swaps (SLVT 581 to 708 cells, 1.4%).

A sign-off run on that database (``signoff run signoff/slc_hub.toml -j 4 --out
build/signoff/slc_hub-vt-eco``, final stage of commit 62b5b43, stopped after its
slack, routing and lvs checks had reported) passed routing, lvs, structure, equiv and
setup; each of those failed only on its pending row, which it asked to remove, and hold
failed at FF::

    FAIL  lvs          7 of 8 items passed, 112 s
            fail pending/shorts: nothing fails under the pending row slc_hub:lvs:shorts: remove the row
    FAIL  slack        34 of 38 items passed, 238 s
            fail hold/func/FF: -0.004263 ns (at least 0), bank_ret_data[995] to u_response.g_slot[4].first_q[227]$_DFF_P_/D; 2 of 27139 endpoints miss, by 0.006974 ns in all
    FAIL  routing      6 of 7 items passed, 610 s
            fail pending/*: nothing fails under the pending row slc_hub:routing:*: remove the row

The capture clock of that endpoint comes through a leaf buffer of 74.8 ps
(``clkbuf_leaf_17_u_response.g_slot[4].first_clk``) and the data through an input buffer
and one AO221 gate, both RVT: no data-path cell has a slower flavour.

Flavour-swap stage
------------------

A stage between the ECO and the final views (``flow/common/swaps.tcl``, ``9_swaps.odb``;
set for the hub by ``slc_hub_SWAPS``, part of its key; the bank passes through
unchanged) repairs hold at FF under a 2 ps margin by swapping the clock buffer of a
failing endpoint's register, or one of the two above it, to a faster flavour, and that
of the launching register to a slower one, keeping a swap only where the total
shortfall (or else the worst slack) improves and setup at SS stays met. No cell is
added, moved or resized and no wire changes; the stage fails on any other change and on
any net left without its wire.

Its first version also ran ``repair_timing -sequence vt_swap`` to a 5 ps setup margin
(+0.5 to +1.5 ps) and left the global router's incremental mode open. Its final stage
then reported -54.6 ps of hold at FF: a query of the database found 50 signal nets with
no wire, the nets of the swapped cells, so the final extraction saw a 9.8 ps leaf where
the ECO's had seen 74.8 ps. Closing the incremental mode at once still left 35 nets
without wire after the setup repair, and single swaps by ``replace_cell`` or
``swapMaster`` kept their wires; so the stage now does the hold swaps alone, the
incremental mode is opened and closed before them (without it the swap's callback
crashes in ``GlobalRouter::addDirtyNet``), and the check on wires was added. A sign-off
run started on that database was stopped before any check had reported. On the hub::

    swaps: before, hold -4.8 ps at FF, setup 0.5 ps at SS
    swaps: clkbuf_leaf_17_u_response.g_slot\[4\].first_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL (faster clock)
    swaps: clkbuf_2_3_0_u_response.g_slot\[4\].first_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL (faster clock)
    ...
    swaps: 6 clock buffers swapped to another flavour for hold
    slc_hub final
    setup worst slack 0.5 ps at SS, tns 0.0 ps
    hold worst slack 0.7 ps at FF, tns 0.0 ps

(the final stage's own extraction; no net without wire). The bank's stage wrote its
database unchanged (0 swaps), and its final database and GDS kept their hashes.

Fourth sign-off of the hub
--------------------------

With the hub's pending rows taken out (routing, lvs and slack all passed or failed only
on their rows in the run above), ``signoff run signoff/slc_hub.toml -j 4 --record`` on
the final database of the hold swaps (flow of commit 4a73a80) passed routing, lvs and
hold, and missed setup by half a picosecond on the eviction beat gate's enable check::

    PASS  lvs          7 of 7 items passed, 128 s
    FAIL  slack        35 of 36 items passed, 384 s
            fail setup/func/SS: -0.00051 ns (at least 0), wb_ready to u_evict.u_beat_gate.u_icg/ENA; 1 of 27139 endpoints miss, by 0.00051 ns in all

The path runs from the input ``wb_ready`` (its 65% budget) through five SLVT cells to the
gate's enable (setup 59 ps); the gate's clock comes through four delay buffers of the
tree. No data cell has a faster flavour, so the swap stage now also repairs setup under
a 3 ps margin by clock buffer swaps with the directions reversed (commit 09fa315). On
the hub it swapped the last of those delay buffers (``delaybuf_3_clk``) to RVT and kept
hold at +0.7 ps; nine other candidates were refused for the setup elsewhere or the hold
they cost. The sign-off run was stopped 20 minutes in, after its drc check, because the
next run had been started into the same folder; every check that had reported passed
(routing, ir and drc among them) but slack. The next run was started again in an emptied
folder.

Fifth sign-off of the hub: SIGNOFF PASS
---------------------------------------

``signoff run signoff/slc_hub.toml -j 4 --record`` on the final database of the swap
stage of commit 09fa315 (ECO of the fourth run, 6 clock buffers swapped for hold and one
for setup), 25 minutes::

    PASS  lvs          7 of 7 items passed, 116 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  routing      6 of 6 items passed, 725 s
    PASS  gatesim      24 of 24 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1473 s
    SIGNOFF PASS slc_hub: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (report.json, also in runs/signoff.csv): setup +2.2 ps, hold +0.7 ps, static IR
drop 0.376% (2.63 mV), drc 0, power 17.3 mW, clock latency 348 ps at SS, skew 94 ps,
wire 575,927 um, 49,417 placed cells. The picture of the final database
(``scripts/picture.tcl``, supply grid left out, 0.25 um a pixel) is
``runs/pictures/slc_hub_final.png``. The hub has no row left in ``signoff/pending``.

``make scan-shift-slc_hub`` on that final database (netlist written from
``build/slc_hub/final.odb``), 153 s: the four chains (3,378, 3,379, 3,378 and 3,379
flops, 13,514 in all) flushed and captured with 0 mismatches::

    scan_shift: slc_hub: PASS, 4 chains flushed and captured
