Scan shift and four-state simulation
====================================

Two of the project's own checks were run for the first time: a shift and capture
simulation of every scan chain in a level's netlist, and a four-state simulation of the
top's RTL through reset. Neither is part of sign-off, which does not trace chains and
simulates in two states.

Scan shift
----------

``scripts/scan_shift/scan_shift.py`` first traces each chain in the netlist, from
``scan_in[k]`` through buffers, inverters, SDFH flops and the blocks' own chains to
``scan_out[k]``. It fails when a chain ends on another bit, forks or loops, when a scan
flop is on no chain, or when a non-scan flop drives logic. It then builds a Verilator
testbench with cell models made from the SS Liberty functions by Yosys (the ICG model is
written by the script, because Liberty gives it no function) and the SRAM models. The
bench shifts a walking one, a walking zero and a pseudo-random stream, each longer than
the longest chain, and requires every output bit to equal the input delayed by exactly the
traced length, inverted once for each SDFH and inverter on the way. It then loads a
pseudo-random state, lowers ``scan_en`` for one capture edge and unloads. Each flop must
capture its own ``D`` when its clock pin pulsed and hold otherwise, and the unloaded stream
must show that state in chain order.

The clocks are stopped while ``scan_en`` moves. Three assertions in the bench
(``scan_en_settled_before_capture``, ``scan_en_settled_before_shift`` and
``scan_en_settled_after_edge``) require ``scan_en`` to be stable for 10 clock cycles before
each capture edge and each first shift edge, and 10 cycles after each active edge. They
are the justification for the 10-cycle multicycle path on ``scan_en`` in the
implementation constraints, and the script prints their result.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Lengths (flops)
     - Flops clocked at capture
     - Result
     - Time
   * - ``slc_bank``
     - routed (the ``final.odb`` then in ``build/slc_bank``, made before the clock tree
       stage was run again)
     - 4
     - 1223, 1224, 1223, 1224
     - 3,264 of 4,894
     - pass
     - 86 s
   * - ``slc_bank``
     - placed (``6_place.odb``)
     - 4
     - 1223, 1224, 1223, 1224
     - 1,531 of 4,894
     - pass
     - 83 s
   * - ``slc_hub``
     - placed (``6_place.odb``)
     - 4
     - 3378, 3379, 3378, 3379
     - 1,976 of 13,514
     - pass
     - 246 s
   * - ``slc_slice``
     - placed (``3_place.odb``), placed bank and hub
     - 22
     - hub and banks as above, 6837 on ``clk``, 132 on ``ring_clk``
     - 13,211 of 40,059
     - pass
     - 635 s

The time is mostly Verilator's build (549 s for the top, 79 s of simulation). Chains of
odd length invert. Bits 3 to 0 of the top are the hub's chains and bits 7 to 4
up to 19 to 16 those of banks 0 to 3, as in the RTL. The routed bank's chains end on other
flops than the placed bank's, because the clock tree stage restitches them. Every
partition also holds 24 spare DFFHQN flops with no load, and the top four reset
synchronizer flops with an asynchronous reset. They are on no chain, and the trace lists
them.

The top run ends with these lines::

   scan_shift: chain 20 flush expected 6837 flops, inverting 1, measured 6837 flops, inverting 1, 0 mismatches, first at cycle -1: PASS
   scan_shift: capture 13211 flops clocked, 5860 changed: PASS
   scan_shift: assertion scan_en_settled_before_capture: 2 capture edges checked for 10 settled cycles,
     scan_en_settled_before_shift: 2 edges, scan_en_settled_after_edge: 3 changes, 0 failures: PASS
   scan_shift: slc_slice: PASS, 22 chains flushed and captured

The first top run failed every chain, although each block passed alone. The bench kept its
streams in an array of 22 queues, and Verilator 5.046 kept only the last push into each
queue, so the checks read zeros past the end of a one-bit record.
The bench now keeps fixed arrays, and fails when the number of recorded shifts is not the
number made. A 22-chain netlist of 77 flops reproduced the fault and passes now.

.. list-table::
   :header-rows: 1

   * - Top run
     - Bench with queues
     - Bench with fixed arrays
   * - Flush
     - 22 chains fail
     - 22 chains pass
   * - Capture and unload
     - 22 chains fail
     - 22 chains pass
   * - Settling assertions
     - pass
     - pass

Four-state simulation
---------------------

``scripts/four_state/four_state.py`` simulates the RTL of ``slc_slice`` in Icarus
Verilog 13 with every input driven from time 0. Both resets are held low for 60 ``clk``
cycles, released, and followed by 300 idle cycles, ten dirty victims into one set (two
writebacks), two clean victims, nine lookups (four hits, five misses) and five ring frames,
with the receivers' ready signals toggled at random. Every control output is sampled at
both edges of its clock from the first edge after its reset's release, and every payload
output whenever its valid is high.

Icarus 13 rejects a variable index followed by a part or bit select on a packed array of
two or more dimensions, which the hub uses at 13 lines in 5 files
(``slc_hub_dispatch``, ``slc_hub_evict``, ``slc_hub_intake``, ``slc_hub_response``,
``slc_hub_tracker``). Every other file compiles as written. The script therefore simulates
the hub from its Yosys elaboration (``read_slang --no-proc``, flattened, SRAM wrapper and
clock gates kept), and the rest of the slice from its RTL. The elaboration turns ``if`` and
``case`` into multiplexers, which pass X more readily than the RTL, so the hub is judged
more strictly than its source. The script also repairs its copies of the kit's SRAM models,
whose write ORs the new word into the old one and whose ``specify`` block Icarus rejects.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Checked
     - Samples
     - X or Z seen
   * - ``cl_req_ready``, ``cl_vic_ready``, ``cl_rsp_valid``, ``mem_miss_valid``, ``mem_wb_valid``
     - ``clk``
     - always
     - 1,879 each
     - none
   * - ``scan_out``
     - ``clk``
     - always
     - 1,879
     - none
   * - ``cl_rsp_status``, ``cl_rsp_data``, ``cl_rsp_last``
     - ``clk``
     - under ``cl_rsp_valid``
     - 26 each
     - none
   * - ``mem_miss_hdr``
     - ``clk``
     - under ``mem_miss_valid``
     - 16
     - none
   * - ``mem_wb_hdr``, ``mem_wb_data``, ``mem_wb_last``
     - ``clk``
     - under ``mem_wb_valid``
     - 4 each
     - none
   * - ``ring_in_ready``, ``ring_out_valid``
     - ``ring_clk``
     - always
     - 187 each
     - none
   * - ``ring_out_data``
     - ``ring_clk``
     - under ``ring_out_valid``
     - 12
     - none

The control outputs are X only at the first edge in reset and known from the second on.
One SRAM access with unknown controls was seen, in reset::

   SRAM four_state_tb.dut.u_slice.u_hub.u_reuse.u_table.u_macro enabled with write enable 1
   and address xx at 2.500 ns, in reset

The hub's reuse table clears ``sweep_done`` on ``port_rst_n``, which follows ``rst_n`` at
once, but ``sweep_row`` on ``state_rst_n``, which is ``rst_n`` registered. At power-up the
port therefore writes the sweep value at an unknown row for one cycle. The sweep rewrites
every row after the release, so the check notes the access and fails only on one after the
release. The run took 32 s, most of it in compilation.

Inputs that must fail
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``scan-shift-bad``
     - ``tests/cases/scan_shift/scan_mini.v``, a sound test netlist of 4 chains with a
       clock gate, an inverter on a link and a spare flop
     - pass
   * - ``scan-shift-bad``
     - the same with two links swapped between chains 0 and 1
     - fail: ``scan_in[0] ends on scan_out[1]``
   * - ``scan-shift-bad``
     - the same with one flop's scan enable on the tie cell
     - fail: chain 0 flush, measured length none
   * - ``scan-shift-bad``
     - the sound netlist against expected lengths with chain 2 one flop short
     - fail: chain 2 flush, measured 5 flops against 4
   * - ``scan-shift-bad``
     - the sound netlist with ``scan_en`` moved 5 cycles from the capture edge
     - fail: all three settling assertions
   * - ``four-state-bad``
     - ``tests/cases/four_state/four_state_dut_x_valid.sv``, a wrapper that makes
       ``mem_miss_valid`` unknown for one cycle
     - fail: ``mem_miss_valid`` X at cycle 20 after release

Not checked
-----------

- The hub and the top have no routed netlist yet, so only their placed netlists were
  simulated. ``make scan-shift-LEVEL`` takes ``build/LEVEL/final.v`` once it exists.
- The scan simulation is two-state and without delays. It shows the order and
  inversion of every chain and the capture path of each flop whose clock pulsed, but not
  shift hold timing, which is left to static timing in the shift mode.
- The capture compares each flop with its own ``D`` pin, so it checks the scan
  multiplexer, the scan enable and the chain order, not the logic in front of ``D``. Flops
  whose clock gate was closed at the capture edge (a third of the routed bank's and
  85% of the hub's) were checked only to hold.
- In the top bench ``clk`` and ``ring_clk`` pulse together, so no crossing between the
  two chains' domains is exercised.
- The four-state stimulus is short. It injects no ECC error and leaves ``scan_en`` at 0,
  and the payload ports have few samples with valid high. The hub's results come from its
  elaboration, not from its RTL as written.

Routed bank
-----------

``make scan-shift-slc_bank`` on the bank's final database of the ECO run (commit 4b03c63)
flushed and captured all four chains in 156 s::

    scan_shift: chain lengths 0:1223 1:1224 2:1223 3:1224
    scan_shift: capture 3264 flops clocked, 1503 changed: PASS
    scan_shift: slc_bank: PASS, 4 chains flushed and captured

Routed hub
----------

``make scan-shift-slc_hub`` on the hub's final database (the bounded route of commit
fe6cfa2, ECO skipped, 45 router markers) flushed and captured all four chains in 253 s::

    scan_shift: trace: 13514 scan flops on 4 chains, every scan flop on one chain
    scan_shift: chain lengths 0:3378 1:3379 2:3378 3:3379
    scan_shift: capture 2684 flops clocked, 1048 changed: PASS
    scan_shift: slc_hub: PASS, 4 chains flushed and captured

The netlist is written from the database, so the router's markers (shorts among them)
do not show in it. The top has not been run on a routed netlist.

Routed top
----------

``make scan-shift-slc_slice`` on the top's final database (its route bounded at the first
router iteration, 13,247 markers), with the bank's final database of the flow of commit
d9375f6 and the hub's of commit 7b2b5e0 (the same databases whose GDS the top's GDS
merges), netlists written from each database, 519 s::

    scan_shift: trace: 40061 scan flops on 22 chains, every scan flop on one chain
    scan_shift: trace: 96 flops off the chains, no load on QN: u_bank0.spare_ages_0_dffhqnx1_0, ...
    scan_shift: trace: 4 flops off the chains, reset synchronizer, asynchronous reset: u_core_reset_sync.stage1$_DFF_PN0_, ...
    scan_shift: chain lengths 0:3378 1:3379 2:3378 3:3379 4:1223 5:1224 6:1223 7:1224 8:1223 9:1224 10:1223 11:1224 12:1223 13:1224 14:1223 15:1224 16:1223 17:1224 18:1223 19:1224 20:6837 21:134
    scan_shift: capture 10120 flops clocked, 4565 changed: PASS
    scan_shift: assertion scan_en_settled_before_capture: 2 capture edges checked for 10 settled cycles, scan_en_settled_before_shift: 2 edges, scan_en_settled_after_edge: 3 changes, 0 failures: PASS
    scan_shift: slc_slice: PASS, 22 chains flushed and captured

Chains 0 to 3 run through the hub, 4 to 19 through the four banks, 20 is the top's own
chain on ``clk`` and 21 its chain on ``ring_clk`` (134 flops, against 132 at placement).
The 96 flops off the chains are those whose QN has no load; the names printed are the
banks' spare flops, and the other names of the 96 were not read one by one. Each chain
was flushed and captured once, and the assertions on ``scan_en`` (settled for ten cycles
around each capture edge) held. As with
the partitions, the netlist comes from the database, so the router's markers do not show
in it.
