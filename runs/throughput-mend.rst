Throughput: slots, dispatch order, fill lines and eviction buffer credits
=========================================================================

Three rates fell short of the specification's: a lookup every cycle, all missing, ran at
0.846 a cycle; hits with clean and dirty victims together took 0.915 operations a cycle
(the workload offered dirty victims only, so it did not show); and victims into one bank
were installed at 0.17 a cycle against the derived one every three cycles. This record
covers the diagnosis, the designs that were tried and dropped, the fix (commit 1dd3d09),
the bench that shows it (b403fb7 to a709dc1) and the new layouts of the bank and the hub.

Diagnosis
---------

A scratch copy of the bench with a monitor on the hub's and bank 0's signals (outside the
repository; the project's bench never reaches inside the design) traced 150 dirty victims
into distinct sets of bank 0. Two fills issue together every twelve cycles::

    cycle 574, 575  fill commands to bank 0
    cycle 578, 580  tag reads (both beats in)
    cycle 581, 583  row writes, fill buffer lines free
    cycle 582, 584  fill_credit and ret_kind 3 (fill done) at the hub
    cycle 583, 585  eviction buffers free; fill count 1 at 584
    cycle 585       tracker pick
    cycle 586       next fill command

Two loops bind. A fill buffer line is held twelve cycles, so two lines take a fill every
six cycles. An eviction buffer is reserved at dispatch and given back when the bank
answers, eleven cycles for a fill that does not evict and fourteen for one that does, so
two buffers a bank take a fill every 5.5 cycles. Either alone caps one bank near 0.17.

For lookups, a slot is held eight cycles with the bank's correction stage and seven slots
carry seven lookups in eight cycles. With hits and victims, lookups that lost the fast path
to a fill of the same bank waited in the tracker's pick behind every direct-path victim.

Designs that were dropped
-------------------------

Area decided between them, because the outline is frozen (the top's die area is at its
locked goal of 175,000 um2) and the floorplan check holds each partition's starting
utilization within 3 points of the specification's (bank 54%, hub 52%).

.. list-table::
   :header-rows: 1

   * - Design
     - Rates in the scratch bench
     - Why dropped
   * - Eight slots, four fill lines, four eviction buffers a bank reserved at dispatch
     - one bank 0.365, 0.282 evicting, 0.243 into one set; lookups 1.000
     - a scratch synthesis of that hub: 50,015 cells, 18,830 flops, 9,275 um2, 69.1%
       starting utilization
   * - Eviction buffers shared by the two banks of an edge (four each)
     - same loops as above, for one bank
     - a 2:1 multiplexer in front of every buffer: about 56% estimated, over the 55% bound
       with the eighth slot
   * - Bank returns a command slot at a fill's arrival rather than its tag read
     - all runs pass
     - not needed at the ports (below), and it would have restarted the bank's layout

The chosen design keeps the hub's eight buffers and moves their count into the bank: a fill
takes a token at its tag read and gives it back two edges later unless it evicts a dirty
line, and the hub returns a dirty eviction's token with ``bank_evict_credit`` once the line
has left on ``wb_``. A non-evicting fill then holds a token about three cycles.

Figures
-------

Bench of b403fb7, seed 1, on the RTL before the fix (c16a0d8) and after it (1dd3d09); the
bench of a709dc1, which adds traffic to the rates and order runs, gives the same figures
after the fix except banks at random, whose draws moved (given here from a709dc1):

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Before
     - After
   * - workload: lookups a cycle, every one missing
     - 0.850
     - 1.000
   * - workload: intake, clean and dirty victims
     - 0.928
     - 1.000
   * - rates: mixed intake, victim and response lines a cycle
     - 0.942, 0.470, 0.471
     - 1.000, 0.500, 0.500
   * - rates: one bank, no eviction / evicting / one set
     - 0.166 / 0.142 / 0.142
     - 0.363 / 0.221 / 0.225
   * - rates: banks at random, intake / victims / responses / lookups alone
     - 0.869 / 0.401 / 0.468 / 0.818
     - 0.944 / 0.465 / 0.478 / 0.907
   * - hit latency
     - 12
     - 12

``signoff run signoff/slc_slice.toml --only lock,design,bench`` on the mended RTL: bench 16 of
16 items, ``bench_lookup_ops_per_cycle=1``.

The bench cannot override parameters, so ``TRACKER_DEPTH`` was checked in a scratch copy of
the RTL with the default set to 16 and to 24 (the bench of the worktree that preceded
b403fb7): workload, mixed and one-bank rates identical to depth 13 (1.000, 1.000, 0.363,
0.221, 0.225). No other depth was run.

Synthesis (ORFS, WC) and the floorplan check on the placed databases of this run::

    slc_bank  24,896 cells (6,164 flops), 17,452 um2 with macros
              pass  starting utilization 56.8%, target 54.0% +- 3.0
    slc_hub   40,706 cells (14,194 flops), 7,367 um2 with the macro
              pass  starting utilization 54.9%, target 52.0% +- 3.0

Both partitions were then laid out from synthesis, side by side (``make final-slc_bank
abstract-slc_bank`` and ``make final-slc_hub abstract-slc_hub``, detailed routes at 8
threads)::

    slc_bank 7_cts      setup +1.9 ps at SS, hold -31.9 ps at FF, 33,263 cells, 6,447 hold buffers
    slc_bank 8_groute   setup -6.6 ps, hold -23.8 ps, overflow 0, 36,160 cells, 9,312 hold buffers
    slc_bank 9_route    setup -61.4 ps, hold -34.8 ps, router markers 0
    slc_hub  7_cts      setup -9.8 ps, hold -0.2 ps, 50,199 cells
    slc_hub  8_groute   setup -10.3 ps, hold -5.1 ps, overflow 0, 51,012 cells
    slc_hub  9_route    setup -58.6 ps (TNS -5,655 ps), hold -5.5 ps, router markers 696
                        (40,489, 11,548, 9,577, 10,122, 1,972, 1,098, 908, 696 in
                        iterations 0 to 7; 13,385 s beside the bank's ECO and sign-off)

The hub before the change ended the same bounded route with 45 markers and -38.6 ps. Its
ECO stage (threshold-voltage swaps, the markers' nets and the listed scan nets routed again)
had just started when this record was written; whether it closes the setup paths was not
seen.

The bank's hold buffers doubled with its fill lines (4,712 in the signed-off bank before the
change): every bit of the four lines is loaded from the beat register on a gated clock.

Weaknesses found and not fixed
------------------------------

- A fill that waits in the bank for an eviction token keeps the command slot that it took
  at dispatch, so dirty-evicting fills that reach one bank faster than one every 4.5 cycles
  can hold all four of its command slots and hold back its lookups (found by reading the
  RTL). A scratch probe stalled ``mem_wb_`` with 24 dirty-evicting victims to bank 0 and then
  offered 8 lookups of resident lines of bank 0: none was answered within 80 cycles, on
  the RTL before the fix as well as after it, because lookups already wait behind the older
  victims in the west station. The third design in the table removes the hold and was not
  built.
- Fills of different lines into one set are installed in an order that the slice chooses,
  so which line a later fill evicts does not follow acceptance order. The Interface now
  says so; the bench's model loosens one set for the one-set phase.

The bank to its views
---------------------

The bank's first ECO stage stopped in its router with a pin that no changed cell stood
near::

    eco: 1780 nets to route again
    [ERROR DRT-1231] Pin u_ages.write_ages\[14\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 412 DRT-1231

the stop that the hub had met on one scan pin after another. The bank now routes the nets of
every scan flop's SE and SI pins again from scratch in its ECO (flow/slc_bank/eco_free.tcl,
as the hub does), and the second ECO stage ended clean::

    eco: 6164 pins SE on SDF*, their nets routed again
    eco: 6164 pins SI on SDF*, their nets routed again
    eco: 839 cells added, 36 resized, 0 moved
    router markers 9577, 930, 717, 13, 0 (iterations 0 to 4)

    slc_bank final   setup -1.6 ps at SS, hold -7.2 ps at FF, 36,999 cells (10,151 hold buffers)

The setup path runs from the fill buffer's two-bit write pointer through the four-line
read multiplexer to a data array's write data; the hold misses are at a scan input. The
bank now also runs the clock buffer flavour swaps after its ECO (``slc_bank_SWAPS``, as the
hub)::

    slc_bank 9_swaps   setup +3.5 ps, hold -2.1 ps, swaps for hold 2, for setup 1
    slc_bank final     setup +3.5 ps at SS, hold -9.7 ps at FF

The whole make (ECO run twice) took 1 h 03 min of wall time, peak 20.8 GB. Sign-off of
this database (``signoff run signoff/slc_bank.toml -j 4``)::

    FAIL  electrical   slew clkbuf_sram_leaf_8/A 0.3757 ns at SS (at most 0.32)
    FAIL  slack        hold/func/FF -0.002444 ns, scan_in[1] to u_fill.write_ptr[1] SI
    FAIL  clocks       port_skew/func/SS 0.056969 ns (at most 0.05), 2 of 686 port registers
    FAIL  rtl          232 registers unmatched, 14 differ, 247 undecided
    PASS  lvs, drc, ir, routing, equiv, gatesim 24 of 24, bench, coverage, macros, grid, ...

Run again with ``--record`` after the four misses were listed in signoff/pending, it reads
``SIGNOFF OPEN slc_bank (not signed off): 23 passed; open: rtl, slack, clocks, electrical``
(22 min 26 s).

Not done: a third layout of the bank for these four misses. The RTL comparison's cause
was not traced; the netlist equals the synthesized one and passes the bench.

The picture of this layout (``scripts/picture.tcl`` on ``build/slc_bank/final.odb``,
supply grid left out, 0.25 um a pixel) is runs/pictures/slc_bank_final.png; it replaces
the picture of the bank before the change.
