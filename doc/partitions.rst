Partition interfaces
====================

The slice is built from a top ``slc_slice``, one hub ``slc_hub`` (instance ``u_hub``)
and four copies of the bank ``slc_bank`` (``u_bank0`` to ``u_bank3``). The hub and the
bank are hardened on their own and placed as blocks in the top. This page gives the ports
between them and the rules that both sides keep.

Every partition output is driven straight from a flip-flop. Every partition input reaches
its first flip-flop through at most a few gates, inside 35% of the period, except the
hub's inputs from the banks and the west station, which take 65% because several of them
enable clock gates (Specification, section Budgets). The top adds
only wires between partitions, so a hub-to-bank transfer takes exactly one cycle. The
partitions take ``rst_n`` already synchronized by the top, and hold their outputs idle
while it is low.

The shared widths and codes are in the package ``slc_pkg``.

Hub and top
-----------

The top's west station registers the cluster ports and passes operations to the hub. The
east side holds the memory queues.

.. list-table::
   :header-rows: 1

   * - Hub port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains
   * - ``req_valid``, ``req_ready``, ``req_hdr``
     - in, out, in
     - 1, 1, 56
     - Lookups from the west station
   * - ``vic_valid``, ``vic_ready``, ``vic_hdr``, ``vic_data``, ``vic_last``
     - in, out, in, in, in
     - 1, 1, 56, 256, 1
     - Victim beats from the west station
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_status``, ``rsp_data``, ``rsp_last``
     - out, in, out, out, out
     - 1, 1, 16, 256, 1
     - Response beats to the west station
   * - ``miss_valid``, ``miss_ready``, ``miss_hdr``
     - out, in, out
     - 1, 1, 56
     - Misses to the miss queue
   * - ``wb_valid``, ``wb_ready``, ``wb_hdr``, ``wb_data``, ``wb_last``
     - out, in, out, out, out
     - 1, 1, 56, 256, 1
     - Writeback beats to the writeback queue
   * - ``cfg_threshold``, ``cfg_insert_pos``, ``cfg_sample_n``
     - in
     - 2, 12, 8
     - Configuration, steady while ``cl_`` traffic runs
   * - ``rsp_taken``
     - in
     - 1
     - One-cycle pulse from the west station when the cluster takes a last response beat
   * - ``train_dropped``, ``train_done``
     - out
     - 1, 1
     - One-cycle pulses per dropped and per written counter update
   * - ``ready``
     - out
     - 1
     - The reuse sweep has ended

Between the hub and the top every channel is valid/ready with a registered ``ready``. A
beat moves at an edge where ``valid`` and ``ready`` are both high, and the sender holds it,
unchanged, until then. Because ``ready`` comes from a flop, a receiver raises it only when it
can store two more beats.

A lookup that hits retires from the tracker on the ``rsp_taken`` pulse of its last beat, not
when the beat leaves the hub, so that a later lookup of the same line cannot send its miss
to memory while the hit still waits in the west station.

Lookups and victims keep their acceptance order on one line. The west station passes a
lookup to the hub only after every victim beat accepted at the same or an earlier edge has
been passed to the hub. The hub allocates a lookup only after every victim with the same
line that reached it at the same or an earlier edge has been allocated.

Hub and bank
------------

The hub reaches bank ``b`` through element ``b`` of its packed arrays, which carry the
names of the bank's hub-facing ports below with the prefix ``bank_`` (for example
``bank_evict_credit[3:0]``). Commands, fill beats and eviction buffer credits go down, and
one return channel comes back. There is no ``ready`` in either direction. Both sides count
credits instead.

.. list-table::
   :header-rows: 1

   * - Bank port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains
   * - ``cmd_valid``
     - in
     - 1
     - A command this cycle
   * - ``cmd_fill``
     - in
     - 1
     - 0 lookup, 1 fill
   * - ``cmd_tag``
     - in
     - 5
     - Response slot of a lookup (0 to 7), or 24 for a fill, returned with every answer
   * - ``cmd_line``
     - in
     - 36
     - ``{tag[29:0], set[5:0]}``
   * - ``cmd_dirty``, ``cmd_pos``
     - in
     - 1, 3
     - Fill only: dirty, insertion position
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 256
     - Fill beats, two for each fill command, in command order, beat 0 first
   * - ``evict_credit``
     - in
     - 1
     - Pulse: one of the bank's eviction buffers in the hub is free again
   * - ``err_inject``
     - in
     - 2
     - ``ERR_INJECT`` in the core domain
   * - ``cmd_credit``
     - out
     - 1
     - Pulse: one command slot is free again
   * - ``fill_credit``
     - out
     - 1
     - Pulse: one fill buffer line is free again
   * - ``ret_valid``
     - out
     - 1
     - A return this cycle
   * - ``ret_kind``
     - out
     - 2
     - 0 hit beat, 1 miss, 2 eviction beat, 3 fill done
   * - ``ret_tag``
     - out
     - 5
     - The command's ``cmd_tag``
   * - ``ret_data``, ``ret_last``
     - out
     - 256, 1
     - Hit or eviction beat, last beat
   * - ``ret_dirty``, ``ret_error``, ``ret_corrected``
     - out
     - 1, 1, 1
     - Hit: the status bits. Eviction: ``ret_error`` selects ``MEM_WRITE_POISON``.
   * - ``ret_line``
     - out
     - 36
     - Eviction and fill done: the evicted line's ``{tag, set}``
   * - ``ret_clean_drop``
     - out
     - 1
     - Fill done: a valid clean line was dropped, so its counter goes down
   * - ``ecc_corrected``, ``ecc_uncorrected``
     - out
     - 1, 1
     - One-cycle pulses to the top's counters

Each bank has four command slots and four fill buffer lines, and the hub starts with that
many credits for each bank. ``cmd_credit`` pulses when a command enters the tag pipeline,
so a fill keeps its command credit until both of its beats are in. The hub must therefore
never hold fill beats back for a command credit. ``fill_credit`` pulses after the fill's
tag write. A command costs one command credit, and a fill also costs one
fill credit. A lookup is dispatched only with a free response slot in the hub.

The hub holds two eviction buffers for each bank, and the bank counts them, starting from
two at reset. The bank reads a fill's tags only while it holds one, and takes one as the
read issues. A fill that evicts no dirty line gives its buffer back inside the bank two
edges later. A fill that evicts a dirty line sends the line in two ``ret_kind`` 2 beats,
which the hub takes into a free buffer of that bank. From the edge at which the line's
second beat leaves the hub on ``wb_``, the hub raises ``evict_credit`` for one cycle. The
bank registers the pulse and can use the buffer from that edge on.

A bank answers its fills in command order, with one answer each (``ret_kind`` 3, or the
first of two ``ret_kind`` 2 beats). Because ``ret_tag`` is 24 for every fill, the hub finds
the fill behind each answer by that order, and takes from it the slice bits of the
writeback header.

Returns come in this form, and every command gets exactly one of the endings below.

.. list-table::
   :header-rows: 1

   * - Command
     - Returns
   * - Lookup, hit
     - Two ``ret_kind`` 0 beats in consecutive cycles, status on both, ``ret_last`` on the
       second
   * - Lookup, miss (also a clean hit with an uncorrectable error)
     - One ``ret_kind`` 1 with ``ret_last`` high
   * - Fill that evicts a dirty line
     - Two ``ret_kind`` 2 beats in consecutive cycles with ``ret_line``, ``ret_last`` on the
       second. This also ends the fill.
   * - Any other fill
     - One ``ret_kind`` 3 with ``ret_last`` high, with ``ret_clean_drop`` and ``ret_line`` when a clean line was
       dropped

A bank sends its returns in the order that it decides them, and never stalls them. The hub
takes every return in the cycle that it arrives.

Bank and top
------------

Only ``clk``, ``rst_n``, the scan ports, ``err_inject`` and the two ECC pulses run between a
bank and the top.
