Bank hold buffers
=================

The signed-off bank holds 26,571 placed cells, and 4,712 of them are hold buffers, about
18%. The tree stage added 4,001 of them (its repair found 1,322 endpoints under its 8 ps
margin at FF, the worst at -61.4 ps), the global route stage 509 more and the ECO 202,
according to the stage logs and summaries of the bank's present build. This record finds the path that each
buffer sits on, so that a later rebuild of the bank can aim at the causes. The bank was
not run again.

Running the analysis
--------------------

You run the analysis with ``make hold-buffers-slc_bank``, which runs
``scripts/hold_buffers/classify.tcl`` in one OpenROAD session at 4 threads. The script
opens ``build/slc_bank/final.odb`` without writing it, with the FF libraries and the
SRAMs' typical views, reads ``build/slc_bank/final.spef`` for the one corner, and reads
the constraints as the flow does after the tree (``read_tree_constraints``, with the
port budgets counted from the built tree). The target has no prerequisite, so it never
starts a stage of the bank. A hold buffer is a ``BUF*`` or
``HB*`` cell named ``hold*``, as the flow's cell count has it, and the script stops when
its own count and the flow's differ.

For every hold buffer the script follows the worst hold path through the buffer's output
back to its startpoint and on to its endpoint, and classes it by the kinds of the two
ends. It stops with an error on a buffer that no class takes, on a buffer without a
constrained path, on a path that ends on another check than hold, and on any driver with
loads that the SPEF leaves without parasitics. The outputs are in ``build/hold-buffers/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``slc_bank/hold_buffers.txt``
     - One line a buffer: class, the driver of its chain and its position from it,
       startpoint, endpoint, slack, the delay of the hold buffers on the path, slack
       without them, launch and capture clock arrival, skew and hold time
   * - ``slc_bank/classes.txt``
     - The table below, each SRAM's clock arrival and its count of buffers
   * - ``slc_bank.log``
     - The session's log

The figures of each class are medians over its endpoints, each endpoint taken with its
worst path among the class's buffers. The slack without the buffers is an estimate: the
slack less the delay of the hold buffers on the path, since the data would arrive that
much earlier. It leaves out the lighter load on the driver once they are gone. The skew
is the capture clock's late arrival less the launch clock's early arrival, as the hold
check takes them, so it includes the 5% derates and not the credit for the part of the
tree that both share. An input's launch is the arrival of the reference register that
the SDC counts its min delay of 0 from.

Classes
-------

Run of commit 631c1fd (``make hold-buffers-slc_bank``, 99 s) on ``build/slc_bank/final.odb``
(md5 c645df30ceb755be160c338c10ea6a58) and ``final.spef`` (md5
296ceb8afd468024bfec038b217c2324), the database that signed off:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Slack (ps)
     - Chain (ps)
     - Without (ps)
     - Skew (ps)
     - Hold time (ps)
   * - Registers to SRAM write data
     - 3,427
     - 730
     - 17.3
     - 60.9
     - -42.7
     - 64.4
     - 50.0
   * - Hub inputs to registers
     - 1,046
     - 304
     - 19.3
     - 42.4
     - -21.5
     - 18.6
     - 6.2
   * - Scan links
     - 153
     - 128
     - 16.6
     - 17.7
     - -1.9
     - 31.0
     - 7.6
   * - Registers to registers
     - 36
     - 35
     - 18.0
     - 15.1
     - 2.7
     - 34.1
     - 3.2
   * - Scan inputs
     - 25
     - 4
     - 18.9
     - 79.2
     - -61.1
     - 58.4
     - 7.8
   * - Top inputs to registers
     - 21
     - 11
     - 16.4
     - 43.5
     - -16.7
     - 35.4
     - 3.8
   * - Registers to SRAM address and controls
     - 4
     - 4
     - 27.4
     - 19.0
     - 8.7
     - 35.0
     - 50.0
   * - SRAM outputs, inputs to SRAMs, clock gate enables, outputs
     - 0
     - 0
     -
     -
     -
     -
     -
   * - Total
     - 4,712
     - 1,216
     -
     -
     -
     -
     -

The session's own lines::

    hold_buffers: 4712 hold buffers
    hold_buffers: registers to SRAM write data                3427       730     17.3     60.9    -42.7     64.4     50.0
    hold_buffers: hub inputs to registers                     1046       304     19.3     42.4    -21.5     18.6      6.2
    hold_buffers: registers: clock at FF 173.5 to 255.7 ps, median 210.2 ps
    hold_buffers: sram u_data.g_group[0].g_macro[0].u_data.u_macro: clock at FF 227.4 ps, +17.2 ps from the median register, 585 hold buffers on its inputs
    hold_buffers: sram u_data.g_group[0].g_macro[2].u_data.u_macro: clock at FF 231.2 ps, +20.9 ps from the median register, 820 hold buffers on its inputs
    hold_buffers: sram u_data.g_group[1].g_macro[3].u_data.u_macro: clock at FF 171.2 ps, -39.0 ps from the median register, 36 hold buffers on its inputs

and one buffer's line of the listing (a write data bit of data SRAM 3, launched by a fill
slot register)::

    hold10000  registers to SRAM write data  _22472_/Y  1  u_fill.g_slot[1].g_half[1].data[189]$_DFF_P_/QN
               u_data.g_group[0].g_macro[3].u_data.u_macro/wd_in[61]  3.9  55.6  -51.7  170.2  237.5  67.3  50.0

The worst endpoint with hold buffers has +3.7 ps, the figure that sign-off reported for
the bank's hold.

Why the bank needs so many
--------------------------

Figures for single SRAMs, ports and chains below come from the listing of the same run,
and the SS arrivals from the tree stage's log of the bank's build.

Nearly three quarters of the buffers (3,427) delay the write data of the SRAMs, which
the fill slot registers drive through a short path (an AOI21 and a placement buffer on
the path of ``hold10000`` above). Two things add up
there. The SRAMs have a typical view only, and it asks for 50 ps of hold at every slew.
The SDC's 10% derate on the SRAMs acts on their delays and not on their checks, so the
50 ps is applied at FF as it stands, against 3 to 8 ps for a flop. And the SRAM clocks
arrive late at FF: 64.4 ps after the fill slot registers at the median, derates
included. The tree stage hangs each SRAM on the register tree by two buffers of its own
and picks the tap so that the SRAM is clocked within 10 ps of the median register at
SS, where its log gives data SRAM 0 of group 0 at 375.5 ps against 370.3 ps. At FF the
same SRAM is clocked at 227.4 ps against 210.2 ps, and the fill slot registers that
write it, behind their clock gates, launch at 160.3 ps at the median (early arrival).
The SRAM branch, with its long wire between its two buffers, most likely keeps more of
its delay from SS to FF than the register branches do. The branch delays were not split
into cell and wire here. The one data SRAM that the tree clocks early at both corners
(group 1, SRAM 3, 307.3 ps at SS and -39.0 ps from the median at FF) needs 36 buffers,
against 322 to 820 for every other data SRAM but one. That one, SRAM 2 of group 1, needs only 29 at +11.9 ps, which this
analysis does not explain.

The SRAM view's derate does not add buffers on the read side: the view's 218 ps from
clock to ``rd_out`` is still 196 ps with the early derate, and no hold buffer sits
between an SRAM output and a register.

The next 1,046 buffers sit on the inputs from the hub: 864 on ``fill_data`` (256
``u_fill.beat_data`` registers) and 136 on ``cmd_line``. The SDC gives every input a min
delay of 0 from the reference register, which is clocked at 178.2 ps at FF. The
registers that take these inputs are clocked 18.6 ps later, and with the 10 ps of hold
uncertainty and about 6 ps of hold time the input buffer and wire fall 21.5 ps short.
The hub drives these ports from flops, so their real earliest arrival is later by the
hub's clock to output and the top's wire, which the min delay of 0 does not count.

Scan takes 178 buffers. The restitched chains run from the latest clock band to the
earliest, so each chain's first flop is among the latest-clocked and its ``scan_in``
needs 79 ps of delay (25 buffers on 4 pins). The links need 153 buffers on 128 SI pins,
at a median skew of 31.0 ps with the derates. The restitch sorted the leaves in bands
of 10 ps on the tree stage's estimates.

Each repair has also left room to spare. Over all 1,216 endpoints the median hold slack
is 18.0 ps (quartiles 13.1 and 23.3 ps) against the margins of 8 ps at the tree and
global route stages and 5 ps at the ECO, so the median endpoint has about 10 ps more
than was asked.

What could cut the count
------------------------

None of these was tried. Each needs a rebuild of the bank from its clock tree or
earlier.

- Clock each SRAM ahead of the registers that write it at FF, not only level with the
  median register at SS, by choosing the tap with the FF arrival in view. The write
  data paths have little logic, and an earlier SRAM clock gives the read side more
  time, but setup at SS on both sides was not measured here.
- Replace the typical view's flat 50 ps of hold with a fast view of the SRAM, where one
  can be had. The kit's views offer none.
- Give the bank's inputs from the hub a min delay that counts the hub's clock to output
  at FF and the top's shortest wire. This is a change to the specification's partition
  budgets and to both levels' constraints.
- Start each scan chain at an early-clocked flop.
- Repair hold at the tree stage with a smaller margin, or leave more of it to the global
  route stage, where the wires are known.

Weaknesses and what was not checked
-----------------------------------

``make hold-buffers-bad`` runs the script on three bad inputs in
``tests/cases/hold_buffers/``, and each stopped with the expected message (commit
631c1fd): the placed database, which has no hold buffers (``no hold buffers in
build/slc_bank/6_place.odb``), a SPEF name that the flow never writes (``no SPEF
build/slc_bank/final_ff.spef``), and the routed SPEF from before the ECO (``606 drivers
with loads are without parasitics``, the ECO's new nets). The stop on a buffer of no
class, on a buffer without a path and on a path to another check has never fired, and no
case makes it fire.

- Each buffer is classed by the worst path through it alone. A buffer on a net that
  feeds several endpoints counts once, in the class of its worst path.
- The session loads FF only. Setup at SS on the same paths is not reported.
- The 202 buffers of the ECO are the platform's ``HB4xp67`` (196 on SRAM write data, 6
  on scan links). The tree stage bars these cells because their delay at SS is three
  times that at FF, but the ECO stage repairs hold before it calls ``restrict_cells``,
  and the restriction does not live in the database. Sign-off passed setup with them.
