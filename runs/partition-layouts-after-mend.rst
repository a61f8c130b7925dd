Partition layouts after the throughput change
=============================================

The bank's second layout on the RTL of 1dd3d09 failed four sign-off checks, and the
hub's ECO stage on its first stopped in the router. This record covers the causes, the
flow changes of 8cf7457 to a751ffe, and the layouts built with them.

The RTL comparison
------------------

Sign-off's ``rtl`` check failed on the bank's final netlist (246 of 6,142 next states,
``cmd_credit`` and 67 SRAM inputs), although ``equiv`` passed and the bench passed on the
netlist. The check was run alone (``--only rtl``, about 80 s) on every stage's database of
that layout, through a scratch configuration with the odb pointed at each:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl``
   * - Synthesis (netlist read into an unplaced database), 4_scan, 6_place
     - pass
   * - 7_cts, 8_groute, 9_route, final
     - fail, the figures above

The only change at the tree stage is the scan chains' new order. Synthesis had folded the
fill buffer's issue pointer into a synchronous read port of ``beat_in``, a small unpacked
array (``memory_dff``: "merged address FF to cell"), and memory mapping rebuilt it as two
flops without a name (``_41027_``, ``_41028_``) beside the named pointer. The tree stage's
chain ran ``u_fill.head_index[1]``, ``u_queue.head_wait[0]``, ``_41028_``,
``u_queue.g_slot[1].wait_mask[0]``. On copies of the 7_cts database the check passed with
every SI pin back in its placement order, with the SI pins tied low, with the copies
removed, and with only the nine links around the copies restored, and it failed with all
links restored but those nine. With ``scan_en`` held at 0 the SI pins have no function, so
the netlist was right and the comparison did not match it.

``SYNTH_ARGS = -nordff`` (flow/slc_bank/config.mk) keeps such read ports asynchronous:
the bank synthesizes to 24,987 cells and 6,162 flops with no unnamed flop, and the check
passes on its tree stage (``PASS rtl 7 of 7 items``, 83 s; 59 of 20,367 points rest on
random cycles). Packing ``beat_in`` in the RTL had the same effect on a scratch
synthesis, and was not taken because the late change's patch has that line as context.

The hub's routed database failed the same check in another way: 169 outputs on
``bank_fill_data`` differ and 160 loops exist only in the netlist. It passes on synthesis
and 4_scan and fails from 5_gpl on. There, 80 inner nets keep an output port's name: a
repair buffer of timing-driven placement sits between a shared register's driver and both
halves of the bus, and ``buffer_ports`` then names the port net with a suffix, so the
Verilog written from the database reads each inner net as the port. The final stage
already renames such nets (flow/common/port_names.tcl), which is why the hub's final
netlists passed before; the check on the intermediate databases fails until then. The
hub's three unnamed flops (``opt_dff`` after ``renames -wire``) were not part of it.

Clock tree fixes
----------------

The other three misses were on the clock trees of the tree stage (flow/common/cts.tcl):

- Slew. Each SRAM hangs on a tree buffer chosen by arrival time, through a trunk buffer
  beside the tap and a leaf buffer at the SRAM. One branch ran 265 um, and the leaf buffer
  saw 376 ps of slew against the libraries' 320 ps (the branches of 217 and 207 um read
  302 and 243 ps). A branch longer than 120 um is now split by buffers placed evenly on the
  line between trunk and leaf, and the taps are chosen again with the split branches.
- Hold and skew at the chain heads. The chains are stitched by clock leaf, latest leaf
  first, so the flop on ``scan_in`` came from the latest leaf: ``u_fill.write_ptr[1]``, 51 ps
  after the port registers' mean at FF and -2.4 ps short of hold from ``scan_in[1]``. Each
  chain now starts at the flop clocked nearest the median register at FF, and only the link
  after it needs hold delay.
- Early port registers. Three data registers of one fill line's gated half were 48 ps early
  at SS on the tree stage's own wires and 57 ps after routing. After the tree's repair, port
  registers more than 25 ps early at one corner and 10 ps at the other now get a BUFx4f clock
  buffer of their own, one leaf at a time, for up to four rounds.

On the old placement (a scratch run of the tree stage) every SRAM but the check array's
came within 10 ps of the median register (the check array's +37 ps, +62 ps before), no
port register stayed more than 25 ps early, and the chain heads were no longer among the
late port registers.

The bank's third layout
-----------------------

``make final-slc_bank`` with the flow of 8cf7457 (synthesis to route at 4 threads, detailed
routing at 8, beside the hub's route)::

    slc_bank   1_synth    24,987 cells (6,162 flops, 84 clock gates), 11 macros
    slc_bank   7_cts      setup +2.0 ps, hold -1.6 ps, 32,230 cells (5,231 hold buffers)
    slc_bank   8_groute   setup -4.7 ps, hold +2.0 ps, overflow 0, 33,711 cells
    slc_bank   9_route    setup -37.2 ps (TNS -183.7 ps), hold -16.5 ps, 0 markers (3,658 s)

The tree stage's own lines::

    sram u_data.g_group\[0\].u_check.u_macro clock from delaybuf_25_clk, 182 um away, 451.1 ps at SS against 414.3 ps for the registers
    sram u_tag_ram.u_macro clock from clkbuf_0_clk_regs, 22 um away, 381.1 ps at SS against 414.3 ps for the registers
    port registers 624, 8 clock buffers added for the early ones

(the other nine SRAMs within 5 ps of the median). The ECO stage (582 cells added, 22
resized, 7,064 nets routed again, the scan nets among them) stopped in the router's third
iteration::

    [INFO DRT-0199]   Number of violations = 8791.
    [INFO DRT-0199]   Number of violations = 826.
    [ERROR DRT-1231] Pin u_fill.g_slot\[0\].g_half\[1\].data\[172\]$_DFF_P_/D does not have access point

a D pin this time, after the scan nets had been freed for the stop on an SE pin. The bank's
ECO now takes every wire off and routes the whole block again on the global route's guides
(``slc_bank_ECO_REROUTE_ALL``, commit 83560f5); the route stage had
routed the same placement to 0 markers in 61 minutes.

``make`` then ran the tree stage again, since cts.tcl had changed in a way that does not
touch the bank (the port-register search's guard for the hub). Its database differed from
the first: one hold buffer's orientation (``hold11287``, N against FN), and nothing in the
stage's reports, so global route and route started again. A scratch run of the same stage on
the same placement, beside the first run, had repeated its bytes exactly. The make was
stopped, and the ECO, swap and final stages were run by hand, each as its make recipe
runs it, on the first route's database.

The hub's second layout
-----------------------

The ECO stage on the hub's first layout after the change (route bounded at iteration 7,
696 markers, -58.6 ps) repaired setup by flavour swaps alone, from -58.6 to -1.0 ps (261
cells, the path from the tracker's picked entry into a response slot), and then stopped in
its router::

    eco: 14765 nets to route from scratch (markers and the partition's list), 26 non-default rules taken off
    eco: 265 cells swapped to another flavour, none added, moved or resized
    [INFO DRT-0199]   Number of violations = 36577.
    [INFO DRT-0199]   Number of violations = 4593.
    [ERROR DRT-1231] Pin u_evict.g_buffer\[7\].first_q\[30\]$_DFF_P_/D does not have access point

The hub was then laid out again from its tree stage with the flow of 8adc487 (synthesis
gave the same netlist byte for byte, so floorplan to placement were kept)::

    slc_hub   7_cts      setup -9.8 ps, hold -1.4 ps, 50,202 cells, 12,559 port registers, 6 clock buffers for early ones
    slc_hub   8_groute   setup -10.5 ps, hold +1.8 ps, overflow 0, 50,980 cells

Its detailed route (bounded at iteration 7, 8 threads) read 40,415, 11,155, 9,613, 1,688
and 859 markers in iterations 0 to 4 (the first layout: 40,489, 11,548, 9,577, 10,122 and
1,972).

The top on the new partitions
-----------------------------

The top was built to global route in a folder of its own (``build/slc_slice_exp``) with
copies of the bank's views from its second layout after the change (the third has the same
pins and outline) and the hub's views of its second layout's global route (``make
tree-views-slc_hub``), overriding the ``SLICE_BLOCK_*`` views on make's command line. These
are not the sign-off views, and the figures are the top's first with the new ports
``evict_credit`` and ``bank_evict_credit``::

    synth-slc_slice     17,535 cells (6,975 flops), 5 hardened blocks
    place-slc_slice     slack setup -0.0 ps, hold 19.7 ps; placed cells 20,197
    slc_slice 4_cts     setup -38.9 ps at SS, hold -126.0 ps at FF (TNS -1,843 ps), 24,538 cells
    slc_slice 5_groute  setup +2.5 ps at SS, hold -22.4 ps at FF (TNS -86.3 ps), overflow 0, 25,883 cells (1,732 s)

The tree stage's alignment of the 1,419 port registers did not settle in its six rounds
(mean 739.2 ps at SS, range 719.1 to 830.8 ps; 67 registers of the writeback queue's
``mem_wb_data`` about 90 ps late, two of them with no earlier clock net within 40 um), and
the clock target rose to 708.8 ps at SS from 653.1 ps (bank registers 702 to 726 ps
against 670 ps). Its hold at FF after global route (-22.4 ps) is the first negative one of
this flow at that stage. Neither was looked into further; the top's detailed route did not
run.

The ECO (by hand as above, every net routed again) and what followed::

    eco: 582 cells added, 22 resized, 0 moved
    eco: every net's wires taken off, 35455 nets to route again
    [INFO DRT-0199]   Number of violations = 11068, 1307, 816, 7, 0   (iterations 0 to 4, 3,255 s)
    slc_bank 9_eco     setup -4.9 ps at SS, hold -5.7 ps at FF (TNS -37.8 ps), 34,293 cells (7,277 hold buffers)
    slc_bank 9_swaps   setup -1.5 ps, hold -5.7 ps, flavour swaps for setup 3, for hold 0
    slc_bank final     setup -1.5 ps at SS, hold -5.7 ps at FF, utilization 63.0%

The repair ran on the route's extracted wires and the whole block was then routed afresh,
so the new wires left it short. Sign-off of this database (``signoff run
signoff/slc_bank.toml -j 4``, 22 min)::

    FAIL  slack        setup/func/SS -0.001459 ns, u_fill.write_ptr[0] to u_data.g_group[0].g_macro[1].u_data.u_macro/wd_in[18]
                       hold/func/FF and hold/shift/FF -0.005659 ns, u_fill.g_slot[2].g_half[0].data[216] to wd_in[88]; 15 of 13924 endpoints
    OPEN  electrical   slew/SS 3 pins over; worst u_fill.g_slot[1].g_half[0].data[90]$_DFF_P_/SI 0.3394 ns, _36159_/A 0.3361 ns
    FAIL  rtl          7 of 8 items passed: nothing fails under the pending row slc_bank:rtl:*
    FAIL  clocks       10 of 11 items passed: nothing fails under the pending row slc_bank:clocks:port_skew/func/*
    FAIL  record       cell_area_um2: 4991.1, recorded as 5183.8
    PASS  equiv, gatesim 24 of 24, bench, coverage, mutants, drc, lvs, ir, routing, macros, crossings and the rest
    SIGNOFF FAIL slc_bank (not signed off): 23 passed; failed: rtl, slack, clocks, record; open: electrical

So the RTL comparison, the port skew and the SRAM clock slew are met, and the two pending
rows for them are gone. The new misses are listed in signoff/pending.

A touch-up stage (commit a751ffe: the ECO script run again on the ECO's own database and
extracted wires, with slew repair, and only the changed nets routed) was run by hand on
it::

    eco: 108 cells added, 6 resized, 0 moved
    eco: 239 nets to route again
    [ERROR DRT-1231] Pin u_fill.g_slot\[0\].g_half\[1\].data\[140\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_data.raw_data\[456\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 443 DRT-1231

Every ECO on a routed partition that routed some nets alone has now stopped this way, on
SE, SI and D pins of flops that the change did not touch; only the full reroute ended
clean. The bank's final database is the ECO's above. Not done: a touch-up with every net
routed again (about an hour), whose wires would again differ from those it was repaired
on, and a route that leaves the repair margin for the routed wires.

The picture of this layout (``scripts/picture.tcl`` on ``build/slc_bank/final.odb``, 0.25 um
a pixel) is runs/pictures/slc_bank_final.png; it replaces the picture of the second.

The hub's second layout ended its bounded route (2 h 47 min)::

    slc_hub 9_route   setup -57.1 ps at SS (TNS -6,029 ps), hold -7.8 ps at FF, router markers 469

and its ECO stage was run on it by hand with the markers' nets alone routed again (the
partition's list of scan nets left out, ``ECO_FREE`` empty), to see whether fewer freed
nets avoid the stop. Flavour swaps took setup from -57.1 to -3.9 ps (239 cells, the worst
now at the eviction buffer's beat gate enable), and the router stopped in its first
iteration::

    eco: 245 nets to route from scratch (markers and the partition's list), 0 non-default rules taken off
    eco: 242 cells swapped to another flavour, none added, moved or resized
    [ERROR DRT-1231] Pin u_evict.g_buffer\[5\].line_q\[22\]$_DFF_P_/SE does not have access point
