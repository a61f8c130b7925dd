Bank late change: bench, coverage and mutants
=============================================

The late change answers a lookup from its bank's fill buffer (Specification, section Late
change: answer from the fill buffer). It is kept as three patches in ``eco/`` on the frozen
RTL and bench of commit 4b03c63, and these runs check the bank on the patched copy in
``build/eco``. The figures come from the patches of commit 0795c39. Nothing physical was
built here: the ECO on the routed bank is a separate flow.

Commands, each from the repository's root:

.. code-block:: sh

   make eco-sources                  # apply eco/*.patch to a copy in build/eco
   make eco-bad                      # a stale patch must stop the copy
   make bench-eco                    # lock, design, bench -> build/signoff/bench-eco
   make coverage-eco                 # lock, design, coverage at -j 4 -> build/signoff/coverage-eco
   make mutants-eco                  # lock, design, mutants at -j 4 -> build/signoff/mutants-eco
   signoff run build/eco/frozen-check/frozen_rtl.toml --only lock,design,bench \
     --out build/signoff/late-rtl-frozen-bench

The last command runs the patched bench on the frozen RTL. Its configuration is a copy of
``signoff/slc_bank_eco.toml`` whose design description reads ``rtl/`` instead of
``build/eco/rtl/``, written by hand under ``build/eco/frozen-check`` and not kept in the
repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL, patched bench
     - Patched copy
   * - ``workload``, ``random`` (seeds 1 to 3), ``line_order``, ``stall``, ``admission``,
       ``ecc``, ``crowd``, ``overtake``
     - pass
     - pass
   * - ``order`` (now with the fill-buffer lookups and R4)
     - fail
     - pass
   * - ``reset`` (now with the pairs after each reset and in traffic)
     - fail
     - pass
   * - Hit latency of a lookup that meets its victim in the fill buffer, once the lookup no
       longer waits in the tracker (worst, all banks)
     - 17 cycles
     - 13 cycles
   * - Lines and branches covered
     - 271 of 271, 123 of 123 (bank sign-off of the frozen RTL)
     - 280 of 280, 133 of 133
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20 (bank sign-off of the frozen RTL)
     - 28 of 30, 18 of 20

The workload run prints the same figures as on the frozen RTL, apart from the share of
dropped counter updates: 1.000 operations a cycle at the intake, 0.500 lines a cycle on
each of ``cl_vic_``, ``cl_rsp_`` and ``mem_wb_``, a hit latency of 12 cycles in every bank,
and 0.007 of the counter updates dropped, against 0.005. The change lets a lookup go ahead
of a fill after a free cycle of the tag port, which moves some hits and clean drops by a
cycle and with them the updates that find the queue full.

On the frozen RTL the order run ends with 44 errors, of which it prints 40. The first 24
are the bound, six in each bank::

   ERROR [cycle 32062] fill-buffer lookup in bank 0, 3 edges after its dirty victim's last beat: hit latency 17, above 13

and the rest come from R4, whose lookups find the set evicted by ages that the install and
the hit moved::

   ERROR [cycle 58391] MEM_READ for id 930 line 008a58a490f, model expects a hit
   ERROR [cycle 58414] R4: line 2 kept: lookup missed, expected  a hit

The reset run fails the bound on the pair after each core reset (16 cycles in every bank).

Cause and fix
-------------

The first version of the RTL patch (commit 3e82372) answered a waiting lookup by reading
the line back from the data array in the cycle after its fill wrote it there. It needed
one flop and no wide multiplexer, but the latency sweep of the order run showed that a
lookup reaching its bank one cycle before its fill read the tags (a dirty victim, the
lookup accepted 3 edges after the last beat) waited for the fill and took 15 cycles. The
patch of commit 01f2042 takes the line from the fill buffer's flops instead, through a
multiplexer on the 512 data and 64 check bits in front of the check-bit decoders, and
marks each fill buffer line whose install is cancelled. That lookup now takes 12 cycles.

The pair after each core reset then took 14 cycles. Its lookup reached the bank in the
cycle in which its fill became ready, and the tag port gave the fill the turn because the
last read, many cycles earlier, had been a lookup. The scheduler now lets a lookup go first
after a free cycle of the port, and that pair takes 12 cycles.

The reference model keeps both age orders of a set after a lookup that may have met its
fill in the fill buffer. The random generator first let it keep such orders for lookups of
lines that had landed long before, and a later eviction in the order and stall runs
stopped with the bench fault the model gives when the evicted way depends on the choice.
The bench now tells the model when fills have landed, and the generator does not look up a
line in flight into a part-full set.

Mutants
-------

The check reported ``28 of 30 caught (0 others proved equivalent, 1 set aside)`` over all
modules and ``18 of 20 caught (3 others proved equivalent)`` in control logic, and it set
aside and redrew 7 mutants by its rule for RAM pins and scan mode. Seven of the drawn
mutants sit on lines that the change touched (``tag_hit``, ``write_now`` twice, the data
multiplexer, ``lookup_match``, ``port_free``, ``cancelled``), and all were caught. The four survivors are the ones that the
frozen bank's sign-off also left, and no test from the slice's ports reaches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench cannot see it
   * - 16, 27: the single-error compare of words 1 and 3 (``slc_bank_secded_status``)
     - ``ERR_INJECT`` corrupts only bits 0 and 1 of word 0, so the other words never
       carry an error
   * - 94: ``ret_corrected`` inverted while it holds
     - The hub takes the status with the first beat only
   * - 111: no reset of the sweep's row counter
     - The simulation starts every register at 0, so the sweep starts at row 0 anyway

Other checks
------------

``make eco-bad`` applied ``tests/cases/eco/stale_context.patch``, whose context is not in
the frozen scheduler, and the copy stopped with ``Hunk #1 FAILED at 86``, as it must.

Outside sign-off, a Verilator build of the patched copy ran each of the ten tests with
seeds 1 to 20 (200 runs), and all passed. Two broken copies of the patched RTL, built the
same way, were caught by the bench: with the tag write keeping the answered way valid, the
random runs, the order run and the line order run fail; with the fill's age move kept,
the second R4 sequence of the order run fails.

Not run: gate-level simulation, synthesis, equivalence, timing and every layout check of
the patched bank (its database and GDS do not exist yet), the protocol models
(``make model``), the four-state simulation and CI on the patched copy. The three paths
that the change lengthens by a gate (Specification, section Late change: answer from the
fill buffer) have not been timed.
