Flat timing and targets outside sign-off
========================================

Two scripts measure what ``signoff`` leaves to the project. ``scripts/flat_timing/`` times
the slice flat in OpenSTA: it reads each level's sign-off netlist, links the top, reads the
top's SPEF and the bank's and hub's under each instance (``read_spef -path``), and applies
``constraints/slc_slice.sdc`` in ``func`` and ``shift``, one corner and one mode a session.
``scripts/targets/`` reports the starting utilization, channels, SLVT share, clock
arrival and skew, and static IR drop of each level, and the ECO figures between two
databases. Both print one ``FIGURE name value target verdict`` line a figure.

.. list-table::
   :header-rows: 1

   * - Command
     - What it reports
   * - ``make flat-timing``
     - Worst setup slack at SS and worst hold slack at FF in each mode, with TNS, failing
       endpoints and the five worst paths (``build/dev_measure/flat_timing/MODE_CORNER.rpt``)
   * - ``make targets``
     - Every level's figures against the specification's targets
   * - ``make eco-figures ECO_BEFORE=a.odb ECO_AFTER=b.odb``
     - Unmoved logic cells (same name, place and orientation) and the instances whose
       master changed
   * - ``make flat-timing-bad``, ``make targets-bad``
     - The bad inputs below, each of which must fail

Until the Makefile includes ``flow/measure.mk``, you run them as
``make -f Makefile -f flow/measure.mk TARGET``. A script exits with 2 when it could not
run or read a figure, and with 1 when a figure misses its target. Inputs other than the
defaults are given with ``FLAT_TIMING_ARGS`` (``--netlist LEVEL=FILE``,
``--spef LEVEL[:CORNER]=FILE``, ``--top``, ``--blocks``) and ``TARGETS_ARGS``
(``--settings FILE``, ``--set LEVEL.KEY=VALUE``, ``--levels``).

Flat timing on the routed bank
------------------------------

The top is not routed, so the flat run was made on a copy of the routed bank
(``build/dev_measure/bank_old``), whose netlist, written by
``scripts/flat_timing/write_netlist.tcl``, is the same file as sign-off's ``final.v`` of
that database. It was timed once as the top and once as two copies under a generated
two-bank top (``tests/cases/flat_timing/bank_pair.py``), each copy annotated by
``read_spef -path``. Sign-off's figures come from its run on the same database
(``build/signoff/slc_bank-full``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Bank as top
     - Two-bank top
   * - Setup, func, SS
     - -24.4 ps
     - -24.43 ps (TNS -81.7 ps, 7 endpoints)
     - -28.41 ps
   * - Setup, shift, SS
     - +3140.0 ps
     - +3139.96 ps
     - +3130.05 ps
   * - Hold, func, FF
     - -42.3 ps
     - -42.05 ps (TNS -1332 ps, 154 endpoints)
     - -41.94 ps
   * - Hold, shift, FF
     - -42.3 ps
     - -42.05 ps
     - -41.94 ps

The two-bank top differs from the bank alone because its clock port drives both copies,
which slows the shared clock edge (74 ps of slew at the port against 41 ps). The worst
paths inside each copy are the same as the bank's. The four sessions of the bank took
65 s at two sessions of two threads, on a loaded machine.

Three causes of difference with sign-off were found and fixed:

- With the SDC read before the SPEF, the port budgets took their reference pin from
  arrivals without wires, and hold at FF read -31.6 ps against sign-off's -42.3 ps on the
  path from ``rst_n``. The SPEFs are now read first, then the SDC, then the SPEFs again,
  because a port load set after a SPEF is not timed until it is read again.
- Read again alone, the top's SPEF drops the block halves of its nets (626 partly
  annotated drivers on the two-bank top), so every SPEF is read again.
- In shift, OpenSTA passes no rising edge through an ICG whose SE is held at 1, and the
  registers behind the 78 clock gates went untimed. Hold in shift read -8.9 ps against
  -42.3 ps. The script now holds each gate's SE at 0 in shift before the SDC is read.

At SS the reference pin of the port budgets is the one that sign-off chose. At FF it is
another register near the mean, and hold is 0.3 ps better than sign-off's.

Targets on the databases at hand
--------------------------------

Read with ``build/dev_measure/targets_dev.toml``: the routed bank copy with its SPEF and
sign-off IR reports (``build/signoff/slc_bank-full``), the bank's and hub's floorplan
databases, the hub at global route and the placed top, all copied into
``build/dev_measure/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Verdict
   * - Bank starting utilization (floorplan database)
     - 54% +- 3
     - 55.7%
     - pass
   * - Hub starting utilization (floorplan database)
     - 52% +- 3
     - 52.4%
     - pass
   * - Bank utilization, routed (cells, taps, macros)
     - none
     - 59.2%
     - recorded
   * - Hub utilization at global route
     - none
     - 69.9%
     - recorded
   * - Channels, four
     - at most 12 um
     - 11.880 um each
     - pass
   * - SLVT share, bank, hub, top
     - at most 32%
     - 0.25%, 4.06%, 0.56%
     - pass
   * - Bank clock arrival at SS, min, median, max
     - none
     - 301.2, 346.9, 420.8 ps (4,894 registers)
     - recorded
   * - Bank clock arrival at FF, min, median, max
     - none
     - 147.5, 178.2, 231.5 ps
     - recorded
   * - Bank ``report_clock_skew``, setup at SS, hold at FF
     - none
     - 329.3 ps, 131.6 ps
     - recorded
   * - Bank static IR drop, VDD and VSS
     - at most 0.5%
     - 0.827%, 0.854%
     - fail

The starting utilization here is the floorplan database's cell and macro area over the
core. It is about a point above the floorplan check's figure, which takes the area from
the synthesis report. ``report_clock_skew`` includes the uncertainty and the clock gates'
enable checks, which is why it exceeds the spread of arrivals at the registers (119.7 ps
at SS, 84.0 ps at FF). The spare flops and the SRAM clock pins are left out of the
arrivals.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``flat_timing/wrong_spef_path.args``, the bank's SPEF under a wrong name
     - status 2, ``missing input ... SPEF of slc_bank at SS``, before any session
   * - ``flat_timing/missing_block_netlist.args``, the bank netlist left out
     - status 2, ``link of bank_pair made no design``
   * - ``flat_timing/top_spef_left_out.args``, no top SPEF
     - status 2, ``626 unannotated drivers``
   * - ``flat_timing/block_spef_on_top.args``, the bank's SPEF as the top's
     - status 2, ``net _00000_ not found`` and 626 unannotated drivers
   * - ``targets/channel_5um.toml``, a channel limit of 5 um
     - status 2, four channels ``11.880 0.0..5.0 FAIL`` (the top's clock and IR drop also
       missing)
   * - ``targets/truncated_ir.toml``, a VDD report that ends before its worst drop
     - status 2, ``slc_bank.ir_drop_VDD_pct - <=0.5 MISSING``
   * - ``targets/eco_moved.tcl``, every 25th cell moved one site and ten inverters
       swapped to LVT
     - status 1, ``eco.unmoved_pct 96.00 >=97.0 FAIL``, 958 cells moved and the ten swaps
       listed

``make flat-timing-bad`` took 94 s and ``make targets-bad`` 57 s. The ECO figures of the
bank against itself read 100.00% unmoved and no changed master, in 6 s.

Flat timing of the routed slice
-------------------------------

``make flat-timing`` on the sign-off outputs of each level (netlist and SPEF from
``build/signoff/LEVEL``): the top's first full sign-off run (its route bounded at the
first router iteration), the hub's second sign-off run (bounded route, no ECO) and the
bank's sign-off run of the flow of commit d9375f6, four copies of the bank. About 8 minutes,
two sessions at a time::

    flat_timing: shift_SS setup worst 94.64 ps, tns 0.00 ps, 0 failing, 225 s
    flat_timing: func_SS setup worst -246.93 ps, tns -5917.11 ps, 233 failing, 227 s
    flat_timing: shift_FF hold worst -42.76 ps, tns -334.96 ps, 32 failing, 202 s
    flat_timing: func_FF hold worst -42.76 ps, tns -334.96 ps, 32 failing, 210 s
    flat_timing: negative slack

The five worst setup paths at SS in ``func`` all end at scan outputs (``u_hub`` chain 3
to ``scan_out[3]``, -246.9 ps; ``u_bank2`` to ``scan_out[14]``, -240.2 ps), which the
top's sign-off also misses (``output_setup/func/SS`` -255 ps): in the flow the scan ports
are timed over ten cycles, in sign-off's ``func`` mode at one. How many of the 233 failing
endpoints are scan ports was not counted (the report keeps five paths). The worst hold
path at FF is ``u_bank0/u_return.ecc_uncorrected`` to ``u_counters.event_q[4]``,
-42.8 ps, against -32.1 ps in the top's sign-off on the blocks' timing views: 10.7 ps worse
flat, from inside the bank. The check fails, as it must on negative slack.

Targets of the first full set
-----------------------------

``make targets`` on the same three levels (the top's and the hub's final databases and
sign-off runs, the bank's of the flow of commit d9375f6), 3 minutes 24 seconds. The first
attempt stopped on the top's IR report::

    targets: slc_slice.ir_drop_VDD_pct: .../slc_slice/ir/VDD.log: drop 0.0299 V of 0.7 V is not its 4.28%

The report prints the drop with three significant digits (``2.99e-02 V``), so its share
of the supply can differ from the report's own two-place percentage by up to 0.012 points
at that size, and the check allowed 0.006. The check now allows half a unit of the drop's
last printed digit besides the percentage's own rounding, and a new bad input
(``tests/cases/targets/inconsistent_ir``, the same report with 4.30%) must still fail;
``make targets-bad`` passed with all four cases failing as they must (channel_5um,
truncated_ir, inconsistent_ir with status 2, eco_moved with status 1). The second run::

    FIGURE slc_bank.utilization_start_pct 55.7 51.0..57.0 PASS
    FIGURE slc_bank.utilization_pct 59.7 - RECORD
    FIGURE slc_bank.slvt_pct 0.31 <=32.0 PASS
    FIGURE slc_hub.utilization_start_pct 52.4 49.0..55.0 PASS
    FIGURE slc_hub.utilization_pct 69.7 - RECORD
    FIGURE slc_hub.slvt_pct 1.18 <=32.0 PASS
    FIGURE slc_slice.slvt_pct 0.81 <=32.0 PASS
    FIGURE slc_slice.channel_u_bank0_u_bank1_um 11.880 0.0..12.0 PASS
    FIGURE slc_slice.channel_u_bank1_u_hub_um 11.796 0.0..12.0 PASS
    FIGURE slc_slice.channel_u_hub_u_bank2_um 11.964 0.0..12.0 PASS
    FIGURE slc_slice.channel_u_bank2_u_bank3_um 11.880 0.0..12.0 PASS
    FIGURE slc_bank.clock_clk_SS_arrival_spread_ps 79.43 - RECORD
    FIGURE slc_hub.clock_clk_SS_arrival_spread_ps 93.64 - RECORD
    FIGURE slc_slice.clock_clk_SS_arrival_min_ps 632.75 - RECORD
    FIGURE slc_slice.clock_clk_SS_arrival_max_ps 967.16 - RECORD
    FIGURE slc_slice.clock_clk_SS_arrival_spread_ps 334.41 - RECORD
    FIGURE slc_slice.clock_ring_clk_SS_arrival_spread_ps 2.62 - RECORD
    FIGURE slc_bank.ir_drop_VDD_pct 0.250 <=0.5 PASS
    FIGURE slc_bank.ir_drop_VSS_pct 0.249 <=0.5 PASS
    FIGURE slc_hub.ir_drop_VDD_pct 0.376 <=0.5 PASS
    FIGURE slc_hub.ir_drop_VSS_pct 0.376 <=0.5 PASS
    FIGURE slc_slice.ir_drop_VDD_pct 4.271 <=2.5 FAIL
    FIGURE slc_slice.ir_drop_VSS_pct 8.743 <=2.5 FAIL
    FIGURE slice.ir_drop_VDD_sum_pct 4.647 <=3.0 FAIL
    FIGURE slice.ir_drop_VSS_sum_pct 9.119 <=3.0 FAIL
    targets: FAIL a target is not met

(Extract; every figure is in ``build/dev_measure/targets/figures.txt``.) Utilization,
channels and SLVT share meet their targets at every level; the sum of the IR drops does
not, from the top's own drop.

The top's IR drop, as read from the sign-off run's voltage files: VSS is worst along the
row at y 350.46 um, the top row of the channel between ``u_bank2`` (to y 349.38 um) and
``u_hub`` (from y 361.34 um), 61 mV at x 80 to 87 um, and 56 mV in the channel above the
hub; elsewhere VSS stays under 30 mV. Each block's current enters at one node per rail
(``u_bank0`` VDD 670.1 mV, each bank's VSS 25 to 28 mV). In the lower channel the top's
M8 straps, which the blocks' halos cut, leave VSS one strap across the width and VDD
straps only at the channel's ends; why VSS, not VDD, is the worse there was not traced.
The grid is open work.

Not run
-------

The ECO figures (unmoved cells, equivalence) wait for the late change.
The specification gives no number for clock latency or skew, so those figures are
recorded without a verdict.
