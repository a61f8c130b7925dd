Integration notes
=================

``slc_slice`` is one slice of the system cache, placed sixteen times on the chip between the
CPU cluster (west) and the coherent interconnect (east). It is a hard block of 208.926 x
835.650 um in ASAP7, a 4:1 strip, closed at 1.0 GHz at SS. Its ports and registers are given
in Interface, and its plan in Specification. This page gives what you must provide and keep
around the slice, and the views that you integrate it with.

What the block needs from its neighbours
----------------------------------------

The cluster must:

- keep to valid/ready on every port, holding ``valid`` and the payload steady until the
  transfer, and send both beats of a victim with the same header
- keep the slice exclusive: look up only lines that it does not hold, and send a victim only
  of a line that it holds and whose lookup is not outstanding
- send a line as ``VICTIM_CLEAN`` (op 2) only when it is clean. A clean victim can be
  dropped by the admission, while any other op is taken as dirty and always installed.
- keep a line dirty when a hit returns it with status bit 10 (``dirty``) set, until it
  evicts the line as a dirty victim. The slice keeps no copy of a line that it returns.
- take a hit with status bit 11 (``error``) as a dirty line that holds an uncorrectable error
- accept memory's answer to a ``MEM_READ`` under the lookup's ``id``, because a miss gets no
  response from the slice
- abandon every partial line and outstanding ``id`` when ``rst_n`` is asserted, and start
  again with a first beat once the ports are ready

Memory (the coherent interconnect) must:

- order a read after an accepted write to the same line. The slice sends a ``MEM_READ`` of a
  line only after memory has taken that line's ``MEM_WRITE``, and relies on this order.
- answer ``MEM_READ`` to the cluster with the header's ``id``
- take ``MEM_WRITE_POISON`` as a write of a line that holds an uncorrectable error
- raise ``mem_miss_ready`` at least one edge in three, so that every miss leaves within 200
  cycles of its lookup (Interface, section Throughput)
- abandon every partial line on a core reset

If the cluster breaks exclusivity, the slice still answers every operation in acceptance
order, but ``cl_vic_ready`` can then wait for ``cl_rsp_ready`` and a ``MEM_READ`` can leave
after a later victim of the same line has been installed (Specification, section Intake
and tracker).

Register ring
-------------

The slice is one node of a chain on 32-bit frames (Interface, section Register ring). The
ring master must:

- address the slice by its position in the chain through the ``hop`` field
- hold each frame until ``ring_in_ready`` takes it. The slice holds ``ring_in_ready`` low
  while the node is in reset or full, and the master must do the same on its input.
- expect a reply in place of each request, with ``value`` ``20'hFFFFF`` for an unknown
  address, and with bit 19 set for a read of a core-domain register while the core is in
  reset
- allow 10 ``clk`` cycles after a write's reply before it relies on the new configuration
- change the configuration between bursts of ``cl_`` traffic, because the hub takes it as
  steady while traffic runs. A victim whose admission is decided within those 10 cycles
  may use the old or the new value.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Requirement
   * - ``clk``
     - West, middle third
     - 1.0 GHz in functional mode, 100 MHz in scan shift. Must run while ``rst_n`` is low.
   * - ``rst_n``
     - West, middle third
     - Active low, asynchronous. Synchronized inside.
   * - ``ring_clk``
     - North
     - 100 MHz, asynchronous to ``clk``, and 100 MHz in scan shift too. Must run while
       ``ring_rst_n`` is low.
   * - ``ring_rst_n``
     - North
     - Active low, asynchronous. Synchronized inside.

``cl_req_ready``, ``cl_vic_ready``, ``cl_rsp_valid`` and ``mem_*_valid`` are low from the
assertion of ``rst_n``. After the release the slice sweeps its SRAMs and copies its
configuration in, and the two ready outputs rise about 260 cycles later. Configuration
survives a core reset. Either reset can be asserted alone, while the other domain runs
(Interface, section Resets).

Clock insertion
~~~~~~~~~~~~~~~

The slice's clock trees start at its ``clk`` and ``ring_clk`` pins and end at its registers
after the insertion delays below. Your tree must take each pin as a sink with that insertion
delay, because every port budget counts from the mean clock arrival at the slice's
registers. A register of yours that sends to the slice or receives from it must be clocked
at that mean arrival, not at the pin. The timing views give the range from the pin to every
clock sink, the blocks' clock pins included, on their ``clk`` pin (``min_clock_tree_path``
and ``max_clock_tree_path``, 289.5 and 901.2 ps at SS).

.. list-table:: Clock arrival after the pin, mode ``func``, without derates (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` at the top's registers, min, mean, max
     - ``clk`` at the blocks' clock pins
     - Blocks' own trees, median (bank, hub)
     - ``ring_clk`` at its registers
   * - SS
     - 582.7, 615.4, 901.2
     - 298.9 to 336.1
     - 308.9, 315.8
     - 310.4 to 312.9
   * - TT
     - 426.9, 453.2, 684.6
     - 223.6 to 268.4
     - 233.5, 236.9
     - 233.5 to 235.9
   * - FF
     - 339.0, 361.3, 558.3
     - 179.7 to 229.4
     - 190.8, 193.9
     - 189.8 to 192.5

These figures are of the build in use, not of a signed-off top. The top's database is its
first routed build (the flow of commit 7b2b5e0, with its route stopped after one router
iteration), timed on its own SPEF with the partitions' present views. They were written by
``make handoff`` at commit 3edac84 into ``build/handoff/slc_slice_CORNER_clocks.txt``, and
the blocks' trees come from the partitions' own timing sessions. The 6,839 top registers on
``clk`` and 136 on ``ring_clk`` are counted. The late ``clk`` registers sit behind the west
station's and writeback queue's clock gates, and the skew of the top's port registers is
still open (287 ps against 50 ps in the top's first sign-off). The figures change when the
top is built again, so read them from the views that you integrate.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay, ``func``
     - Input and output delay, ``shift``
   * - ``cl_*``
     - West, middle third
     - ``clk``
     - 450 ps (45%)
     - 4,000 ps (40%)
   * - ``mem_*``
     - East, middle third
     - ``clk``
     - 550 ps (55%)
     - 4,000 ps (40%)
   * - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - North and south
     - ``clk``
     - 400 ps (40%)
     - 4,000 ps (40%)
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[21]``, ``scan_out[21]``
     - North in, south out, scan north and south
     - ``ring_clk``
     - 4,000 ps (40%)
     - 4,000 ps (40%)
   * - ``rst_n``, ``ring_rst_n``
     - West, north
     - None
     - Every path bounded to 1 ns, no hold check
     - Same

Each delay is counted from the mean clock arrival at the slice's registers, and is the part
of the period that your logic and wires outside the slice may use. The slice uses the rest
less the 30 ps setup uncertainty. The minimum delay is 0 on every port, so a register of
yours must not be clocked ahead of the slice's mean arrival. The slice is timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

The slice's timing views carry no on-chip variation and no clock driver. Apply your own
derates to them, as the slice's sign-off applies 5% early and late on cells and nets, and
drive ``clk`` and ``ring_clk`` from your own trees. The views are of mode ``func``. Time
scan shift with the netlists, the SPEF and the ``shift`` constraints instead.

Scan
----

Scan is mux-D, shifted at 100 MHz on both clocks with ``scan_en`` high. The SRAMs are not in
the chains. ``scan_en`` is timed over ten ``clk`` cycles, so hold it steady for ten cycles
before the first shift edge and before the capture edge. The chains on ``scan_in[21:0]`` and
``scan_out[21:0]`` are assigned as follows, with the lengths of the build in use
(``make scan-shift-slc_slice`` on the top's first routed database).

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Edge
     - Length (flops)
   * - 0, 2
     - Hub
     - ``clk``
     - North
     - 3,378 each
   * - 1, 3
     - Hub
     - ``clk``
     - South
     - 3,379 each
   * - 4 to 11
     - Banks 0 and 1, four chains each
     - ``clk``
     - North
     - 1,223 and 1,224 alternately
   * - 12 to 19
     - Banks 2 and 3, four chains each
     - ``clk``
     - South
     - 1,223 and 1,224 alternately
   * - 20
     - Top
     - ``clk``
     - North
     - 6,837
   * - 21
     - Top, register ring
     - ``ring_clk``
     - South
     - 134

A full load of the longest chain takes 6,837 shift cycles, 68.4 us at 100 MHz.

Power
-----

The block has one supply and ground pair (``VDD``, ``VSS``), reached through flip-chip bumps
on its M9 straps. M8 and M9 carry its power mesh of 1.6 um straps, a pair of each rail
every 8 um, so route nothing over the block. Its abstract obstructs M1 to M9 over the whole
outline and gives the M9 straps as its supply pins.

The bumps sit on a 25 um lattice, each rail every 50 um in x and y, with ``VSS`` offset by
25 um in both. Each 16 um pad lies over two M9 straps of its own rail.

.. list-table:: Bump centres (um, from the slice's lower left corner)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns at x
     - Rows at y
   * - ``VDD``
     - 64
     - 16.963, 66.963, 116.963, 166.963
     - 30.325 to 780.325, every 50
   * - ``VSS``
     - 64
     - 41.963, 91.963, 141.963, 191.963
     - 55.325 to 805.325, every 50

The static IR-drop limit is 3% a rail from the bumps, shared as 0.5% inside each partition
and 2.5% in the top (Specification, section Power). The drop from the package to the bumps
is yours. Sign-off's drop analysis feeds each bump at eight points, four along each strap
under its pad, and counts each of the 45 SRAMs at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - ``slc_bank``
     - 0.5%
     - 0.250% ``VDD``, 0.249% ``VSS``
     - bank sign-off, flow of commit 62b5b43
   * - ``slc_hub``
     - 0.5%
     - 0.376%
     - hub sign-off, flow of commit 09fa315
   * - ``slc_slice``
     - 2.5%
     - 4.278% ``VDD``, 8.745% ``VSS``, not met
     - top's first sign-off, flow of commit 7b2b5e0

The top's grid has been changed since that run and its drop has not been measured again by
sign-off. The same run reported 304.4 mW for the slice, 296.7 mW of it in the blocks.

Pins and outline
----------------

The outline is 208.926 x 835.650 um. From north to south the strip holds bank 0, bank 1,
the middle band with the hub and the top's logic, bank 2 and bank 3, with channels of at
most 12 um between them. Pins are at least two routing tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
     - Place
   * - West
     - ``clk``, ``rst_n``, ``cl_*``
     - 650
     - M4, M6
     - Middle third, y 278.55 to 557.10 um
   * - East
     - ``mem_*``
     - 373
     - M4, M6
     - Middle third
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``, ``scan_in`` and ``scan_out``
       bits 0, 2, 4 to 11 and 20
     - 59
     - M5, M7
     - Whole edge
   * - South
     - ``ring_out_*``, ``scan_in`` and ``scan_out`` bits 1, 3, 12 to 19 and 21
     - 56
     - M5, M7
     - Whole edge

The edges, layers and regions are fixed by the floorplan. The position of each pin is that of
the build in use (in ``slc_slice.lef``), where the west pins span y 363.9 to 557.1 um and the
east pins y 355.5 to 475.6 um, and it can move when the top is built again.

Partition port budgets
----------------------

The hub and the bank are each built and signed off with their own constraints, copied into
the hand-off folder as ``slc_hub.sdc`` and ``slc_bank.sdc``. A port delay is the part of the
period outside the partition, counted from the mean clock arrival at its registers, with a
minimum delay of 0. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in
both modes. The clock port has the same driver, except in the sessions that write the
partitions' timing views, which leave it out. Sign-off requires each delay to be at least
the floor in the last column, from the partition's sign-off configuration. The shift period
is 10 ns.

.. list-table:: ``slc_bank``
   :header-rows: 1

   * - Port group
     - Ports
     - Dir
     - ``func``
     - ``shift``
     - Sign-off floor
   * - From the hub
     - ``cmd_valid``, ``cmd_fill``, ``cmd_tag``, ``cmd_line``, ``cmd_dirty``, ``cmd_pos``,
       ``fill_valid``, ``fill_data``, ``evict_credit``
     - in
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - To the hub
     - ``cmd_credit``, ``fill_credit``, ``ret_*``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - From the top
     - ``rst_n``, ``err_inject``
     - in
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - To the top
     - ``ecc_corrected``, ``ecc_uncorrected``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - Scan
     - ``scan_en``, ``scan_in``; ``scan_out``
     - in; out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``

.. list-table:: ``slc_hub``
   :header-rows: 1

   * - Port group
     - Ports
     - Dir
     - ``func``
     - ``shift``
     - Sign-off floor
   * - From the west station
     - ``req_valid``, ``req_hdr``, ``vic_valid``, ``vic_hdr``, ``vic_data``, ``vic_last``,
       ``rsp_taken``
     - in
     - 350 ps (35%)
     - 6,500 ps (65%)
     - 350 ps, 40% in ``shift``
   * - From the west station, frees a response slot in the same cycle
     - ``rsp_ready``
     - in
     - 150 ps (15%)
     - 6,500 ps (65%)
     - 150 ps, 40% in ``shift``
   * - To the west station
     - ``req_ready``, ``vic_ready``, ``rsp_valid``, ``rsp_status``, ``rsp_data``, ``rsp_last``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - From the memory queues
     - ``miss_ready``, ``wb_ready``
     - in
     - 350 ps (35%)
     - 6,500 ps (65%)
     - 350 ps, 40% in ``shift``
   * - To the memory queues
     - ``miss_valid``, ``miss_hdr``, ``wb_valid``, ``wb_hdr``, ``wb_data``, ``wb_last``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - From the ring node
     - ``cfg_threshold``, ``cfg_insert_pos``, ``cfg_sample_n``
     - in
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - To the ring node
     - ``train_dropped``, ``train_done``, ``ready``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - To the banks
     - ``bank_cmd_*``, ``bank_fill_*``, ``bank_evict_credit``
     - out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - From the banks
     - ``bank_cmd_credit``, ``bank_fill_credit``, ``bank_ret_*``
     - in
     - 350 ps (35%)
     - 6,500 ps (65%)
     - 350 ps, 40% in ``shift``
   * - Reset
     - ``rst_n``
     - in
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``
   * - Scan
     - ``scan_en``, ``scan_in``; ``scan_out``
     - in; out
     - 650 ps (65%)
     - 6,500 ps (65%)
     - 650 ps, 40% in ``shift``

A delay of 650 ps leaves 350 ps inside the partition, less the 30 ps setup uncertainty. The
hub's inputs from the west station and the banks keep 650 ps inside, because several of
them enable clock gates, which the tree clocks about 240 ps ahead of the registers. Each of
those inputs leaves a flop with no logic on the way, so 350 ps outside covers its
clock-to-output and the top's wires (Partition interfaces).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, and ``make`` writes them once it
has built every level. A view is written again only when the content of its sources
changes, and a missing source stops the build. Each openroad session runs at 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``slc_slice.gds``
     - Top layout with the partitions' and the cells' layouts merged. The SRAMs are empty
       cells, as the kit has no layout for them.
   * - ``slc_slice.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M9 straps, and an
       obstruction of the whole outline on M1 to M9
   * - ``slc_slice_slow.lib``, ``slc_slice_typical.lib``, ``slc_slice_fast.lib``
     - Timing model at SS, TT and FF, mode ``func``, each written in a session of its own
       from the final database and SPEF with the partitions' views of the same corner
   * - ``slc_slice_slow_clocks.txt`` and the same for ``typical`` and ``fast``
     - Clock arrival at the top's registers and at the blocks' clock pins, from the same
       sessions
   * - ``slc_slice.v``
     - Netlist written from the final database, without supplies and without taps, fill
       and decap. The partitions are instances of ``slc_bank`` and ``slc_hub``.
   * - ``slc_slice.spef``
     - Parasitics of the top's nets
   * - ``slc_slice.func.sdc``, ``slc_slice.shift.sdc``
     - Constraints of each mode, resolved
   * - ``slc_bank.gds``, ``slc_bank.lef``, ``slc_bank_slow.lib``, ``slc_bank_typical.lib``,
       ``slc_bank_fast.lib``, ``slc_bank.v``, ``slc_bank.spef``, ``slc_bank.func.sdc``,
       ``slc_bank.shift.sdc``
     - The bank's views of the same kinds. Its LEF and Liberty files are the abstracts of the
       partition flow, which the top is placed and signed off with.
   * - ``slc_hub.gds`` and the rest as for the bank
     - The hub's views
   * - ``slc_bank.sdc``, ``slc_hub.sdc``
     - The partitions' constraints as the project keeps them. They select the mode by
       ``SIGNOFF_MODE`` and source sign-off's helper for the mean clock arrival.
   * - ``MANIFEST.txt``
     - Every view with its SHA-256, the commit, any local change to the files that made
       them, and the build folder of each level

A resolved SDC is the level's own SDC read with ``SIGNOFF_MODE`` set and the built tree
propagated, then written out by ``write_sdc``. Its port delays name the register clock pin
nearest the mean arrival at SS (``-reference_pin``), so it needs the netlist of the same
level. Times are in ps and loads in fF.

After writing the views, the flow loads each LEF in openroad and each Liberty file in sta,
and requires one pin count for each level. In the run at commit 3edac84 every view loaded,
with 1,140 pins for the top, 628 for the bank and 3,504 for the hub
(``build/handoff/logs/check_LEVEL.txt``). ``make handoff-check-bad-inputs`` shows that the
check fails on a LEF or Liberty file cut short, a LEF without supply pins, a Liberty file of
another cell and one with a pin missing, and that the manifest is refused for a source
changed after its key. To check the copies that you received, run
``grep -v '^#' MANIFEST.txt | sha256sum -c`` in the folder.

Each level's views come from one build folder, named by ``HANDOFF_TOP``, ``HANDOFF_BANK``
and ``HANDOFF_HUB`` (``build/slc_slice``, ``build/slc_bank`` and ``build/slc_hub`` by
default). To hand off a partition built in another folder, name that folder, for example
``make handoff HANDOFF_BANK=build/slc_bank_new``. The folder must hold ``final.odb``,
``final.gds``, ``final.spef``, the LEF and the Liberty files at the three corners under
the partition's name. The top's timing views and constraints are then written again against
that partition's views. A level that is being rebuilt while the views are written can leave
views of two versions, so the manifest hashes every source again at the end and is refused
when one has changed. Run ``make handoff`` again then.

The views of the build in use are not a signed-off set. The bank's and the hub's pass their
sign-off (flows of commits 62b5b43 and 09fa315). The top is its first routed build, whose
sign-off failed (slack, clock skew, IR drop, drc and LVS among others). Its GDS merges the
hub of that run (commit 7b2b5e0) rather than the signed-off hub, and its timing views and
resolved constraints read the signed-off hub's and bank's views. Use this set for trial
integration only, until the top has been built again and has passed its sign-off.

Late change
-----------

The late change (a lookup answered from the fill buffer, patch ``eco/01-bank-fill-answer.patch``)
is built as a functional ECO on the signed-off bank, not as a new layout. The four bank
instances and the hand-off take the patched bank as one view, as before.

Status: the stages below are written. The route of the patch, and every stage after it,
has not yet been run to the end, so nothing of the routed patched bank below is a measured
result; the figures that exist are in runs/ (Bank late change, ECO).

To build it, run ``make eco-sources`` and then ``make final-slc_bank_eco``. The flow keys every
stage on the content of its inputs and writes into ``build/slc_bank_eco/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``synth-slc_bank_eco``
     - Synthesis of the patched RTL with the bank's own settings (``flow/slc_bank/config.mk``),
       from a copy of ``build/eco/rtl``, into ``1_synth.v``
   * - ``frozen/final.odb``
     - Copy of the signed-off database ``build/slc_bank/final.odb``, refused unless the sha256 of
       its DEF without comment lines is that of the signed-off one (``BANK_ECO_START_FINGERPRINT``).
       It is the start of the ECO and of sign-off's frozen check.
   * - ``plan-slc_bank_eco``
     - ``flow/slc_bank_eco/plan.py``: compares the database's netlist and the signed-off
       synthesis netlist with the new one register by register, finds the endpoints whose
       next state changed, and plans the gates that build them: first by moving loads of a
       database net onto a net of the new netlist where that mends many endpoints, then by a
       multiplexer in front of an endpoint's old net, and the rest from the new netlist's
       cones
   * - ``patch-slc_bank_eco``
     - ``flow/slc_bank_eco/eco.tcl``: applies the plan, places the new cells by the global
       placer (settings ``BANK_ECO_PLACE``, target density 0.35, so that no new cell fills
       a square of the bank beyond the densest squares of the signed-off bank) and
       legalizes them with every other cell held, repairs the patch on estimated
       wires, and takes the wires off the changed nets and the nets that ``BANK_ECO_FREE``
       lists (``9_patch.odb``)
   * - ``patch-route-slc_bank_eco``
     - ``flow/slc_bank_eco/route.tcl``: takes the wires off the nets whose signed-off wire
       ends on a pin's shape across a gcell line from the pin's access points
       (``flow/common/off_access.tcl``), global route of the nets without wires, with its
       congestion iterations bounded (``BANK_ECO_GR_ITERATIONS``) and a stop on overflow, then
       the detailed route to iteration 20 (``BANK_ECO_ROUTE_END_ITER``, ``9_route.odb``, with
       any markers left in ``reports/9_route_drc.rpt``); every other net keeps its
       signed-off wires
   * - ``eco-slc_bank_eco``, then the swaps and final stages
     - The partition's own timing ECO (``flow/common/eco.tcl``): it routes the nets of the
       route's markers again from scratch, repairs setup and hold on the routed wires, and
       fails on any marker that its own route leaves; then flavour swaps
       (``flow/common/swaps.tcl``) and final views (``flow/common/finish.tcl``) on the patched
       database
   * - ``final-slc_bank_eco``
     - GDS, LEF, Liberty at SS, TT and FF (one session each), ``final.v``, and the two checks
       below, with the counts in ``reports/eco_counts.txt``

The plan matches registers by name. A register whose name differs only in the cell kind
that synthesis appends (60 syndrome registers are ``$_SDFF_PP0_`` in the new netlist, since
their next state is 0 while an answer stands) is the same register. Where the new synthesis
kept another of two equal registers (the tag write's ``pending_set`` bits became the return
stage's ``s3_line`` bits) it pairs them by their next-state function, and the patch renames the database's register. An endpoint is changed when a simulation
pattern tells the two netlists apart, and equal only when ABC proves it. The gates of a
changed cone are built from the new netlist down to nets that the database already has,
in the nearest free cell of the same function within 60 um (``BANK_ECO_SPARE_REACH``): a gate that the patch leaves
dead, or a spare of the bank's clusters. The rest are new cells. Gates left dead are
removed. Each new register (``s1_answer``, ``s2_answer``, the two bits of ``line_slot`` and
the four cancel flags) takes a spare flop. A database net whose function the plan's own load moves
change (the fill buffer's read multiplexers under the new ``line_slot`` select) is reused
by that new function once ABC proves the match, except in the cone of such a move itself.

The answer's multiplexers sit in front of the raw line register, after the check-bit
decoders, so the decoders and the data arrays' read lines keep their signed-off gates and
wires. The new synthesis built the SECDED trees of the fill buffer with another grouping of
the same XORs. Sign-off's equivalence check cannot prove such trees
equal within its effort, so the plan builds these cones with the new netlist's structure
too, and proves the patched netlist against the new one at that effort before it writes the
plan. The final netlist is checked the same way (``reports/check.txt``).

The ECO keeps:

- the outline, the pins and the macros. The flow compares the new LEF's pins and outline
  with the signed-off LEF's and stops on any difference (``reports/lef_check.txt``).
- every standard cell of the signed-off bank in its place, except a held cell that the
  patch's timing repair resized and that no longer fits between its neighbours: the second
  legalization may move only new and resized cells, and the patch stage fails if any other
  cell moved. Clock gates and clock buffers keep their masters.
- the wires of every net whose pins did not change, except the nets on the scan flops' SI
  and SE pins (``BANK_ECO_FREE``) and the nets whose wire ends on a pin away from its access
  points across a gcell line (73 on this patch), which are routed again: on a routed
  database the router stopped on such untouched pins without access point (DRT-1231).
- the clock tree and the scan chains. The new registers are on no scan chain: they
  are plain ``DFFHQNx1`` spares, so scan can neither load nor observe them. The chain lengths of
  the bank stay as given in Scan.

What changes is the bank's netlist, the routing of the changed nets, and the filler. Every
view of the bank is written again: GDS, netlist, SPEF, LEF and the three Liberty files. To
hand off the patched bank, run ``make handoff HANDOFF_BANK=build/slc_bank_eco``. The
partition's sign-off for the patched bank is ``make signoff-slc_bank_eco`` (``signoff run
signoff/slc_bank_eco.toml``), and for the slice with it ``make signoff-slc_slice_eco``
(``signoff/slc_slice_eco.toml``): the top keeps its own database, since the bank keeps its
outline and pins, and its final DEF is streamed again with the changed bank's GDS
(``make final-slc_slice_eco``, ``build/slc_slice_eco/final.gds``).
``make bank-eco-bad`` shows that the netlist check, the LEF comparison and the start
database's guard fail on bad inputs.
