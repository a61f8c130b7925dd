Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, and
each fault that could be shown with a failing case was fixed in the plan before the RTL.
A second review followed the first partition interfaces, and the protocol models added
the last rows. The test column names a testbench run (``+test=NAME``), a run of
``make model`` (``model NAME``) or a flow run with its record in runs/. Entries marked
not run have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Banks 0, 1 and 2 evict dirty lines together, bank 2's line is Y, and a lookup of Y
       misses right behind that eviction. The crossbar delays Y's eviction behind the other
       two, so the miss reaches memory first and returns the old Y.
     - High
     - A miss from bank ``b`` waits in the hub until every older eviction from bank ``b``
       has entered the writeback queue, and the miss queue holds a miss whose line is in
       the writeback queue until memory has taken it.
     - ``+test=order`` (three-bank case), ``model r1_no_miss_wait``, ``model r1_no_queue_check``
   * - R2
     - With four writeback entries, each freed 11 cycles after dispatch, fills that evict
       dirty lines run at 0.36 lines a cycle against 0.5 on ``cl_vic_`` and ``mem_wb_``.
     - High
     - Eight writeback entries, and the reservation is released as soon as the victim way
       is clean or empty. The reservation is now an eviction buffer (row M3).
     - ``+test=workload``, in which every fill evicts a dirty line
   * - R3
     - Misses back up behind a held ``mem_miss_ready``, a miss leaves a bank with nowhere to
       go, or lookups fill the tracker and close ``cl_vic_`` while the L3 must evict first.
     - High
     - A response slot also holds its lookup's miss header, and a tracker entry is kept
       for victims.
     - ``+test=stall``, holding ``mem_miss_ready`` and then ``cl_rsp_ready`` low,
       ``model messages_hold``, ``model r3_no_victim_entries``
   * - R4
     - After the late change, a lookup answered from the fill buffer returns X while the
       fill still installs X. A later victim of X then leaves two ways with tag X.
     - High
     - The answer cancels the install: the victim way is still freed and written back
       when dirty, the row is written with that way invalid, no age moves, and the hit
       trains the counter.
     - Before the change, ``+test=order``. After it, on the patched copy (``make
       bench-eco``), the R4 part of ``+test=order`` (``fill_answer_cancels_install``: an
       answered lookup, a new victim of the line and a lookup of it, and evictions that
       show no second way and no age move), ``model bank_pipe_eco``,
       ``model r4_eco_keeps_install``
   * - R5
     - A hit in a middle way of a full set followed by a dirty fill wraps the three-bit
       ages, so the oldest line looks newest and no way may have age 7.
     - High
     - Ages are a permutation of 0 to 7 over all eight ways at all times, with the moves
       given in the specification.
     - ``+test=order``, fills at every position around hits against the reference
       model's victim order, ``model bank_pipe``,
       ``model r5_ages_wrap``
   * - R6
     - A clean victim below the threshold never reaches a bank and its entry never retires.
       A later lookup of its line waits for ever, and a tracker full of such victims stops
       the hub.
     - High
     - A victim that is not admitted retires once the decision is made and both beats
       are taken.
     - ``+test=admission`` with rejected victims and lookups of their lines,
       ``model r6_rejected_stays``
   * - R7
     - With threshold 2 and a counter driven to 0, every clean victim of that region is
       dropped, none can hit, and the counter never rises.
     - Medium
     - One in ``SAMPLE_N`` clean victims below the threshold is admitted at position 7,
       and the reset sweep writes every counter to 2.
     - ``+test=admission`` driving a counter to 0 and looping over the region
   * - R8
     - Seven response slots and the registered ports do not fit a 110 x 65 um hub at 52%,
       and three slots cap lookups at 0.5 a cycle.
     - High
     - Seven slots, a hub core of about 124 x 65 um, and the pin plan checked against the
       edges. The design now has eight slots, for the bank's correction stage
       (Specification, section Derivation of the main sizes).
     - Hub synthesis and placement (runs, Hub synthesis and placement): seven slots,
       52% at the outline, 3,502 pins
   * - R9
     - At 0.5 clean victims a cycle the reuse table's single port gets about 1.5 accesses
       a cycle, and half of the updates are lost in no stated way.
     - Medium
     - A cycle-by-cycle port rule (admission first, a two-entry update queue, drops counted
       in ``TRAIN_DROPPED``).
     - ``+test=workload`` reporting the share of updates dropped, ``+test=admission`` with a
       burst of updates
   * - R10
     - Two 5 um margins, four 170 um banks and four 12 um channels leave 62 um for a band
       that must hold a 65 um hub.
     - Medium
     - The strip is derived from the partition dies, the channels and an 80 um band, about
       208 x 832 um.
     - Top floorplan (runs, Top floorplan and placement)
   * - R11
     - With one feed point a bump at 50 um, the top's drop reaches 2.1 to 2.5%, over a 2%
       share.
     - Medium
     - Each bump is modelled as source points on the M9 straps under its pad, and the 3%
       is shared as 0.5% in a partition and 2.5% in the top.
     - IR check at each level with the two drops added (not run)
   * - S1
     - A dirty victim of X waits in the west station while a lookup of X accepted after it
       goes ahead, misses, and reads the old X from memory.
     - High
     - The west station passes a lookup only after every victim beat accepted at the same
       or an earlier edge (Partition interfaces, section Hub and top).
     - ``+test=order`` (lookup behind a stalled ``mem_wb_``), ``model s1_lookup_passes_victim``
   * - S2
     - A hit on a dirty line returns it without saying so. The cluster later evicts it as
       clean, it is dropped, and the data is lost.
     - High
     - Status bit 10 (``dirty``), which the cluster must keep (Interface, section Response
       status).
     - every run, which checks the status against the reference model, ``model s2_no_dirty_status``
   * - S3
     - Two banks return evictions in the same cycle and the hub has nowhere to keep the
       second, because a bank never stalls.
     - High
     - Eviction buffers in the hub, one reserved for each fill at dispatch. The design now
       keeps two for each bank, counted by the bank, and a fill takes one as it reads the
       tags (Specification, section Credits and slots).
     - ``+test=order`` (evictions from two banks together), ``+test=workload``,
       ``model s3_no_eviction_buffer``
   * - S4
     - A core reset between the two beats of a victim leaves the cluster's second beat to be
       taken as the first beat of the next line, and every later line is split wrongly.
     - High
     - The cluster and memory abandon partial lines on a core reset, and the victim
       receiver drops a beat with ``last`` high when it expects a first beat.
     - ``+test=reset`` with a reset between beats and a lone last beat
   * - S5
     - The ring input had no ``ready``, so frames sent while the node is in reset were lost.
     - Medium
     - ``ring_in_ready`` and ``ring_out_ready``, with ``ring_in_ready`` low during reset.
     - ``+test=reset`` with ring traffic across a ring reset
   * - M1
     - The bank's choice between a waiting lookup and a waiting fill was not stated. With
       the commands in strict order a lookup never passes its own fill, and the late
       change's answer from the fill buffer has no case to serve.
     - High
     - The tag port alternates between a ready lookup and a ready fill, and a lookup that
       meets its line in the fill buffer on arrival waits for that fill's tag write
       (Specification, section Bank pipeline).
     - ``model bank_pipe`` (cover of the wait), ``model fill_wait_pipe``,
       ``+test=order``
   * - M2
     - The number of eviction buffers was not stated. With fewer buffers than fills that
       can evict, a third eviction from two banks arrives with no buffer.
     - High
     - Two buffers for each bank, each reserved at dispatch, derived in the specification.
       The design now keeps the two buffers but lets the bank count them, beside four fill
       buffer lines.
     - ``model s3_no_eviction_buffer``, ``+test=workload``
   * - M3
     - The plan reserves a writeback-queue entry for each fill, but no signal tells the hub
       when memory frees one.
     - Medium
     - The eviction buffer is the reservation, and the writeback queue is a plain
       valid/ready queue.
     - ``model messages``, ``+test=workload``
   * - M4
     - A lookup of X hits and its response is held. A victim of X waits behind it in the
       kept tracker entry, and ``cl_vic_ready`` falls while ``cl_rsp_ready`` is low.
     - Low
     - None in the design. An exclusive cluster holds no line that it is looking up, so it
       never sends such a victim. The condition is stated in the specification.
     - Not run
   * - M5
     - A lookup of X misses while ``mem_miss_ready`` is low and a victim of X follows. The
       lookup completes when its miss header leaves its response slot for the hub's miss
       output, so the victim can be installed before the ``MEM_READ`` leaves on
       ``mem_miss_``.
     - Low
     - None in the design, for the reason in M4. The specification states the order.
     - Not run
   * - M6
     - A fill never finds its own line in the set while the cluster keeps exclusivity, so
       the models never reach that rule.
     - Low
     - Kept as a guard against a cluster that breaks exclusivity.
     - ``+test=order`` (refill in place)
