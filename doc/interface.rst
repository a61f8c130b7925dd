Interface
=========

The slice ``slc_slice`` is one of sixteen slices of an exclusive victim system cache. It
keeps only lines that the cluster's L3 evicts into it. A lookup that hits returns the
64-byte line and invalidates it. A lookup that misses is forwarded to memory, which
answers the cluster directly. This page gives everything that can be seen at the ports
and registers, and is meant to be verified from.

Every cluster and memory interface is valid/ready on the rising edge of ``clk``. A
transfer happens at an edge where both ``valid`` and ``ready`` are high. Once ``valid`` is
high it stays high, with the same payload, until the transfer. Lines move in two 256-bit
beats, beat 0 holding bytes 0 to 31, with ``last`` high on beat 1 only.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``cl_req_valid``, ``cl_req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Lookup request from the cluster
   * - ``cl_req_hdr``
     - in
     - 56
     - ``clk``
     - Lookup header
   * - ``cl_vic_valid``, ``cl_vic_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Victim line from the cluster
   * - ``cl_vic_hdr``, ``cl_vic_data``, ``cl_vic_last``
     - in
     - 56, 256, 1
     - ``clk``
     - Victim header (on both beats), data beat, last beat
   * - ``cl_rsp_valid``, ``cl_rsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Hit response to the cluster
   * - ``cl_rsp_status``, ``cl_rsp_data``, ``cl_rsp_last``
     - out
     - 16, 256, 1
     - ``clk``
     - Status (on both beats), data beat, last beat
   * - ``mem_miss_valid``, ``mem_miss_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Miss forwarded to memory
   * - ``mem_miss_hdr``
     - out
     - 56
     - ``clk``
     - Miss header
   * - ``mem_wb_valid``, ``mem_wb_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Writeback line to memory
   * - ``mem_wb_hdr``, ``mem_wb_data``, ``mem_wb_last``
     - out
     - 56, 256, 1
     - ``clk``
     - Writeback header (on both beats), data beat, last beat
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, synchronized inside
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - ``ring_clk``
     - Frame from the upstream node
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Frame
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - ``ring_clk``
     - Frame to the downstream node
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Frame
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, held at 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22, 22
     - ``clk``, ``ring_clk``
     - Scan chains: bits 3:0 the hub, 7:4 to 19:16 banks 0 to 3, 20 the top's ``clk``
       chain, 21 the top's ``ring_clk`` chain

Headers
-------

A header is ``{op[3:0], id[9:0], line[41:0]}``, with ``op`` in bits 55 to 52. ``line`` is
physical address bits 47 to 6. Every line of one slice has the same slice bits, so a
writeback takes its slice bits from the victim whose fill evicted it.

.. list-table::
   :header-rows: 1

   * - Field
     - Header bits
     - Address bits
     - Use
   * - slice
     - 3:0
     - 9:6
     - Chooses the slice outside this block, not checked here
   * - bank
     - 5:4
     - 11:10
     - Bank 0 to 3
   * - set
     - 11:6
     - 17:12
     - Set within the bank
   * - tag
     - 41:12
     - 47:18
     - Tag, 30 bits
   * - reuse index
     - 23:12
     - 29:18
     - Reuse counter, row ``line[23:16]``, counter ``line[15:12]`` within the row

.. list-table:: Operation codes
   :header-rows: 1

   * - ``op``
     - Name
     - Where
   * - 1
     - ``LOOKUP``
     - ``cl_req_``. Any other value there is also taken as a lookup.
   * - 2
     - ``VICTIM_CLEAN``
     - ``cl_vic_``
   * - 3
     - ``VICTIM_DIRTY``
     - ``cl_vic_``. Any value other than 2 there is taken as dirty.
   * - 4
     - ``MEM_READ``
     - ``mem_miss_``, with the lookup's ``id`` and ``line``
   * - 5
     - ``MEM_WRITE``
     - ``mem_wb_``, ``id`` 0
   * - 6
     - ``MEM_WRITE_POISON``
     - ``mem_wb_``, a dirty line with an uncorrectable error, ``id`` 0

The victim's header is taken from beat 0. Beat 1 must carry the same header, and its copy
is not read.

Response status
---------------

Only a hit gets a response. The status is the same on both beats.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 9:0
     - ``id``
     - The lookup's ``id``
   * - 10
     - ``dirty``
     - The line was dirty in the slice. The cluster must keep it dirty until it evicts it.
   * - 11
     - ``error``
     - The line holds an uncorrectable error. Only a dirty line is returned with it.
   * - 12
     - ``corrected``
     - A single-bit error was corrected in this line
   * - 14:13
     - ``bank``
     - The bank that held the line
   * - 15
     -
     - 0

Normal operation
----------------

A lookup of line X looks in bank ``X.bank``. When the set holds X, the two beats of the
line are returned on ``cl_rsp_`` with its status, and the way is invalidated. Otherwise
one ``MEM_READ`` header goes out on ``mem_miss_``. There is no other answer to a lookup.

A victim is installed or dropped. A dirty victim is always installed, at insertion
position 0. A clean victim reads its reuse counter ``c``. It is installed at position
``INSERT_POS[c]`` when ``c >= THRESHOLD``. Below the threshold, one in every
``SAMPLE_N`` such victims is installed at position 7 and the others are dropped. The
count of below-threshold victims is 8 bits wide and starts at 0 after a core reset. The
victim that finds the count at ``SAMPLE_N - 1`` is installed and sets the count to 0. Every
other one adds 1, and the count wraps from 255 to 0.
``SAMPLE_N`` of 0 installs none of them, and 1 installs all of them. A victim that
finds the count at or above ``SAMPLE_N - 1``, as after ``SAMPLE_N`` was lowered, is
installed.

Each set has eight ways with ages 0 to 7, a permutation over the eight ways at all times.
After a core reset way ``i`` has age ``i`` and every way is invalid. Age 7 is the oldest.

- A fill first looks for its own line in the set. If the line is there, that way is
  replaced in place, keeps the dirty state of either copy, and nothing is evicted.
- Otherwise the fill takes the lowest-numbered invalid way, or else the way of age 7. If
  that way holds a dirty line, the line is written back with ``MEM_WRITE``, or with
  ``MEM_WRITE_POISON`` when it holds an uncorrectable error. A clean line is dropped.
- A fill at position ``p`` into a way of age ``a`` moves every way whose age lies from
  ``p`` to ``a`` one step toward ``a``. The filled way takes age ``p``.
- A hit on a way of age ``a`` gives that way age 7 and moves every way older than ``a``
  one step younger.

A hit adds 1 to the line's reuse counter, and a clean line dropped by a fill subtracts 1.
Both saturate at 0 and 3. Each update is a read and a write of the counter's row in one
single-port SRAM. In every cycle the port serves, in order, an admission read for a clean
victim, else the older of at most two queued updates. An update that finds both queue
places taken is dropped and counted in ``TRAIN_DROPPED``. After a core reset every counter
holds the reset value of ``THRESHOLD`` (2), so every clean victim is admitted.

Errors
------

Each 64-bit word of a line has its own (72,64) SEC-DED code.

.. list-table::
   :header-rows: 1

   * - Event
     - Clean line
     - Dirty line
   * - Single-bit error, hit
     - Corrected, returned, ``corrected`` set, counted
     - Corrected, returned, ``corrected`` set, counted
   * - Double-bit error, hit
     - Invalidated, answered as a miss, counted
     - Returned as stored, without correction, with ``error`` set, invalidated, counted
   * - Single-bit error, eviction
     - Dropped, counted
     - Corrected, written back with ``MEM_WRITE``, counted
   * - Double-bit error, eviction
     - Dropped, counted
     - Written back as stored with ``MEM_WRITE_POISON``, counted

Counted means one added to the bank's ``ECC_CORRECTED`` or ``ECC_UNCORRECTED``
register, once per line. A line with a single-bit error in one word and a double-bit error
in another counts as uncorrectable only. A clean hit answered as a miss still invalidates
its way and gives it age 7, and does not train the reuse counter. A fill that replaces its
own line in place does not check the old copy. The register ``ERR_INJECT`` corrupts what fills store, so that
these cases can be reached from the ports.

Ordering
--------

Wherever two operations can meet on one line or one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two operations on one line (lookups, victims or both)
     - Completed in acceptance order. A victim accepted at the same edge as a lookup is
       ordered first.
   * - A lookup of X accepted after a victim of X, the victim not yet installed
     - The lookup waits and then hits the victim's line
   * - A lookup of X accepted before a victim of X
     - The lookup is ordered first. When it misses, it completes when its miss header
       leaves its response slot for the hub's miss output, so the victim can be installed
       before the ``MEM_READ`` leaves on ``mem_miss_``. An exclusive cluster does not evict a line that it is
       looking up.
   * - A lookup of X while a fill of X waits in its bank's fill buffer
     - In the frozen design, the lookup waits until the fill is written, then reads the
       tags and hits. With the late change, the lookup is answered from the fill buffer
       and the install is cancelled (section Late change: answer from the fill buffer).
   * - A miss of X while a writeback of X is inside the slice
     - The ``MEM_READ`` leaves after the ``MEM_WRITE`` has been accepted on ``mem_wb_``.
       Memory must order a read after an accepted write to the same line.
   * - A lookup of X that hits, and a later lookup of X
     - The hit's last beat is taken on ``cl_rsp_`` before the later lookup's ``MEM_READ``
       leaves
   * - Misses and writebacks of different lines
     - The order between ``mem_miss_`` and ``mem_wb_`` is free
   * - Responses to lookups of different lines
     - The order on ``cl_rsp_`` is free. Both beats of one line are adjacent.
   * - Victims of different lines into one set
     - Installed in an order that the slice chooses, so which of them a later fill evicts
       does not follow their acceptance order
   * - A clean victim dropped below the threshold
     - It completes once both beats are taken. A later lookup of its line misses.
   * - Victims and lookups competing for the intake
     - One operation is accepted each cycle. A tracker entry is kept for victims. As
       long as the cluster does not evict a line whose lookup is still outstanding,
       back-pressure on ``cl_rsp_`` and ``mem_miss_`` never closes ``cl_vic_``, but the rate
       of one line every two cycles is then not held.

Throughput
----------

Without back-pressure, and for lines spread evenly over the four banks (as when they take
the banks in turn), the slice accepts one operation each cycle, counting a lookup or a
whole victim as one operation, and moves one line every two cycles on each of
``cl_vic_``, ``cl_rsp_`` and ``mem_wb_``. Both cluster ports can transfer at the same edge,
so a lookup every other cycle and a victim beat every cycle run together. Lookups alone
run at one a cycle whatever share of them hit, up to the one line every two cycles that
``cl_rsp_`` moves: a lookup every cycle, half of them hits, gives a line every two cycles on
``cl_rsp_`` and a ``MEM_READ`` every two cycles on ``mem_miss_``. Lines that all
map to one bank are bound by that bank. It installs at least one victim every three cycles
when the victims fall in different sets and evict no dirty line, and at least one every five
cycles when each evicts a dirty line.

When the bank of each line is chosen at random, a bank now and then receives more than its
share, and the rates fall a little below these. The testbench's rates run
(``+test=rates``, seed 1) measured the rates over 1,000 cycles, with every ready input high
and ``TRACKER_DEPTH`` at 13:

.. list-table::
   :header-rows: 1

   * - Traffic, banks chosen at random
     - Measured
   * - Lookups of resident lines at every edge that ``cl_req_ready`` allows, and victims
       back to back, half of them clean
     - 0.979 operations a cycle, 0.477 lines a cycle on ``cl_vic_``, 0.500 on ``cl_rsp_``
   * - Lookups alone, every one missing
     - 0.980 lookups a cycle

An uncontended hit in any bank delivers its last beat within 13 cycles of the
edge that accepts the lookup. The edge that accepts the lookup counts as 0, and the edge
that transfers the last beat is counted. With the late change this also holds for a lookup
whose victim is still in its bank's fill buffer, once the lookup no longer waits in the
tracker for that victim. The frozen design takes up to 17 cycles for such a lookup.

Misses leave the response slots in round-robin order, so none is starved. While
``mem_miss_ready`` is high at least one edge in three, every miss leaves on ``mem_miss_``
within 200 cycles of the edge that accepted its lookup.

Resets
------

Each clock must run while its reset is asserted. Both resets are asynchronous at the pin
and are released inside the slice through two-stage synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Clears the tracker, queues, stations, ages and valid bits, and every line in flight.
       The banks then sweep their 64 tag rows and the hub its 256 reuse rows.
       ``cl_req_ready``, ``cl_vic_ready``, ``cl_rsp_valid`` and ``mem_*_valid`` are low from
       the assertion. The two ready outputs stay low until the sweep has ended and the
       configuration has been copied in, about 260 cycles after the release. Configuration, held in the
       ring domain, survives and is copied in again. ``ECC_*``, ``TRAIN_DROPPED`` and
       ``TRAIN_DONE`` are cleared.
   * - ``ring_rst_n``
     - Returns the ring registers to their reset values and drops any frame in the node.
       ``ring_in_ready`` and ``ring_out_valid`` are low while the node is in reset, and
       ``ring_in_ready`` stays low for two more ``ring_clk`` edges after the release. The core
       keeps running and takes the reset values as its configuration within three
       ``ring_clk`` cycles and four ``clk`` cycles of the pin's release. A configuration
       write made while the core is in reset is copied into the core at its release.

On a core reset the cluster and memory must abandon any partial line and outstanding
``id``, and start again with a first beat. As a guard, the victim receiver accepts and drops a
beat that has ``last`` high whenever it expects a first beat.

Late change: answer from the fill buffer
----------------------------------------

The late change is applied to the signed-off bank as an ECO (Specification, section Late
change: answer from the fill buffer). The frozen design (commit 4b03c63) does not have it.
There a lookup of X that reaches its bank while the victim of X waits in the bank's fill
buffer waits for the victim's install and then hits the installed line.

With the change, such a lookup is answered from the fill buffer, and the install is
cancelled. You see the following outcomes at the ports.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup of X meets the victim of X in the fill buffer
     - A hit with the victim's data and dirty state. ``ERR_INJECT`` corrupts it as it would
       a stored line, so the status bits, the ECC counts and the training are those of a
       hit on the installed line. The last beat leaves within 13 cycles once the lookup no
       longer waits in the tracker for the victim.
   * - The answer meets the install
     - The install is cancelled, so no way holds X afterwards and a further lookup of X
       misses until the cluster evicts X again. The ages of the set stay as they were
       before the victim.
   * - The answer meets an eviction
     - The victim of X still evicts the oldest way of a full set. A dirty line is written
       back with ``MEM_WRITE``, or ``MEM_WRITE_POISON`` when it holds an uncorrectable
       error, and a clean line is dropped and its reuse counter goes down by 1.
   * - A new victim of X after the answer
     - It is installed like any victim, and a lookup that meets it in the fill buffer is
       answered from there again. No two ways hold X at any time.
   * - A clean victim of X while ``ERR_INJECT`` is 2 or 3
     - The lookup is answered as a miss and counted in ``ECC_UNCORRECTED``, and it does not
       train. ``MEM_READ`` goes to memory, which holds the clean line.
   * - The set already holds X (a cluster that breaks exclusivity)
     - The hit is dirty when either copy is, and the way of the old copy is left invalid
   * - A core reset
     - A victim and a lookup in flight are abandoned like every other line. A victim and a
       lookup of its line taken at the first ready edge after the release are answered
       from the fill buffer.
   * - A ring reset
     - None. The banks keep running, and a lookup during a ring reset or at its release is
       answered from the fill buffer.
   * - A lookup of X that reaches its bank after the install
     - It hits the installed line, as in the frozen design, and that way takes age 7

Note that the ports show whether a lookup was answered from the fill buffer only through
its latency and through the replacement order that follows. An answer leaves the ages as
they were before the victim, and a hit on the installed line gives that way age 7. When the
victim took the oldest way, as in a full set, the two leave the same ages. A verification
model that does not follow the bank's timing must keep both orders until they become equal,
as they do when the next fill of the set takes the freed way.

Register ring
-------------

The ring is a chain of nodes on 32-bit frames, one frame per transfer, with valid/ready on
``ring_clk``. A node holds off its upstream neighbour with ``ring_in_ready`` while it is in
reset or cannot store a frame. Nodes are addressed by position.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``hop``
     - Nodes still to pass
   * - 27:26
     - ``kind``
     - 0 read, 1 write, 2 read reply, 3 write reply
   * - 25:20
     - ``reg``
     - Register address
   * - 19:0
     - ``value``
     - Write data, or the reply's value

A node passes a reply unchanged. A write to a read-only register changes nothing and
replies with the register's value. It passes a request with ``hop`` not 0 with ``hop``
reduced by 1. It takes a request with ``hop`` 0 and sends its reply in its place, with
``hop`` 0: a write reply carries the register's new value and a read reply its value. A
reply to an unknown address carries ``value`` ``20'hFFFFF``. A read of a core-domain
register while the core is in reset replies with bit 19 set and the other bits 0. From the
release of ``rst_n`` until the cluster ports open, a read of a core-domain register may reply
either way, with bit 19 set and the other bits 0 or with the register's value.

.. list-table:: Registers
   :header-rows: 1

   * - ``reg``
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``THRESHOLD``
     - RW, bits 1:0
     - 2
     - Lowest reuse counter value at which a clean victim is admitted
   * - 0x01
     - ``INSERT_POS``
     - RW, bits 11:0
     - 0x2B7
     - Insertion position for counter values 0 to 3, three bits each, value 0 in bits 2:0.
       The reset value gives positions 7, 6, 2 and 1.
   * - 0x02
     - ``SAMPLE_N``
     - RW, bits 7:0
     - 32
     - One in ``SAMPLE_N`` clean victims below the threshold is admitted
   * - 0x03
     - ``ERR_INJECT``
     - RW, bits 1:0
     - 0
     - 1 stores every fill with data bit 0 of word 0 inverted, 2 or 3 with bits 0 and 1
       inverted
   * - 0x08 to 0x0B
     - ``ECC_CORRECTED``
     - RO, bits 15:0
     - 0
     - Lines with a corrected error in bank 0 to 3, saturating
   * - 0x0C to 0x0F
     - ``ECC_UNCORRECTED``
     - RO, bits 15:0
     - 0
     - Lines with an uncorrectable error in bank 0 to 3, saturating
   * - 0x10
     - ``TRAIN_DROPPED``
     - RO, bits 15:0
     - 0
     - Reuse counter updates dropped, saturating
   * - 0x11
     - ``TRAIN_DONE``
     - RO, bits 15:0
     - 0
     - Reuse counter updates written, saturating

Registers 0x00 to 0x03 live in the ring domain and reach the core through a handshake.
A write takes effect in the core within 10 ``clk`` cycles after its reply leaves the node.
Registers 0x08 to 0x11 live in the core domain, and a read takes a snapshot of them
through the same kind of handshake.
