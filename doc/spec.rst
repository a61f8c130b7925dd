Specification
=============

The slice ``slc_slice`` is one of sixteen slices (2 MB in all) of the system cache of a
mobile processor. It is an exclusive victim cache: it holds only lines that the CPU
cluster's L3 evicts into it. A lookup that hits returns the 64-byte line in two 256-bit
beats and invalidates it, so the line is never held by the slice and the cluster at once.
A lookup that misses goes to memory, which answers the cluster directly. Dirty victims are
always installed. Clean victims are admitted by a table of 2-bit reuse counters, which also
sets their insertion position in the set's replacement order, as in "Telum II at Hot Chips
2024", section "Virtual L3". Evicted dirty lines are written back.

The slice holds 128 KB in four banks of 64 sets and 8 ways. It runs at 1.0 GHz at the SS
corner (0.63 V, 100 C) in ASAP7. What you can see at the ports and registers is given in
Interface, and the ports between the top, the hub and the banks in Partition interfaces.

Levels and partitions
---------------------

The hub and the bank are hardened on their own and placed as blocks in the top. The bank
is one hardened block placed four times, interleaved by set (line bits 5:4 select it).

.. list-table::
   :header-rows: 1

   * - Level
     - Module, instance
     - Cells (estimate)
     - Contents
   * - Top
     - ``slc_slice``
     - 11,000
     - West stations, east memory queues, ring node, configuration crossing, ECC counters
   * - Hub
     - ``slc_hub``, ``u_hub``
     - 21,000
     - Intake, tracker, response slots, eviction buffers, reuse table (one 256x32 SRAM),
       admission, crossbar to the banks
   * - Bank
     - ``slc_bank``, ``u_bank0`` to ``u_bank3``
     - 20,000 each
     - Tag SRAM, eight data and two check-bit SRAMs, ages in flops, command queue, fill
       buffer, SEC-DED

The cell counts are the plan's estimates at about 0.16 um2 a cell. The first synthesis
replaces them (see Figures from the first synthesis).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Where
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - Every level. The partitions get it as a port.
   * - ``ring_clk``
     - 10 ns in both modes, asynchronous to ``clk``
     - Top only: ring node and configuration registers

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1 and runs
``clk`` at 100 MHz. Each clock runs while its reset is asserted.

Both resets are asynchronous at the pin and are released through a two-stage
synchronizer (``slc_reset_sync``) in their own domain. Registers use a synchronous
active-low reset, because the ASAP7 library has no scan flop with an asynchronous reset.
The top synchronizes ``rst_n`` once and passes the result to the hub and the banks.

What each reset does alone is given in Interface, section Resets. Inside the slice a core
reset runs as follows:

1. While ``rst_n`` is low, every valid bit, queue, tracker entry, slot, buffer and station
   is cleared, the ages return to way ``i`` at age ``i``, and no port is ready.
2. After the release, each bank writes its 64 tag rows with every way invalid (64 cycles)
   and the hub writes its 256 reuse rows with every counter at 2 (256 cycles). The hub
   raises ``ready`` when its sweep ends. The banks start at the same edge and finish first.
3. The top raises ``cl_req_ready`` and ``cl_vic_ready`` once the hub's ``ready`` is high and
   the configuration has been copied in, about 260 cycles after the release. A lookup
   accepted at that first edge is handled like any other.

The configuration lives in the ring domain and survives a core reset. The crossing copies it
into the core again after the release, before the sweep ends. A ring reset alone returns the
configuration to its reset values. The core keeps running and takes those values within
three ``ring_clk`` cycles and four ``clk`` cycles of the pin's release (``ring_rst_n``).

A core reset can fall between the two beats of a victim or a writeback. The cluster and
memory must then abandon the partial line (Interface, section Resets). The victim receiver
also drops a beat with ``last`` high when it expects a first beat, so that a stray second
beat cannot shift every later line by one beat.

Operation
---------

This section gives the behaviour in the order an operation meets it. Where the order of two
events is free, the testbench must accept either.

Intake and tracker
~~~~~~~~~~~~~~~~~~

The west station registers ``cl_req_`` and ``cl_vic_``, which can both transfer at one edge,
and passes lookups and victim beats to the hub. It passes a lookup only after every victim
beat accepted at the same or an earlier edge has been passed. The hub allocates one
operation a cycle: a lookup, or a victim at its first beat. A victim's second beat needs no
allocation, so a victim beat every cycle and a lookup every other cycle run together.

The tracker has ``TRACKER_DEPTH`` entries (legal range 13 to 24, 13 in the RTL). A lookup
is allocated only while at least two entries are free, so one entry is always left for
victims. The hub counts the free entries of the next cycle at each edge, with the
retirements and the allocation of that edge, so the count never lags a retirement. At
allocation the entry records every live entry with the same line, and it is not dispatched until all of
them have retired. Same-line operations therefore leave the hub in acceptance order, and
different lines never wait for each other.

The hub sends at most one command a cycle to each bank. A lookup that waits for no older
operation goes to its bank in the cycle that it is allocated (the fast path). A dirty
victim, and a clean victim once it is admitted, can likewise go without waiting for the pick
(the direct path). Every other entry waits for the tracker's pick, one entry a cycle. The
picked entry goes first. A victim on the direct path gives way to it, and also to a lookup
that takes the fast path to the same bank in that cycle, and then waits for the pick. A
lookup that cannot take the fast path (it waits for an older entry of its line, finds no
response slot, or the picked entry goes to its bank) takes nothing from a victim. A lookup therefore loses the fast path to another entry only when
that entry is picked for the same bank, and a picked entry is never passed. Victims of
different lines can thus reach a bank in another order than they were accepted.

An entry retires as follows.

.. list-table::
   :header-rows: 1

   * - Operation
     - Retires when
   * - Lookup, hit
     - The west station reports (``rsp_taken``) that the cluster took its second beat
   * - Lookup, miss
     - Its miss header leaves its response slot for the hub's miss output
   * - Victim, admitted
     - Its second beat has been handed to its bank
   * - Victim, not admitted
     - The admission decision is made and both beats have been taken from ``cl_vic_``

Note that a lookup miss retires when its header leaves its response slot, not when
``MEM_READ`` leaves on ``mem_miss_``. A later miss of the same line follows it through the
hub's miss output and the miss queue in order. A victim of the same line accepted after the
lookup can be installed before the ``MEM_READ`` leaves the slice. An exclusive cluster does
not send such a victim, because it holds no line that it is looking up.

Credits and slots
~~~~~~~~~~~~~~~~~

A bank never stalls and the hub takes every bank return in the cycle that it arrives, so
every return has its place before the bank makes it. The hub dispatches a command only with
a free command slot in the bank, and also a free fill buffer line for a fill or a free
response slot for a lookup. The bank counts its own eviction buffers in the hub and reads a
fill's tags only while it holds one.

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
     - Taken
     - Given back
   * - Bank command slot
     - 4 per bank
     - Any command, at dispatch
     - When the command's tag read issues (``cmd_credit``). A fill keeps it until both of
       its beats are in and the bank holds an eviction buffer for it, and a waiting lookup
       until it reads.
   * - Bank fill buffer line
     - 4 per bank
     - A fill, at dispatch
     - After the fill's tag write (``fill_credit``)
   * - Response slot (a line, its status and a miss header)
     - 8
     - A lookup, at dispatch
     - When the last response beat loads into the hub's response register, or the miss
       header leaves for the miss output (the port register or the one place behind it,
       whichever is free). The slot is offered to a lookup in that same cycle.
   * - Eviction buffer (a line and its header)
     - 2 per bank, 8 in all, counted by the bank
     - A fill, in its bank, as its tag read issues
     - In the bank two edges later when the fill evicts no dirty line (victim way empty,
       clean or the fill's own line). Otherwise by the hub, once the evicted line's second
       beat has left on ``wb_`` (``bank_evict_credit``).
   * - Tracker entries kept for victims
     - 1 of ``TRACKER_DEPTH``
     - A victim, at allocation
     - At retirement
   * - Writeback queue (top)
     - 8 lines
     - Valid/ready from the crossbar, not reserved
     - When memory takes the line's second beat
   * - Miss queue (top)
     - 4 headers
     - Valid/ready from the hub, not reserved
     - When memory takes the header

A miss keeps its response slot until its header leaves for the miss output, and it leaves
only while the place behind the port register is empty, so a miss never needs a place that
it does not hold. Because of the kept entry, and as
long as the cluster sends no victim of a line whose lookup is still outstanding,
back-pressure on ``cl_rsp_`` and ``mem_miss_`` never closes ``cl_vic_``, but the rate of one
line every two cycles is then not held.

The hub sends the two beats of a fill in consecutive cycles, in command order, the first no
earlier than the cycle after the command. It never holds fill beats back for a command
credit, because the bank returns a fill's credit only once both beats are in.

Admission and the reuse table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dirty victim is always admitted, at position 0. A clean victim reads its counter ``c``
(line bits 23:12, row ``line[23:16]``, counter ``line[15:12]``) and is admitted at
``INSERT_POS[c]`` when ``c >= THRESHOLD``. Below the threshold it is sampled: one in every
``SAMPLE_N`` such victims is admitted at position 7, as set out in Interface, section Normal
operation. The sample count runs in the order of the admission reads.

The reuse table is one single-port SRAM (``fakeram7_256x32``) without write mask. In every
cycle its port does exactly one of the following, in this order of priority:

1. The admission read of a clean victim, in the cycle after its first beat is allocated.
   The decision is taken from the read data in the next cycle.
2. The write of the update in progress, whose row was read in an earlier cycle. It writes
   the row with one counter changed by one, saturating at 0 and 3.
3. The read of the oldest queued update, when no update is in progress.

A hit adds an update of +1 when its first beat reaches the hub. A fill done that reports
``ret_clean_drop`` adds an update of -1 for the dropped line. The queue holds two updates,
the one in progress included, until its write. An update that finds both places taken is
dropped and pulses ``train_dropped``. Every write pulses ``train_done``. An admission read of
a row whose write is pending reads the SRAM's old row, with no bypass.

Because the outcome of an admission depends on the hub's timing of returns, a reference
model that does not follow that timing can check admissions exactly only while no update is
queued, and can check ``TRAIN_DONE + TRAIN_DROPPED`` against the number of hits and clean
drops at any idle point.

Bank pipeline
~~~~~~~~~~~~~

Each bank holds one tag row per set (``valid``, ``dirty``, ``tag[29:0]`` for each of eight
ways) in ``fakeram7_64x256``, the line data in eight ``fakeram_256x128`` in two groups of
four (``way[2]`` picks the group, row ``{set, way[1:0]}``), and eight (72,64) SEC-DED codes a
line in two ``fakeram_256x64``. The tag SRAM has one port and no write mask, so a hit or a
fill is a read-modify-write of the whole row.

Lookups wait in a lookup queue and fills in the fill buffer. A lookup that arrives to an
empty queue can read the tags in the next cycle. The tag port then runs this schedule:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Tag port
     - Work
   * - i
     - Read of the set
     - The command leaves its queue and its ``cmd_credit`` pulses
   * - i+1
     - No read
     - Compare eight ways, choose the way, read the data and check bits of that way
   * - i+2
     - No read of the same set if the command writes the row
     - The raw line and its syndrome are registered. The ages move, and a fill writes its
       data and check bits.
   * - i+3
     - Write of the row, if the command changes it
     - Correct the line. Beat 0, the miss, or the fill done is registered. A fill frees its
       fill buffer line.
   * - i+4
     - Any
     - Beat 1 of a hit or an eviction

A hit and every fill write the row, and a miss does not. No command reads a tag row between
another command's read and write of that row, so the row that a command writes back is never
stale, and a lookup never sees a way whose data a fill has already replaced. Reads of
different sets can follow every two cycles, and returns never overlap.

When the port is free for a read, it takes the oldest lookup that is not waiting, or the
oldest fill whose two beats are in the fill buffer, provided that the bank holds one of its
eviction buffers. When both are ready, the kind that did not take the last read goes first,
and a lookup goes first after reset. The alternation keeps a hit's latency unchanged when no
fill waits, and bounds the wait of a ready fill to one lookup.

A fill takes its eviction buffer at the edge that ends its tag read. When it evicts no dirty
line, it gives the buffer back two edges later, as it leaves the stage after the compare, and
another fill can read the tags from that edge. A fill that evicts a dirty line keeps the
buffer until the hub returns it with ``evict_credit``, and another fill can read the tags
from the edge at which the bank registers that pulse.

A lookup is compared with the lines in the fill buffer when it arrives. When its line is
there, it waits in the lookup queue, keeping its command slot, and reads the tags only after
that fill's tag write. It then hits. This is the frozen design. The late change answers such
a lookup from the fill buffer instead (see Late change: answer from the fill buffer).

A fill takes its own line's way if the set holds it (the line keeps the dirty state of
either copy and nothing is evicted), else the lowest-numbered invalid way, else the way of
age 7. A valid victim way is read and checked. A dirty one is returned in two eviction
beats, and a clean one is dropped with ``ret_clean_drop``. The fill's own line is never in
the set while the cluster keeps exclusivity, and the rule stands as a guard.

The ages are three bits a way in flops and are a permutation of 0 to 7 over the eight ways
at all times, invalid ways included. A fill at position ``p`` into a way of age ``a`` moves
every other way with an age from ``p`` to ``a`` one step toward ``a``, and the filled way
takes age ``p``. A hit on a way of age ``a`` gives it age 7 and moves every way older than
``a`` one step younger. Age 7 is the oldest.

A clean hit with an uncorrectable error is invalidated and returned as a miss. The other
ECC outcomes are in Interface, section Errors. ``err_inject`` corrupts what fills store.

Late change: answer from the fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late change came after the bank was signed off, and it is applied to the signed-off
bank as an ECO. The frozen RTL (commit 4b03c63) does not contain it. The change is kept as
patches in ``eco/``, one for the bank RTL, one for the reference model and one for the
bench. ``make eco-sources`` applies them to a copy of ``rtl/`` and ``tb/`` in ``build/eco``,
and ``make bench-eco``, ``coverage-eco`` and ``mutants-eco`` run the bank's checks on that
copy (``signoff/slc_bank_eco.toml``).

With the change, a lookup whose line is in the fill buffer when it arrives no longer waits
for that fill's tag write. It reads the tag port when the port is free, as any lookup does,
and is answered from the fill buffer line:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Answered lookup
   * - i
     - Reads the tag port. It never uses the row, so a pending write of its set does not
       hold it back. Its fill buffer line is marked as answered.
   * - i+1
     - Is taken as a hit that writes no row, with the dirty state of the fill (and of the
       old copy, when the set holds the line too)
   * - i+2
     - The line goes from the fill buffer into the raw line register with the corruption
       that ``err_inject`` asks for, and the syndrome register takes that corruption's
       syndrome, which is what the check-bit decoders give for a line stored with the
       fill buffer's check bits (they are the encoding of its line)
   * - From i+3
     - Corrected and returned in two beats, as a hit read from the data array is

The answer is a hit in every other respect. It counts in the ECC registers and trains the
reuse counter, and its timing is that of a hit, so an uncontended lookup answered from the
fill buffer takes 12 cycles. The fill itself still runs, before or after the lookup. It
evicts its victim way, returns a dirty victim line in two eviction beats and drops a clean
one with ``ret_clean_drop``. Only its install is cancelled: its tag write leaves its way
invalid and its age move is dropped. Because the answered lookup makes no age move either,
the ages of the set stay as they were before the fill.

A lookup that reaches the tag port only after the fill's tag write, because it was behind
other lookups in the queue or arrived in the cycle of that write, hits the installed line
as in the frozen design. The answer therefore shows at the ports only in its latency and,
in a set that was not full, in the replacement order that follows (Interface, section Late
change: answer from the fill buffer).

The change also lets a lookup go first after a cycle in which the tag port was free and
took no read, not only after reset. A lookup that arrives as its own fill becomes ready
then goes ahead of that fill instead of waiting two cycles behind it. A fill still waits
for one lookup at most.

The change adds eight flops: ``s1_answer`` in ``slc_bank_scheduler``, which marks an
answered lookup in the compare stage, ``s2_answer`` in ``slc_bank_tag_match``, which marks
it in the stage after the compare and steers the multiplexers below from a register, and in
``slc_bank_fill_buffer`` a cancel flag for each of the four fill buffer lines and the two
bits of the read select ``line_slot``. The read select replaces the write pointer on the
fill buffer's read multiplexers: it is loaded from the next values of the answer, its slot
and the write pointer, so that it holds the answered lookup's slot while the answer stands
in the stage after the compare and the write pointer at every other time, and the
multiplexers' select still starts from a register. It adds a 2:1 multiplexer on 512 data bits and 64 syndrome
bits in front of the raw line register in ``slc_bank_data_path``, after the check-bit
decoders, so that the decoders and the data arrays' read lines stay as they are (a
multiplexer in front of the decoders made the ECO rebuild their XOR trees; run record
Bank late change: the ECO on the signed-off bank), and about 30 gates of
control in ``slc_bank_scheduler``, ``slc_bank_fill_buffer``, ``slc_bank_tag_match``,
``slc_bank_tag_write``, ``slc_bank_ages`` and ``slc_bank``. No port of the bank changes.
With the multiplexer still in front of the decoders and two fill buffer lines, a synthesis
of each changed module alone with Yosys and ABC on the ASAP7 RVT cells, outside the
project's flow, gave 578 more cells in ``slc_bank_data_path``, 14 in
``slc_bank_fill_buffer``, 9 in ``slc_bank_scheduler``, 11 in ``slc_bank_tag_write`` and
109 in ``slc_bank_tag_match``, where ABC rebuilt the compare differently. The multiplexer
cannot come from the spare cells alone (12 clusters of 13 cells), so the physical ECO has
to place new cells for it.

The new logic sits on three paths that the signed-off bank timed without it: the
multiplexer between the check-bit decoders and the raw line register (one gate), the
arriving lookup's compare with the fill buffer to the tag read enable, which now also
drives the hazard exemption (one gate), and the tag port's alternation flop, whose enable
now also takes the free port. None of them has been timed.

The pipeline model's late-change run (``model bank_pipe_eco``) answers a lookup that reads
the tags before its fill does. The RTL also answers a lookup that reads the tags in the
cycle after the fill's compare, beside the fill's pending row write, which the model's
tag-port rule does not allow. That schedule is checked by the bench alone, and ``make
model`` has not been run for the change.

Memory queues and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank returns its misses and evictions on one port in the order that it decides them. The
crossbar moves one eviction line every two cycles from the eviction buffers to the
writeback queue, so an eviction can wait behind those of other banks. The hub therefore
holds a miss from bank ``b`` in its response slot while any eviction that bank ``b``
returned before the miss has not yet entered the writeback queue. Each miss records, on
arrival, the eviction buffers that hold a line from its bank, and leaves when all of them
have passed their line on.

At the head of the miss queue, a miss whose line matches a line in the writeback queue
waits until memory has taken that writeback's second beat. Memory must order a read after
an accepted write to the same line. Misses and writebacks of different lines leave in any
order.

Register ring
~~~~~~~~~~~~~

The ring node sits in the top on ``ring_clk``. It registers ``ring_in_`` and drives
``ring_out_`` from a register, holds ``ring_in_ready`` low while it is in reset or holds a
frame that ``ring_out_ready`` has not taken, and follows the frame rules in Interface,
section Register ring. Writes to registers 0x00 to 0x03 cross to ``clk`` through a
request and acknowledge handshake (``slc_sync`` on each control bit) with the data held
steady, and take effect within 10 ``clk`` cycles after the reply leaves the node. Reads of
registers 0x08 to 0x11 take a snapshot through the same kind of handshake. The data skew
across a crossing is at most 1 ns.

Hit pipeline and bound
----------------------

The bound counts from the edge that accepts a lookup on ``cl_req_`` (edge 0) to the edge
that transfers its second beat on ``cl_rsp_``, for an uncontended hit in the farthest bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or SRAM capture
     - Level
   * - 0
     - West station takes the request
     - Top
   * - 1
     - Hub intake
     - Hub
   * - 2
     - Tracker check and allocate, dispatch register
     - Hub
   * - 3
     - Bank command register (queue entry)
     - Bank
   * - 4
     - Tag SRAM captures the set
     - Bank
   * - 5
     - Data and check-bit SRAMs capture ``{set, way}``
     - Bank
   * - 6
     - Raw line and syndrome registers
     - Bank
   * - 7
     - Line corrected, return register holds beat 0
     - Bank
   * - 8
     - Hub return register
     - Hub
   * - 9
     - Hub response register
     - Hub
   * - 10
     - West station drives beat 0
     - Top
   * - 11, 12
     - Beats 0 and 1 transfer
     - Top

That is 12 cycles against the bound of 13. Every partition port is driven from or captured
in a flop, so edges 0 to 1, 2 to 3, 7 to 8 and 9 to 10 are wires between partitions, with
one cycle each. The bank wires run on M7. Read and correction would fit one cycle only with
LVT cells (about 880 ps against about 1,020 ps with RVT), so the bank corrects in a stage of
its own (edge 6 to 7). The spare cycle is kept for a station between the hub and the far
banks if the flat timing needs one.

With the late change, a lookup of a line whose victim is still in its bank's fill buffer
meets the same bound once it no longer waits in the tracker for that victim. The tracker
holds the lookup until the victim has handed its second beat to the bank, which in the
bench ends 3 edges after the edge that took a dirty victim's last beat, and 4 edges after
for a clean victim, whose admission read takes a cycle more. The order run measured these
latencies in cycles, the same in all four banks, on the frozen RTL and on the patched copy
(``make bench-eco``, patches of commit 0795c39; the frozen column is the same bench on the
frozen RTL):

.. list-table::
   :header-rows: 1

   * - Lookup accepted, edges after the victim's last beat
     - Dirty victim, frozen
     - Dirty victim, late change
     - Clean victim, frozen
     - Clean victim, late change
   * - 0
     - 19
     - 17
     - 20
     - 18
   * - 1
     - 18
     - 16
     - 19
     - 17
   * - 2
     - 17
     - 15
     - 18
     - 16
   * - 3
     - 17
     - 12
     - 17
     - 15
   * - 4
     - 15
     - 13
     - 17
     - 12
   * - 5
     - 14
     - 12
     - 15
     - 13
   * - 6
     - 13
     - 13
     - 14
     - 12
   * - 7
     - 12
     - 12
     - 13
     - 13
   * - 8
     - 12
     - 12
     - 12
     - 12

The rows above 13 in the late-change columns are lookups that still wait in the tracker. A
lookup takes 13 cycles when it reaches the bank in the cycle after its fill read the tags,
or in the cycle of that fill's tag write, and then reads the port one cycle later.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro (wrapper)
     - Count
     - Organisation
   * - Tags
     - ``fakeram7_64x256`` (``slc_sram_64x256``)
     - 1 a bank
     - Row per set, 32 bits a way
   * - Data
     - ``fakeram_256x128`` (``slc_sram_256x128``)
     - 8 a bank
     - Two groups of four, row ``{set, way[1:0]}``
   * - Check bits
     - ``fakeram_256x64`` (``slc_sram_256x64``)
     - 2 a bank
     - One a group, eight (72,64) codes a line
   * - Reuse table
     - ``fakeram7_256x32`` (``slc_sram_256x32``)
     - 1 in the hub
     - 16 two-bit counters a row

That is 45 macros. Every SRAM has one port, reads after the capturing edge with about 218 ps
clock to output, and returns the old word on a read during a write. The kit ships no model
for ``fakeram7_64x256``, so the project writes one for simulation.

The kit gives one typical timing view of each SRAM, which the constraints derate by 10% at
SS and FF (section Budgets). Every timing figure of every level rests on these views and
is therefore an estimate.

Floorplan
---------

The die is a 4:1 strip, about 208 um wide and 832 um tall, between the cluster (west) and
the coherent interconnect (east). From north to south it holds bank 0, bank 1, a middle
band about 80 um tall, bank 2 and bank 3, with 12 um channels between them. The middle band
holds, from west to east, the cluster stations, the hub, and the memory queues, east
stations and ring node. Banks 2 and 3 are mirrored about x, so every bank faces the hub
with its pin edge. A top-level margin of about 5 um runs around the die for pin escape and
ring repeaters.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (estimate)
     - Contents and utilization
   * - Bank
     - 190 x 170 um
     - 11 macros (14,197 um2) and 20,000 cells (about 3,200 um2), 54%
   * - Hub
     - 124 x 65 um
     - 1 macro (351 um2) and 21,000 cells (about 3,800 um2), 52%
   * - Top
     - 208 x 832 um die
     - Five partitions, 11,000 cells in the middle band, channels and margins

In each bank the data macros stand in a row along the edge away from the hub, each with its
pin side facing a routing channel. The tag and check-bit macros sit between them and the
logic, and the lookup pipeline, fill buffer and return register lie along the pin edge. The
bank leaves low density around the fill buffer, the return register and the tag-write and
age control, where the flow places spare cells after global placement for the late change.

The hub carries the bank buses on its north and south edges (M3 and M5 pins), the cluster
side on its west edge and the memory side on its east edge (M4 and M6 pins). Signals to banks
0 and 3 cross banks 1 and 2 on M7. The cluster pins of the top take the middle third of the
west edge and the memory pins the middle third of the east edge. The ring enters on the north
edge and leaves on the south edge, and the scan ports sit on the north and south edges.

Partitions route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and their supply pins on
M6. The top routes signals on M7 only, and M8 and M9 carry its power mesh.

Clocking and scan
-----------------

Each partition builds its own clock tree to a latency budget, and the top balances its own
registers and the partitions' clock pins to it. SRAM clock pins hang on the register tree.
Clock gates (``slc_clock_gate``, ``ICG`` cells with the test enable on ``scan_en``) cover the
age flops, tracker entries, response slots, eviction buffers, fill buffer and queues. The
ring domain has its own small tree on ``ring_clk``.

Scan is mux-D, with ``SDFH`` flops swapped in after synthesis. Each partition has four
chains, declared as ports in its RTL. The top has one chain for its ``clk`` registers and one
for its ``ring_clk`` registers, so ``scan_in`` and ``scan_out`` are 22 bits wide: the hub's
four, four for each bank, and the top's two. No chain ends on a synchronizer's first stage,
and the synchronizers' first stages are left out of the chains. Shift runs at 100 MHz on both
clocks.

Power
-----

The static IR-drop limit of 3% a rail is shared between the levels, because their drops
add: 0.5% inside a partition and 2.5% in the top. The top is fed from flip-chip bumps at a
50 um pitch for each rail, and each bump is modelled as source points on the M9 straps under
its 16 um pad. Each SRAM is counted at 3 mW. SLVT cells are used only by timing repair and
stay under 32% of the cells at every level.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup and hold uncertainty
     - 30 ps and 10 ps on every clock
   * - OCV
     - 5% early and late on cells and nets, 10% on the SRAMs (typical view only)
   * - Cluster ports
     - 450 ps input and output delay, in ``func``
   * - Memory ports
     - 550 ps input and output delay, in ``func``
   * - Ring ports
     - 4 ns input and output delay, in both modes
   * - Ports in ``shift``
     - 40% of the shift period in and out
   * - Partition ports
     - Registered at the pin, 35% of the period (350 ps) inside the partition, the rest
       for the top's wire. The hub's inputs from the banks and the west station take 65%
       inside, 35% outside
   * - Crossings between ``ring_clk`` and ``clk``
     - Handshake, at most 1 ns of data skew
   * - Corners
     - Setup at SS (0.63 V, 100 C), hold at SS and FF
   * - Cells
     - The estimates above. The limit is twice each estimate.

A partition port has 350 ps inside the partition for the clock-to-output of its flop, or
for the gates before its first flop and that flop's setup. The top then has 650 ps less the
uncertainty for the wire between two partitions.

The hub is the exception. Several of its inputs from the banks and the west station
(``bank_ret_valid``, ``bank_ret_tag``, ``bank_ret_kind``, ``vic_valid``, ``vic_last``,
``rsp_ready``) enable clock gates, and the tree clocks a gate about 240 ps ahead of the
registers behind it. With 35% inside, the hub's first clock tree missed setup by 197 ps on
these paths. Every such input leaves a flop in the bank or the west station with no logic
on the way, so the hub takes 65% of the period for them and leaves 35% (350 ps) for the
source's clock-to-output and the top's wire. The bank's own budget still allows 350 ps for
its outputs, so the two budgets together exceed the period on paper. The top's timing with
the blocks' views, and flat timing, are what show that these paths close. The longest is from the hub to bank 0 or
bank 3, about 200 um north or south over the near bank on M7, plus up to about 100 um along
the band, with repeaters.

Derivation of the main sizes
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Hit latency
     - 12 of 13 cycles
     - Table in Hit pipeline and bound
   * - Tracker
     - 13 to 24 entries
     - A hit holds its entry from allocation (edge 2) until the ``rsp_taken`` pulse of
       its second beat (edge 12) reaches the hub, where it is used at the pin, and the
       entry is offered again at edge 14. A miss holds its entry until its header leaves
       its response slot (edge 9), and the entry is offered again at edge 10. The free
       count has no lag. A dirty victim holds one about four cycles, and a clean victim
       longer, for its admission read. A lookup is allocated only with two entries free.
       A lookup every cycle, half of them hits, keeps about six entries for hits and four
       for misses, and with the two free needs 12 of 13. Misses alone at one a cycle need
       about ten. Hits at 0.5 and victims at 0.5 a cycle hold about six entries for hits
       and two to three for victims beside the two free, as long as no lookup waits for
       dispatch; the dispatch order keeps lookups from waiting (section Intake and
       tracker). Hits above half of the lookups are bound by ``cl_rsp_`` (one line every
       two cycles), not by the tracker.
   * - Response slots
     - 8
     - A slot is taken at dispatch (edge 2). A miss gives it back as its header leaves
       for the miss output (edge 8 to 9) and a hit as its last beat loads into the
       response register (edge 9 to 10), and the slot is offered to the next lookup in
       that cycle, so that lookup takes it at edge 9 or 10: seven cycles for a miss and
       eight for a hit. A lookup every cycle, half of them hits, holds 7.5 slots, and
       misses alone hold seven. ``cl_rsp_`` takes at most one hit every two cycles.
   * - Eviction buffers
     - 2 per bank
     - A fill that evicts no dirty line holds a buffer about three cycles. A dirty eviction
       holds one about nine, from the tag read (edge 4 after the fill's command) through
       the beats in the hub (edges 9 and 10) and the last beat leaving on ``wb_`` (edge
       12) to the bank's use of ``evict_credit`` (edge 13). Two buffers take a fill that
       evicts a dirty line every 4.5 cycles in one bank. Fills spread over the banks at 0.5
       a cycle reach each bank every eight cycles, well within that.
   * - Writeback queue
     - 8 lines
     - Absorbs eight lines of memory back-pressure at 0.5 lines a cycle
   * - Miss queue
     - 4 headers
     - A miss that finds the queue full waits in the hub's miss output and then in its
       response slot, so the depth only sets how much memory back-pressure is absorbed
   * - Bank tag port
     - One command every 2 cycles
     - The write lands three cycles after the read, from registered compare results, so
       the row write does not add to the read and compare path. Four banks serve two
       commands a cycle against 0.5 lines a cycle at ``cl_rsp_``. Hits or fills to one set
       run at one every four cycles at the tag port. Fills that evict a dirty line are also
       bound by the bank's eviction buffers, to one every 4.5 cycles (row Eviction
       buffers).
   * - Bank command slots
     - 4
     - A slot is freed when its read issues, the credit pulse reaches the hub one cycle
       later and the next command arrives two cycles after that, so four slots keep the
       tag port busy. A fill that waits for an eviction buffer keeps its slot, so fills
       that evict dirty lines and reach a bank more often than one every 4.5 cycles can
       take all four of its slots and hold back its lookups.
   * - Fill buffer
     - 4 lines
     - A line is held from the fill's command in the hub's register (edge 0) until the
       hub's next command on its credit: beats in the bank at edges 2 and 3, tag read at
       4, row write at 7, ``fill_credit`` at 8, registered in the hub at 9 and used there
       without waiting for the count, the tracker's pick at 10 and the next command at 11.
       Eleven cycles a line let four lines take a fill every 2.75 cycles in one bank.
   * - Strip height
     - 832 um
     - Two 5 um margins, four bank dies of about 173 um, four 12 um channels and an 80 um
       band
   * - Strip width
     - 208 um
     - A bank die of about 198 um and two 5 um margins
   * - Hub pins
     - 3,506
     - Four bank buses of 612 pins, cluster side 649, memory side 373, clock, reset, scan,
       configuration and status 36
   * - Bank pins
     - 627
     - Commands, fill data, ``evict_credit`` and ``err_inject`` in 307, returns and pulses
       out 309, clock, reset and scan 11

The bank and hub edges carry their pins at about 200 nm a pin on two layers: 1,224 pins on
each 124 um edge of the hub (M3 and M5) and 649 on its 65 um west edge (M4 and M6).

Figures from synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first syntheses and placements replaced the estimates above. The runs are recorded in
runs/ (Bank synthesis and placement, Hub synthesis and placement, Top floorplan and
placement). Those runs, and every figure below after the first two rows, are of the design
with seven response slots and two fill buffer lines. The first two rows give the
syntheses (ORFS synthesis, worst corner) of the present design, with eight slots and four
fill buffer lines: the bank's of the RTL of 1dd3d09, the hub's of the RTL with the miss
output's second place and the free-entry count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Bank cells after synthesis, eight slots and four fill buffer lines
     - 20,000
     - 24,884, 6,160 flops, 17,449 um2 with the macros, 56.8% of the bank core at the start
       (target 54%)
   * - Hub cells after synthesis, eight slots and four fill buffer lines
     - 21,000
     - 40,299, 14,237 flops, 7,332 um2, 54.7% of the hub core at the start (target 52%)
   * - Bank cells, placed
     - 20,000
     - 20,795 (19,973 after synthesis, 4,894 flops)
   * - Hub cells, placed
     - 21,000
     - 42,659 (39,322 after synthesis, 13,514 flops)
   * - Top cells, placed
     - 11,000
     - 19,452 (17,654 after synthesis, 6,973 flops)
   * - Slice cells, placed
     - 112,000
     - 145,291
   * - Slice logic cells after synthesis
     - 112,000
     - 136,749 (bank 19,973 four times, hub 39,322, top 17,535), with ``TRACKER_DEPTH``
       at its minimum of 13
   * - Slice cells, routed
     - 112,000
     - 181,711 (bank 26,571 four times, hub 49,417, top 26,010 at global route), of them
       25,227 hold buffers (bank 4,712 four times, hub 3,447, top 2,932)
   * - Bank die
     - 198 x 173 um
     - 193.86 x 166.32 um (core 189.54 x 162.00 um, 2.16 um margin)
   * - Hub die
     - about 134 x 75 um
     - 128.52 x 112.32 um (core 124.20 x 108.00 um)
   * - Strip
     - 208 x 832 um
     - 208.93 x 835.65 um, channels 11.88 um, middle band 112 um
   * - Hub pins, placed
     - about 3,500
     - 3,502: 1,222 north, 1,222 south, 660 west, 398 east
   * - Bank pins, placed
     - about 626
     - 626, all on the edge that faces the hub
   * - Hit latency
     - 11 or 12 cycles
     - 12 cycles (the bank corrects in a stage of its own)
   * - ``TRACKER_DEPTH``
     - 16
     - 13, the lowest legal depth, because the slice is over the planned cell count; the
       workload still reaches every rate

The hub is twice its estimate because the estimate left out its eight eviction buffers and
four victim buffers, 6,144 flops beside the 512 of each response slot, and ASAP7's DFFHQN
needs an inverter on its output. The top holds an eight-line writeback queue of about 4,500
flops that its estimate left out. These three account for most of the 24,749 logic cells
over the estimate in the design with seven slots and two fill buffer lines. The bank's
estimate counted two fill buffer lines, and the other two add about 1,250 flops. The bank
and hub cores stay as they are, because the strip's outline is frozen. The routed count
adds the clock trees, repair buffers and hold buffers: most of a bank's hold buffers delay
the SRAMs' write data, whose typical-only view asks for 50 ps of hold (runs/, Bank hold
buffers), and most of the top's delay its cluster inputs, whose minimum input delay is 0
(runs/, Top closure).

Protocol models
---------------

Two Murphi models check the ordering, ownership and liveness rules above before the RTL
depends on them. ``make model`` (``model/model.mk``) generates each model with ``rumur``,
builds it with ``cc -O2 -mcx16`` in ``build/model/``, runs it, and fails on any error,
deadlock, failed liveness property, unreached cover or run longer than five minutes. It
runs outside CI.

The message model (``model/slc_messages.m``) has the cluster, the west station, the tracker,
the response slots, the eviction buffers, the crossbar, three banks, the writeback queue,
the miss queue and memory. Lines X and Y share one set of bank 2, and banks 0 and 1 evict
dirty lines of other lines. Each line carries a version number that only the cluster
raises. The model checks that no line has two owners (the cluster, the set, a victim or fill
in flight, or a hit in a slot), that every owned copy holds the latest version, that memory
never returns or takes stale data, that same-line operations complete in acceptance order,
that no miss leaves while its line's writeback is in the slice, that every operation can
complete, and, with ``cl_rsp_`` and ``mem_miss_`` held low for ever, that the victim port can
still take a victim. A message that a state does not expect is an error.

The pipeline model (``model/slc_bank_pipe.m``) is one bank, cycle by cycle, with its tag row,
data, ages, command queue and fill buffer, the tag-port schedule, the alternation and the
fill-buffer wait, and a hub and cluster that keep the credit, beat and tracker rules. It
checks that the ages stay a permutation, that no line is in two ways or held by the cluster
and the bank at once, that hits and memory see the latest data, that returns never overlap,
and that every command ends. A second run adds the late change, which answers a lookup from
the fill buffer and cancels the install.

Both models are cut down to finish within five minutes:

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - Banks
     - 4
     - 3 (X and Y in bank 2)
     - 1
   * - Ways in the set
     - 8
     - 1
     - 4 (ages 0 to 3), 3 in the late-change run
   * - Tracker, kept for victims
     - 13 to 24, 1
     - 3, 1
     - Same-line rule only
   * - Response slots, eviction buffers
     - 8, 8 (2 a bank, counted by the bank)
     - 1, 1 a bank, counted by the bank
     - Not modelled
   * - Writeback queue, miss queue
     - 8, 4
     - 1, 1
     - Not modelled
   * - Command slots, fill buffer lines
     - 4, 4
     - 2, 1
     - 4, 4 (2 in the late-change run)
   * - Writes to a line by the cluster
     - Unbounded
     - 1
     - 1
   * - Lines
     - Any
     - X, Y and dirty lines of other lines
     - X, Y and dirty lines of other lines

The run with the ports held low (``messages_hold``) has one eviction buffer and no writes,
and adds lookups and dirty victims of other lines to fill the tracker. In the pipeline model
the hub sends a lookup of a line no earlier than the cycle after that line's last fill beat,
which is the tracker's rule at its tightest.

The models leave out the resets, the register ring and the configuration crossing, ECC
other than a clean hit with an uncorrectable error (message model only), the reuse counters
(admission is a free choice), beat-level timing in the message model, lines of other sets,
and lookups of lines that the cluster never evicted. In the pipeline model a fill's beat 0
comes with its command and beat 1 in the next cycle, one cycle earlier than the hub sends
them and never with a gap, so the tag-port hazard between sets and the data-group conflicts
are not covered. The pipeline model has no gate of a fill's tag read on an eviction buffer, so the bank's
count of them is checked by the message model only, which is not cycle by cycle. The
cluster in both models keeps exclusivity, so a victim of a line whose lookup is outstanding
is never sent.

Writing the models forced these decisions, which the sections above now state:

- The bank's tag port alternates between a ready lookup and a ready fill. With a strict
  command order a lookup could never pass its own fill, and the late change's answer from
  the fill buffer would have no case to serve.
- The tag port takes no read in the cycle after a read, writes three cycles after the read,
  and holds reads of a set whose write is decided.
- A lookup that waits for a fill keeps its command slot.
- Eviction buffers in the hub are the credit for a fill's eviction (section Credits and
  slots). The writeback queue in the top is not reserved, because no credit for it runs from
  the top to the hub.
- A miss records the eviction buffers of its bank on arrival and waits for exactly those.

Results of ``make model``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``messages``
     - pass
     - 1,392,120
     - 56 s
   * - ``messages_hold``
     - pass
     - 1,212,093
     - 25 s
   * - ``bank_pipe`` (four fill lines, three ways)
     - pass
     - 1,335,423
     - 71 s
   * - ``bank_pipe_four_ways`` (four fill lines, four ways, without the check that every
       command ends)
     - pass
     - 8,246,529
     - 72 s
   * - ``bank_pipe_eco`` (two fill lines, three ways)
     - pass
     - 519,499
     - 14 s

The runs used four threads on a shared machine, so their times vary with its load. The
whole of ``make model`` on the models of commit b0ef56d, with generation, compilation and
the 15 bad variants below, took 7 minutes 24 seconds. With four
ways the check that every command ends did not finish its single-threaded pass within five
minutes, and the late-change run with four fill lines passed 9.4 million states without
ending, so those runs are cut down as the table says.

The models found no counterexample against the scheme that they describe. The fill's own-line
rule is never reached. With one way in the message model, a duplicate copy in a set is
checked by the pipeline model only.

Each rule that the models check was also removed once, in a bad variant that ``make model``
runs and expects to fail with a given message. Every variant fails, on one thread, with the
sequence below. Each sequence is a testbench case.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule removed
     - Failing sequence
   * - ``r1_no_miss_wait``
     - A miss waits for older evictions of its bank
     - Y is written and evicted, and a lookup of Y follows. The fill of Y installs, then a
       fill of X evicts dirty Y into an eviction buffer. The lookup of Y, decided after that
       fill, misses and reaches the miss queue before Y's eviction enters the writeback
       queue, so memory returns the old Y.
   * - ``r1_no_queue_check``
     - The miss queue compares with the writeback queue
     - As above, but Y's eviction enters the writeback queue first and memory takes the
       miss before the writeback.
   * - ``r3_no_victim_entries``
     - A tracker entry is kept for victims
     - With ``cl_rsp_`` and ``mem_miss_`` held, lookups of X and of other lines fill the
       tracker behind a full miss queue and a held slot. The victim of Y is never
       allocated and the slice stops.
   * - ``r6_rejected_stays``
     - A victim that is not admitted retires
     - With banks 0 and 1 taking no fills, a clean victim of Y is dropped and its entry
       stays, and the slice stops (a deadlock).
   * - ``s1_lookup_passes_victim``
     - A lookup waits for older victim beats in the west station
     - X is evicted and then looked up. The lookup passes the victim, misses, and its
       ``MEM_READ`` leaves before the victim is installed.
   * - ``s2_no_dirty_status``
     - A hit reports ``dirty``
     - X is written, evicted dirty and looked up. The hit returns X without the dirty bit,
       and the cluster holds a clean copy that memory does not have.
   * - ``s3_no_eviction_buffer``
     - A fill reads the tags only while its bank holds an eviction buffer
     - Fails the invariant that the hub has a free buffer for every eviction that a bank
       can send (its sequence is not written out here).
   * - ``s3_dirty_eviction_returns_token``
     - A dirty eviction keeps its buffer until the hub returns it
     - Fails the same invariant (its sequence is not written out here).
   * - ``fill_wait_messages``
     - A lookup waits for a fill of its line in the bank
     - X is evicted and looked up. The bank decides the lookup before writing the fill, so
       the lookup misses and ``MEM_READ`` leaves before the victim is installed.
   * - ``fill_wait_pipe``
     - Same, cycle by cycle
     - A fill of X takes the tag port, a fill of Y follows, and a lookup of Y arrives the
       cycle after Y's second beat. The alternation gives the lookup the port first. It
       misses, the cluster takes Y from memory, and Y is still in the fill buffer.
   * - ``rmw_no_exclusion``
     - No tag read between a read and the write of that row
     - A lookup of X hits, and a fill of Y reads the row in the next cycle. The lookup's
       beat 1 and the fill's end meet on the return port.
   * - ``rmw_stale_row``
     - Same, with the return check off
     - A fill of another line reads the row while a fill of X into the lowest invalid way
       is decided but not written. It chooses the same way and overwrites X's data, and a
       later lookup of X hits X's tag and returns the other line's data.
   * - ``r5_ages_wrap``
     - Ages move as a permutation
     - With the earlier rule (every valid way one step older, wrapping), the first fill at
       position 1 leaves two ways at age 1.
   * - ``r4_eco_keeps_install``
     - The fill-buffer answer cancels the install
     - As in ``fill_wait_pipe`` with the late change, the lookup of Y is answered from the
       fill buffer while the fill of Y still installs a second copy.

Two cases were found by reasoning rather than by the models, because their cluster keeps
exclusivity:

- A lookup of X hits and its response is held by ``cl_rsp_ready``. A victim of X waits
  behind it in the kept tracker entry, and ``cl_vic_ready`` falls while ``cl_rsp_ready``
  is low.
- A lookup of X misses while ``mem_miss_ready`` is low, and a victim of X follows. The
  lookup retires when its miss header leaves its response slot, and the victim is
  installed before ``MEM_READ`` leaves on ``mem_miss_``.
