Bank late change: the ECO on the signed-off bank
================================================

The late change (Specification, section Late change: answer from the fill buffer) lands on
the signed-off bank database as a functional ECO: ``make final-slc_bank_eco`` synthesizes
the patched RTL with the bank's settings, compares the database's netlist with the new one
register by register, plans the smallest set of gates that makes the database equal to the
new netlist, and patches the database (flow/slc_bank_eco). This record covers the plan's
third version and its runs on this machine.

Why the plan changed
--------------------

Two earlier versions missed:

- The first reused the database's trees and put a multiplexer in front of every changed
  endpoint: 926 cells, 97.92% of the cells unmoved, 0 router markers, but -650.2 ps of
  setup at SS (not recorded in more detail here; the database is gone).
- The second built every changed or hard-to-prove cone with the new netlist's structure:
  6,203 gates built, 5,048 cells added and 954 removed, which allows at most 96.4% unmoved,
  and its patch stage stopped on a register that it both renamed and moved (runs/ Rebuild
  on a new machine).

Reading the second version's plan on the bank's global-route database (the same netlist
as the signed-off one, without the timing ECO's cells) showed where the gates came from:

- Rectification (moving the loads of one database net onto a net of the new netlist) tried
  only the first 300 candidates and stopped at the first round without a hit. The
  candidates were sorted by the number of endpoints that they reach, so the check-bit
  trees' nets filled the list, and the age and queue enables were never tried: after 3
  fixes, 957 endpoints were left.
- Each of the 512 lines read from the data arrays feeds both the raw line register and the
  check-bit trees. A multiplexer on the register's pin alone fixes the register but leaves
  the syndromes changed, and the syndromes were then rebuilt with the new netlist's
  structure, down to the arrays' outputs.
- A multiplexer's old input took the database net's function before the fixes; where a fix
  lay upstream, the patched netlist differed from the new one at the tag array's enable,
  the fill issue flags and the first stage's entry.

The third version (commit 2057cfe):

- rectifies in rounds over every candidate, in chunks of 200, a database net with three
  candidates at most, and keeps the values of earlier fixes for the later ones;
- gives a multiplexer the old net's function with the fixes in place;
- moves every load of the old net onto a multiplexer whose old net feeds other changed
  cones (the 512 data lines), so the check-bit trees keep their own gates and inputs;
- takes no database net downstream of a fix for a net of the new netlist;
- names a moved register's pin by its new name, since the patch renames first;
- reuses a gate that the patch frees within 60 um instead of 30 um.

What the equivalence check asks of the plan
-------------------------------------------

The plan proves its fixes with ABC at 1,000 conflicts, and builds with the new netlist's
structure every endpoint that stays undecided there. To see what sign-off's own ``equiv``
does with such endpoints, the bank's signed-off synthesis netlist (the frozen RTL) was read
into a database of its own and compared with the patched RTL's synthesis
(``signoff run --only equiv`` on a copy of ``signoff/slc_bank_eco.toml`` under
``build/equivtry``, not kept)::

    fail registers: 2530 of 4894 registers' next states differ from the synthesised netlist
    fail macros: 1175 of 1527 macro inputs differ from the synthesised netlist
    points.txt: 1731 unmatched registers, 1159 differs macros, 799 differs registers,
                41 undecided registers, 16 unmatched macros, 4 only in

The 41 undecided points are all check-bit registers of the fill buffer
(``u_fill.g_slot[*].g_half[*].check[*]``): their function is the same in both RTL versions,
but the two syntheses built their check-bit trees from different XOR groupings, and sign-off
does not decide them. An ECO that keeps the database's trees there fails ``equiv`` on them,
so the plan rebuilds them (and any other endpoint that it cannot prove at 1,000 conflicts)
with the new netlist's structure. That costs gates, and reusing the freed gates in place is
what keeps the unmoved share.

Plan on the global-route database (stand-in)
--------------------------------------------

The plan ran on ``build/slc_bank/8_groute.odb`` while the bank's detailed route ran. Freed
gates removed for each reuse distance, from one plan (``BANK_ECO_SPARE_REACH``):

.. list-table::
   :header-rows: 1

   * - Reach (um)
     - Gates freed
     - Reused
     - Spares
     - New cells
     - Removed
   * - 30
     - 1,603
     - 897
     - 65
     - 5,050
     - 706
   * - 60
     - 1,603
     - 1,345
     - 89
     - 4,578
     - 258
   * - 100
     - 1,603
     - 1,557
     - 101
     - 4,354
     - 46

Most removed gates are XNOR2 and XOR2 of the rebuilt check-bit trees. With the data lines'
multiplexers taken as the rebuilt syndromes' inputs where ABC proves them equal (210 of
246 tried), the plan at 60 um built 4,280 new cells and removed 220. The syndromes are
still rebuilt (3,470 of the gates): the new netlist merges the data multiplexers into the
first level of its trees, so few of its nets equal the database's lines.

Runs on the signed-off bank
---------------------------

The bank was rebuilt here from the committed files (``make final-slc_bank
abstract-slc_bank``): its ``final.odb`` has md5 c645df30ceb755be160c338c10ea6a58, the
same bytes as the build that was signed off, with 26,571 cells, +9.6 ps setup and 0 router
markers. The start guard now compares the database's DEF fingerprint (the sha256 of its DEF
without comment lines, flow/slc_bank_eco/fingerprint.tcl) instead of the file's md5:
d77fac50d80dbaed665cffbdc4160a01af86712a558a7ea726781624b5fc2fdf. Given the placed
database instead, the guard stops with its own fingerprint (752ef94d...).

Patch of commit 2057cfe, mark decoded from the stage's registers. Plan::

    endpoints changed 2047, given a multiplexer 122, hard to prove 76, new 6
    rectified nets 536, gates built 5855, cells reused 1534, spares used 92
    cells added 4232, cells removed 305, pins moved 999

The patch stage's repair stopped twice. First ``repair_design`` could not buffer a new net
in front of a held cell (``[ERROR RSZ-3006] Failed to insert buffer before loads for net
eco_06097``, the held load's instance carried dont_touch); the patch now leaves such cells
free, locks their places and sets any resize back. Then, before ``repair_timing`` changed
anything, setup on the estimated wires stood at -696.1 ps at SS, on
``u_data.raw_syndrome[36]``. The path (a report before the timing repair, in a copy of the
patch script that stops there)::

    u_match.s2_valid/QN        485.4   (clock 372.4)
    place7262, place7261       714.7   database buffers of s2_valid, fanout 16 and 41
    _26948_ INVx4              794.3
    eco_19275 AND3x4           939.2   the answered lookup's mark, s2_valid & s2_hit & !s2_write
    load_slew13051, 13050     1048.9   repair's buffers, fanout 57 and 55
    eco_19318 ... eco_19549   1357.6   five buffers of the new netlist's fanout tree, in a chain
    eco_22516 AOI21x1         1447.1   first level of the rebuilt check-bit tree
    five XNOR2 and XOR2       1944.4
    raw_syndrome[36]/D        1947.3   required 1251.1, slack -696.1

The mark fans out to the 576 data multiplexers and the fill buffer's line select, and it
was decoded from three registers behind the database's own buffer tree of ``s2_valid``. The
RTL patch now gives the mark a register of its own (``s2_answer`` in
``slc_bank_tag_match``, set where ``s2_valid && s2_hit && !s2_write`` would be; commit
b906c16). On that patch the new synthesis folded the fill buffer's line select into each of
its read multiplexers, and the plan fixed the 1,100 write-data pins of the arrays two at a
time (20 s a fix); the select is now kept as a net (``keep`` attribute, commit 53fd99a),
and one fix moves the line select's buffer tree again. ``make bench-eco`` passes 15 of 15
bench items on both versions (hit 12 cycles, answer from the fill buffer 13),
``coverage-eco`` gives 100% of lines and branches and ``mutants-eco`` passes with the same
four survivors as before.

Patch of commit 53fd99a. Plan::

    endpoints changed 2047, given a multiplexer 81, hard to prove 78, new 8
    rectified nets 528, gates built 6335, cells reused 1645, spares used 86
    cells added 4608, cells removed 407, pins moved 1013

By the goal's formula, 407 removed of the 26,571 signed-off cells leave at most 98.47%
unmoved, before the legalization moves anything (it moves only new cells; held cells are
locked). The patch stage again reached ``repair_timing`` with setup at -643.6 ps on the
estimated wires, now on the data arrays' write data (``u_data.g_group[0].g_macro[3]``
``wd_in``), and ``repair_timing`` stopped on a held net (``[ERROR ODB-0372] Attempt to
disconnect iterm _21256_/A of dont_touch net net7278``).

The path, from a report before the timing repair in the same copy of the patch script::

    u_match.s2_answer/QN                566.3  (clock 418.1)
    four repair buffers                 790.4  the mark's fanout to the 576 multiplexers
    eco_19115 AND2, eco_19116 AO21      874.3  the fill buffer's line select
    eco_19117, 19136, 19307            1031.5  the new netlist's own buffers of that select
    spare_fill_0_bufx2_0, load_slew    1194.5
    _21187_, place7010, place7009      1550.4  the database's buffer tree of the old select
    _22519_ AOI21                      1589.2  the fill buffer's read multiplexer
    hold9408, place6052, hold12782,    1871.1  the write data's hold buffers (HB4 129 ps)
      hold9409
    wd_in[40]                          1883.9  required 1240.3, slack -643.6

Diagnosis: the line select reaches the database's own tree about 480 ps later than the old
select did, behind three buffer trees in a row: the repair's tree of the mark (shared with
the 576 data multiplexers), the new netlist's buffers, which the plan copies with the
select's gates, and the database's tree, which the fix feeds at its second level. Under
the select the write data keeps its hold buffers (3,427 of the bank's 4,712 hold buffers
sit on the arrays' write data, runs/ Bank hold buffers), which used most of the old
path's margin. Fixes not yet run: the line select from a register of its own (or a copy of
the mark's register) placed beside the old tree's root; no copy of the new netlist's
buffers where a fix feeds a held tree; and a timing repair that may buffer and resize the
patch's own cells without stopping on held nets (``repair_timing`` does not skip a
dont_touch net, it stops).

Status
------

Three plans on the signed-off database have now been tried: endpoint multiplexers on the
old trees (97.92% unmoved, -650.2 ps), the cones rebuilt with the new structure (at most
96.4% unmoved, patch failed) and the present plan (at most 98.47% unmoved, -643.6 ps on
estimated wires before timing repair, patch stopped in the repair). None has been routed
to a final database on this machine, and nothing of the late change is signed off: its
sign-off configuration (``signoff/slc_bank_eco.toml``) has not run past the bench,
coverage and mutants. The patched netlist is proved equal to the new synthesis by the
plan's own check at 1,000 conflicts (16,764 endpoints proved, 0 changed, 0 undecided, commit 53fd99a),
which is not sign-off's ``equiv``.

Patch with the new netlist's buffers left out in front of the fixes (commit of this
record's last update; plan otherwise as at 53fd99a: 409 removed, 4,610 new cells). Setup
on the estimated wires stood at -765.1 ps before the timing repair (on
``u_data.raw_syndrome[27]``), and this time ``repair_timing`` ran to its end::

    setup  iteration 0   WNS -765.118  TNS -44250.2  2025 violating endpoints
           final         WNS -100.827  TNS  -1289.9   425 violating endpoints (wd_in of
                         u_data.g_group[0].g_macro[3]), 3,941 resizes of the patch's
                         cells, 141 buffers, 6 clones, 146 pin swaps
    hold   final         +2.256 ps
    patch: 4917 cells added, 0 moved, 0 resized, 419 removed (10 of them renamed),
           unmoved 98.42% of 26571

The stage then stopped at its placement check after the fillers (``[WARNING DPL-0006]
Site aligned check failed (297)``, ``[ERROR DPL-0033] detailed placement checks
failed``): 297 cells, among them the repair's ``wire`` buffers, are off the site grid
after the second legalization. Not yet traced. So the best figures of the late change so
far are an unrouted patch at -100.8 ps of setup on estimated wires with 98.42% of the
cells unmoved.

The placement check: ids taken again
------------------------------------

The 297 cells off the site grid were exactly the cells that the timing repair made (147
buffers of ``repair_design``, 141 buffers and 6 clones of ``repair_timing`` and 3 hold
buffers). The patch records the start's cells by their database id, and the database
gives a destroyed instance's id to the next instance that it makes: the 419 removed gates
and the 61,752 fill cells that ``remove_fillers`` takes out freed their ids before the
repair ran, so every repair cell took the id of a cell of the start, was counted as held
and locked in the second legalization, and stayed where the repair had put it. The patch
stage (commit 6199f9e) now drops a removed gate's id and, after the fill is taken out,
every id that no longer stands from its record, and compares a net's pins by id only for
the start's cells. In the same commit the timing repair skips pin swaps and clones, which
had stopped it before on a held net (``[ERROR ODB-0372] Attempt to disconnect iterm
_18697_/A1 of dont_touch net net7049``, a pin swap on a held cell that also sits on a
changed net).

Registered line select
----------------------

The remaining -100.8 ps stood on the fill buffer's read select: decoded from
``s2_answer``, ``s2_index`` and the write pointer, it reached the database's select tree a
gate and a buffer tree later than the write pointer's flop had. The RTL patch now makes
the select a register of its own (``line_slot`` in ``slc_bank_fill_buffer``, commit
56536c4), loaded from the next values of the answer (``s2_answer_next``, exported by
``slc_bank_tag_match``), of its slot (``s1_index``) and of the write pointer; it equals
``s2_answer ? s2_index : write_ptr`` at every edge, and resets to 0 with both. On the
patched copy, in this build folder::

    make bench-eco      PASS bench 15 of 15 items (hit 12 cycles, answer from the fill buffer 13)
    make coverage-eco   PASS coverage 3 of 3 items
    make mutants-eco    PASS mutants 2 of 2 items, the same four survivors as before

Plan (``make BANK_ECO=build/slc_bank_eco2 plan-slc_bank_eco``, flow of 56536c4, 2,331 s)::

    endpoints changed 2047, given a multiplexer 126, hard to prove 96, new 10
    rectified nets 565, gates built 6402, cells reused 1549, spares used 90
    cells added 4768, cells removed 374, pins moved 1061
    new register u_fill.line_slot$_SDFF_PN0_ on spare spare_fill_0_dffhqnx1_0
    rectified 2 loads of net7280 by _00231_, 570 endpoints    (the select tree's root
    rectified 4 loads of net7270 by _00231_, 520 endpoints     nets, now driven by the
    rectified 31 loads of net7263 by _00231_, 62 endpoints     new register)

Patch stage (flow of 6199f9e, 4 threads)::

    patch: 1549 freed gates reused, 85 spares, 4768 new cells, 5 spare flops for new registers
    setup  iteration 0   WNS -543.671  TNS -20547.8   323 violating endpoints (u_data.raw_syndrome[3])
           final         WNS   -9.957  TNS  -1027.4     4 violating endpoints (u_return.ecc_corrected),
                         1,815 resizes of the patch's cells, 74 buffers
    hold   final         +2.275 ps
    patch: 388 held cells resized by the repair set back to their masters
    patch: 5011 cells added, 0 moved, 0 resized, 386 removed (12 of them renamed), unmoved 98.55% of 26571
    [INFO DPL-0001] Placed 62159 filler instances.     (placement check passed)
    patch: 10302 nets to route again

The write data's paths are gone from the worst list: the tree under the new register
times as it did under the write pointer. The figures are on estimated wires and before the
388 resizes of held cells were set back, so they are not the routed figures.

Sign-off's own ``equiv`` on this netlist (the patch stage's database written just before
its global route, in a diagnostic copy of the stage that stops there; ``signoff run`` of a
copy of ``signoff/slc_bank_eco.toml`` whose ``[files]`` name that database and this
folder's synthesis, ``--only equiv``)::

    PASS  equiv        6 of 6 items passed, 51 s
      ports       the same port bits as the synthesised netlist
      outputs     309 of 309 outputs proved equal to the synthesised netlist
      registers   4899 of 4899 registers' next states proved equal to the synthesised netlist
      clocks      4899 of 4899 registers' clocks and edges proved equal
      resets      4899 of 4899 registers' resets and sets proved equal
      macros      1527 of 1527 macro inputs proved equal to the synthesised netlist

So the plan's rebuilt cones (96 endpoints hard to prove) leave sign-off nothing undecided.
This is not the final netlist: the route and the swaps come after it.

Global route after the patch
----------------------------

The stage's incremental global route (``global_route -end_incremental`` over the 10,302
changed nets) had not ended after 2 h 20 min, in FastRoute's maze routing the whole time
(stack samples), and was stopped. In a diagnostic session on the same database, a full
global route with the flow's layer adjustments (0.25 on M2 to M4) ran FastRoute's extra
iterations to remove overflow (``[INFO GRT-0101]``), at one to three minutes each, and
was stopped at its 17th of 50. The same session with two congestion iterations gives the
figures below; beside them, all signal wires destroyed and every net routed globally, on the
patched database and, as the baseline, on the signed-off one (same settings, diagnostic
scripts outside the repository)::

                                  nets    wirelength   overflow (total, max H / max V)
    signed-off bank, all nets    27,860    405,081 um        0      0 /  0
    patched, all nets            32,573    727,447 um   57,363     22 / 38
    patched, changed nets only   10,300    368,957 um   73,100     27 / 36  (the rest keep
                                                                            their wires)

So the patched placement itself does not route: the patch adds 322,000 um of global-route
wire (+80%) for 4,713 more nets. Half-perimeter wire length by net on the patched
database: the 8,082 nets that touch a new cell carry 230,634 um (28.5 um a net, against
15.2 um for the 22,594 nets of the start's cells alone), and 1,585 of them span more than
50 um, up to 153 um: the arrays' read data (``u_data.g_group[0].g_macro[1].u_data.rdata[122]``,
three pins, 126 um) runs to a new multiplexer placed far from the array, and the new
netlist's buffer trees (11 pins) span 126 to 153 um. The plan's spreading moved 3,381 of the
4,768 new cells away from their pins' centre, up to 40 bins of 5 um, because the rows
beside the arrays' pins have little free area. Padding the new cells by two sites on each
side and legalizing them again with the start's cells locked halved the overflow in the
worst 20 um bin (12,794 to 6,218 in the router's report, whose list stops at 20,000
edges) but raised the half-perimeter length by 17%: spreading alone does not shorten the
wires.

Placing the new cells with the global placer instead (``global_placement -density 0.8
-pad_left 1 -pad_right 1`` with every cell of the start FIRM, then the legalization;
diagnostic session on the same database, every net routed again as above; HPWL as the
legalizer reports it)::

                                  HPWL          wirelength   overflow (total, max H / max V)
    plan's places (bins)          526,224 um    727,447 um   57,363     22 / 38
    global placer, density 0.65   452,941 um    604,392 um    4,547      7 / 12
    global placer, density 0.80   446,692 um    597,891 um    4,481      9 / 14

The placer cuts the overflow by 92% after two congestion iterations, with the largest
move of a new cell in the legalization 18 to 20 um. The patch stage now places the new
cells this way (density 0.8) before its first legalization. The patch stage of commit
a17ee05 (plan as above)::

    setup  iteration 0   WNS -480.435  TNS -18671.1   403 violating endpoints (u_data.raw_syndrome[38])
           final         WNS   -5.796  TNS  -1023.3     5 violating endpoints (u_return.ecc_corrected),
                         1,873 resizes of the patch's cells, 115 buffers
    hold   final         +2.275 ps, 15 hold buffers
    patch: 338 held cells resized by the repair set back to their masters
    patch: 5217 cells added, 0 moved, 0 resized, 386 removed (12 of them renamed), unmoved 98.55% of 26571
    patch: 10508 nets to route again

Its incremental global route over the 10,508 changed nets had run for 32 minutes without
ending when this record was written (the earlier patch's ran 2 h 20 min); whether it ends,
and with what overflow, is the next run's question, and a global route check of the patch
with a time limit (above) would answer it sooner. So this patch has no routed database
either.

The new cells crowd one place. Counted on that database in 20 um bins (cells named
``eco_``, 4,768 of them):

.. list-table::
   :header-rows: 1

   * - Bin (x, y in um)
     - New cells
     - All cells
   * - 60 to 80, 100 to 120
     - 862
     - 1,518
   * - 60 to 80, 80 to 100
     - 606
     - 1,286
   * - 60 to 80, 120 to 140
     - 590
     - 1,522
   * - 120 to 140, 100 to 120
     - 315
     - 829
   * - 100 to 120, 100 to 120
     - 240
     - 658

Three bins at x 60 to 80 um hold 2,058 of the new cells, about four times the cell count
of an average bin of the bank: the 2:1 multiplexers on the 576 lines from the data arrays
and the check-bit trees that the plan rebuilt sit between the arrays' output pins. The
plan's spreading (5 um bins, new cells up to half of a bin's free area, the rest to the
nearest bins with room) limits cell area, not the wires: those gates' nets all run to the
same array pins. Next fixes: the new cells placed by the global placer (below, in the patch stage now);
not yet run: more freed gates of the old trees
reused beside the arrays; and a global route with its overflow as a check of the patch
before its detailed route, so that an unroutable patch stops in minutes.

Route of the patch as a stage of its own
----------------------------------------

The patch stage now ends with ``9_patch.odb`` (new cells placed, repaired and legalized,
the changed nets without wires) and a route stage of its own (``patch-route-slc_bank_eco``,
``flow/slc_bank_eco/route.tcl``) routes it. It uses the global router's full mode instead
of the incremental one. Two diagnostic sessions on the rebuilt bank's routed database
(``build/slc_bank/9_route.odb``, scripts outside the repository) showed what that mode
does with a database whose other nets keep their wires::

    wires of every third net taken off   Routed nets: 9219    resources 2,623,213   13 s
    wires of every net taken off         Routed nets: 27658   resources 3,097,847   26 s

It routes only the nets without wires, and the kept wires come off the edges' capacity.
A detailed route of such a database (every fiftieth net's wires taken off, 553 nets, 4
threads, 14.5 GB) left 1,810 markers after its first iteration and 384 after its second
(about 17 minutes each), and was stopped there by its time limit: routing a few nets again
among kept wires gives the router work of its own in every region that they cross.

On the patch of this machine (plan and patch as at a17ee05, figures below), the route
stage's global route (30 congestion iterations, the partition's layer adjustments) took
16 minutes::

    patch route: 10506 nets without wires, 22273 nets keep their wires
    Total          2537687        604135           23.81%            10 / 10 / 1426
    [INFO GRT-0018] Total wirelength: 399035 um
    patch route: 1148 congested edges after the global route

against 73,100 with the plan's own places (above). The 1,148 edges of the router's 0.57 um
grid carry 1 to 4 tracks too many, among the data arrays' read lines and the new
multiplexers (for example ``u_data.g_group[1].g_macro[3].u_data.rdata[70]`` beside
``eco_eco_netmux_373_y`` at (127.7, 102.0) um). The stage stopped there at its first limit
(0 edges); the limit is now 2,000 edges, so that the detailed router, which sees every
track, takes such an overflow while a placement like the plan's (73,100) still stops in
minutes.

The timing of the patch stage, corrected
----------------------------------------

The patch stage's own summary (``reports/9_patch_summary.txt``, on estimated wires) reads::

    slc_bank 9_patch
    setup worst slack -152.0 ps at SS, tns -10410.5 ps
    hold worst slack -52.8 ps at FF, tns -363.7 ps

The -5.8 ps given above for the patch of a17ee05 is the timing repair's last line, before
the stage sets the 338 cells of the start that the repair had resized back to their
masters (a larger master would have to move its locked neighbours); the worst path after
that runs from the new register ``u_fill.line_slot`` through the select's buffer tree to
``u_data.raw_syndrome[23]``. A diagnostic copy of the patch stage (same plan and start, script outside the repository)
timed the patch on fresh placement estimates right after that set-back: -295.2 ps setup
(304 endpoints, ``u_data.raw_syndrome[3]``), +4.8 ps hold. A second repair with the start's
cells all held by dont_touch could not buffer in front of them and stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_18262_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _02672_

So the repair's resizes of the start's cells carry most of its gain. By the goal's formula
(Sign-off, the ECO's goal) a resized cell is not a moved one; a resized cell that no longer
fits between its locked neighbours has to move, and the 338 at most would take the share
from 98.55% to no less than 97.28%. Keeping the resizes and legalizing those cells with
the rest locked is the next change to the patch stage; it has not been run.

Detailed route of the patch
---------------------------

With the limit at 2,000 edges, the route stage's global route repeated the figures above
(1,148 edges) and the detailed route (8 threads, about 21 GB) gave after each iteration::

    45068 11944 9744 7288 6622 6129 5834 5508 5372 5252

It was still running in its eleventh iteration when this record was written: the markers
fall by 2 to 5% an iteration after the fourth, so at this rate the route does not reach zero
in a working session, and the changed bank has no routed database. The crowding of the
data arrays' read lines and the new multiplexers (above) is the cause to take out: the
candidates are a plan that keeps the check-bit trees and puts the answer's multiplexer
after the correction (a change of the patched RTL's behaviour on injected errors, to be
specified first), and the held cells' resizes kept (above).

Status
------

Four plans on the signed-off database have now been tried. The present one (registered
line select, commit 56536c4, patch stage of 6199f9e) is the first whose patch repaired
timing to near zero on estimated wires (-10.0 ps, 4 endpoints) at 98.55% of the cells
unmoved, with sign-off's ``equiv`` passing on its netlist; its placement does not route
(global-route overflow 57,363 with every net routed again, against 0 for the signed-off
bank), so it has no routed database, and nothing of the late change is signed off.

The answer behind the decoders
------------------------------

The crowding above had one cause in the RTL patch: its multiplexer sat between the data
arrays' outputs and the check-bit decoders, so every syndrome bit changed, the new
synthesis merged the multiplexers into the first level of its XOR trees, and the plan
rebuilt those trees between the arrays' pins (3,470 of its 6,402 gates). The patch now puts
the 2:1 multiplexers in front of the raw line register instead, after the decoders
(commit 89f27ce): an answered lookup's line comes from the fill buffer with the error that
``err_inject`` asks for, and the syndrome register takes that error's syndrome. Since the
fill buffer's check bits are the encoding of its line (both are written from one beat
register), this is what the decoders give for the stored line, so the ports see the same
values as before. On the patched copy, in this build folder (``signoff run
signoff/slc_bank_eco.toml --only lock,design,bench,coverage,mutants``)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (the same four survivors as before)
    figures: bench_hit_latency_cycles=12 bench_fill_answer_latency_cycles=13

The plan then needed five changes, each seen on this patch's first plan runs:

- Rectification went on one endpoint at a time (each of the 512 raw line registers moved
  onto a copy of the new netlist's cone, at 35 s a round, 1,017 left after 1,500 s). It now
  stops once the best candidate mends one endpoint and leaves the rest to the endpoint
  multiplexers, which cost one gate each.
- Promotion (an endpoint multiplexer that takes every load of its old net) moved the
  decoders' inputs onto the multiplexers, which is right only for the old patch. It now
  stands only where it mends another changed endpoint on the patterns: here it mends none,
  and nothing is promoted.
- Synthesis named 60 of the 64 syndrome registers ``$_SDFF_PP0_`` (a next state that is 0
  while the answer stands), so the plan took them for new registers and ran out of spare
  flops. Registers whose names differ only in the cell kind are now paired.
- An endpoint multiplexer whose old input ABC cannot prove equal to the new cone at 1,000
  conflicts (``u_data.raw_syndrome[50]``, an XOR tree grouped otherwise) gives way to the
  new netlist's structure, as any hard endpoint does; and the build rounds go up to 12 (the
  fill buffer's check-bit trees left 17, 10, 5, 2, 2, 2 endpoints open in six rounds).
- The fill buffer's read multiplexers under the registered line select are database nets
  whose function the fixes change, and the plan excluded every such net from reuse, so it
  copied them (about 1,000 AND2 and AOI21). Such nets are now indexed by their function
  with the fixes in place and taken after ABC proves the match; a fix's own cone takes none
  of them (the first try made a combinational loop through ``_05466_``).

Plan (``make patch-slc_bank_eco``, flow of this commit)::

    endpoints changed 2047, given a multiplexer 603, hard to prove 84, new 10
    rectified nets 9, gates built 3519, cells reused 1595, spares used 87
    cells added 1842, cells removed 135, registers renamed 67

against 6,402 gates built, 4,768 added and 386 removed before. The new cells are 587 AO22
(the multiplexers), 465 XNOR2 of the check-bit trees that are hard to prove, and the rest
control and buffers.

The patch stage then set back every resize that its repair had made on held cells, and
setup on estimated wires fell from -8.8 ps (the repair's last line) to -109.4 ps. Keeping
the resizes of the same footprint only gave -148.5 ps, since the size-ups carry the rest.
The stage now keeps every resize (the ``[frozen]`` table keeps ports, pins, outline and the
clock tree, and the goal counts a resized cell as unmoved), lets only the resized cells
move in the second legalization, and keeps a threshold-voltage swap's wires (its pin
shapes are the same). Patch stage (commit 9ed3c88)::

    setup  iteration 0   WNS -436.906  (u_queue.head_line[17])
           final         WNS   -8.767  TNS -1026.2  4 violating endpoints (u_return.ecc_corrected)
                         293 resizes (240 threshold-voltage swaps), 12 buffers
    hold   final         -2.550 ps (u_data.g_group[0].u_check.u_macro/wd_in[44])
    patch: 226 held cells resized by the repair, free to move if they no longer fit
    slc_bank 9_patch
    setup worst slack -8.8 ps at SS, tns -8.8 ps
    hold worst slack -2.5 ps at FF, tns -2.5 ps
    cells added 2114 (72 of them renamed registers)
    cells moved 23
    cells resized 222
    cells removed 207 (135 gates swept, 72 registers renamed)
    unmoved 99.13% of 26571 cells
    nets rerouted 6774

The route stage's global route of the 6,772 nets without wires (30 congestion iterations)::

    Total          2536982        417165           16.44%             8 /  6 / 333
    [INFO GRT-0018] Total wirelength: 269114 um
    patch route: 302 congested edges after the global route

against 1,148 edges and 399,035 um for the patch with the multiplexers in front of the
decoders.

Its detailed route (8 threads, about 18 GB) stopped in its third iteration on a scan data
pin that the patch had not touched, after 24,994 and 4,732 markers::

    [ERROR DRT-1231] Pin u_fill.g_slot\[1\].g_half\[1\].data\[175\]$_DFF_P_/SI does not have access point

as the hub's own ECO router had on its scan pins (runs/ Partition clock tree and route).
The patch stage now also takes the wires off every net on a scan flop's SI and SE pins
(``BANK_ECO_FREE``, commit 9fffa61): 11,308 nets to route again, and the global route left
214 congested edges (319,148 um for 11,306 nets). The detailed route then gave 26,946
markers after its first iteration and 4,659 after its second, and stopped in its third on
a data pin that the patch had not touched either, while the two routes of the hub and the
top ran beside it::

    [ERROR DRT-1231] Pin u_ages.g_set\[43\].ages\[3\]$_DFF_P_/D does not have access point

That net was then put in ``BANK_ECO_FREE`` as well, but was not run so: the cause below
was found first.

One cause of both stops
-----------------------

The router's source (``FlexDRWorker::initNet_term_helper`` and
``initNets_searchRepair_pin2epMap``, OpenROAD's detailed router) shows how such a stop
comes about. In a repair iteration a worker takes a pin into its net when a via, or a path
end that the wire truncates there (extension 0), of that net lies on the pin's shape inside
the worker's box; it then keeps only the pin's access points inside the box, and stops with
DRT-1231 when none is left. The worker boxes are 7 gcells wide with their edges on the
gcell grid (0.570 um). The signed-off wire of ``u_ages.g_set[43].ages[3]`` D (net
``net6973``, decoded from ``9_patch.odb``) has a truncated end on the pin's M2 shape at x =
160.740 um, which is the gcell line 282 x 0.570 um, while the pin's access point after
``pin_access`` is at x = 160.749 um: a worker whose box ends at that line holds the end but
not the access point. The router's own routes join pins at their access points first, and
its later iterations leave some ends elsewhere on the pins' shapes; rerouted on a changed
database, those are the nets that can stop it.

``flow/common/off_access.tcl`` finds such nets: a truncated path end on a standard cell's
pin shape, in the shape's layer, with a gcell line between it and each of the pin's
preferred access points, or through it. On the signed-off bank database it finds 580 nets,
among them both stopping pins' nets (``_04687_`` on ``u_fill.g_slot[1].g_half[1].data[175]``
SI and ``net6973``); on the patch, whose scan nets are routed again anyway, 73. The route
stage now reads the gcell grid, takes those nets' wires off after ``pin_access`` and before
the global route, and checks that the global route kept that grid (commit ad91cf8); the
stopping pin's entry left ``BANK_ECO_FREE`` again, which restored the patch stage's key, so
the patch stage was not run again. The test reads only the preferred access point of each
pin, while the router gives most pins more than one, so it finds more nets than would stop
the router; vias are left out of it, since with them it found 5,182 nets on the patch, and
the router's first iteration, which takes every worker, had stopped on none.
``make bank-eco-bad`` runs its cases (``tests/cases/bank_eco/off_access.tcl``, from the
stop's geometry) and a blind variant of it, which fails as it must.

Route of the patch with those 73 nets routed again as well (flow of ad91cf8, 8 threads)::

    patch route: 11306 nets without wires, 18546 nets keep their wires
    patch route: 18546 nets with wires checked, 73 with a truncated end parted from its
      pin's access points taken off, 2278 macro pins not judged (gcell grid 0 570 0 570)
    [INFO DRT-0199]   Number of violations = 31255.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 4552.      (iteration 1)
    markers after each iteration: 31,255, 4,552, 3,382 (past both earlier stops), 1,749,
    1,394, 1,273, 1,148, 1,047, 891, 826, 507, 480, 406, 381, 342, 288, 205, 768, 494,
    374, 368, 366, 245 (iterations 0 to 22; 15 to 25 minutes an iteration from the
    thirteenth, 16 GB)

The markers left stand in one place: 317 of iteration 13's 381 and 198 of iteration 16's
205 lie at x 110 to 130 um, y 80 to 100 um (the router's reports ``9_patch_drc.rpt-13``
and ``-16``), the 14 um channel between the data arrays ``u_data.g_group[1].g_macro[0]``
(right edge 113.6 um) and ``g_macro[1]`` (left edge 127.5 um, its pins on that edge). In
iteration 13's report they are 120 shorts, 106 end-of-line keep-outs and 92 spacing
markers, 141 of all on M6, between the patch's new nets (``eco_*``) and the arrays' pins.
The patch's global route had its most congested edges in the same squares (17 each at
(125, 100) and (110, 80) um), and the patch put 73 to 103 new cells in each 10 um square
of that channel (``9_patch.odb``), at 36 to 39% of the area. If the route does not end
clean, the channel's crowding is the first thing to change in the patch's placement. The route had not ended when this was
written (iteration 23 running, about 5 h 35 min after the stage began); the changed bank has no
routed database yet, and nothing of the late change is signed off.

The channel's density
---------------------

On the fourth new machine (runs/ Rebuild on a new machine) the bank was rebuilt to the
signed-off bytes, and the plan (149 s) and the patch (94 s) repeated the earlier figures
exactly with the placer's old settings (``-density 0.8``: 2,114 cells added, 23 moved, 222
resized, 99.13% unmoved, -8.8 ps setup and -2.5 ps hold on estimated wires).

The global placer counts each fixed cell's area scaled by the target density (the
``nonPlaceArea`` of its bins, OpenROAD's ``gpl``), so with every cell of the start fixed the
new cells may fill a bin up to the target's share of the area that the start leaves free.
Cell area over the free area (macros aside) by 10 um square, fill, decap and taps left
out, measured by OpenROAD scripts run by hand on the databases (outside the repository):

==========================================  ===========  ==========================
Database                                    densest 1%   channel x 110-130, y 70-100
==========================================  ===========  ==========================
signed-off bank (``final.odb``)             61.9%        27.5 to 48.8%
patch at ``-density 0.8``                   62.4%        32.9 to 61.5%, 108 to 138 new cells a square
patch at ``-density 0.35``                  61.9%        35.5 to 57.3%, 54 to 101 new cells a square
==========================================  ===========  ==========================

The densest square of all three is 65.5%. With the same route stage (flow of this commit,
30 congestion iterations) on both patches::

    -density 0.8    patch route: 223 congested edges after the global route
                    Total wirelength: 324305 um, overflow 235 (4 / 5 / 235)
                    197 of the 223 edges at x 110 to 130 um, y 80 to 110 um
    -density 0.35   patch route: 0 congested edges after the global route
                    Total wirelength: 293495 um, overflow 0

So the channel, where the earlier route's last markers stood, was crowded by the placer's
target, not by the plan. The patch stage now places the new cells at 0.35
(``BANK_ECO_PLACE``, flow/bank_eco.mk; a bin whose start takes 40% of its free area is
filled to at most 61%, the signed-off bank's densest 1%). A second try with
``-density 0.5 -routability_driven`` stopped in the placer::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

Patch at 0.35 (``reports/9_patch_summary.txt``)::

    setup worst slack -8.3 ps at SS, tns -8.3 ps
    hold worst slack -2.9 ps at FF, tns -5.4 ps
    cells added 2116 (72 of them renamed registers)
    cells moved 32
    cells resized 252
    cells removed 207 (135 gates swept, 72 registers renamed)
    unmoved 99.10% of 26571 cells
    nets rerouted 11333

Its route stage (8 threads, about 18 GB; global route 0 congested edges, above) gave
after each router iteration::

    26676 2847 2075 357 110 38 30 30 3 3 3 2 2 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 5 5

against 31,255, 4,552, 3,382, 1,749, 1,394 and 205 after the sixteenth for the patch at
0.8 (above). The first iteration took 26 minutes, the second to the ninth 53 minutes
together, and the next 28 iterations under a minute to three minutes each. From the
seventeenth iteration one marker stayed::

    violation type: Metal Spacing
        srcs: inst:u_data.g_group\[1\].g_macro\[0\].u_data.u_macro net:eco_12789
        bbox = (113.5960, 88.4700) - (113.6110, 88.4880) on Layer M2

an M2 wire of a net that the patch rewired (between the start's cells ``_18095_`` at
(117.7, 90.5) um and ``_24461_`` at (123.6, 67.5) um) at the east edge of the data array
that bounds the channel. The run was stopped by hand in its 39th iteration (iteration 38),
since it could not end clean. The route stage stopped any route with a marker left; it now
stops the router at iteration 20 (``BANK_ECO_ROUTE_END_ITER``) and passes the database with
its markers to the timing ECO stage (``BANK_ECO_TIMING_ECO`` now set), which routes the
markers' nets again from scratch, repairs setup and hold on the routed wires, and fails
when its own route leaves a marker (flow/common/eco.tcl, as in the partitions' flow).

The route stage with the bound (flow of a0832d2, ``make final-slc_bank_eco``, 5,937 s)
repeated the same markers to iteration 20 (26,676 after the first, 1 from the seventeenth)
and passed the database on::

    slc_bank 9_route
    setup worst slack -659.2 ps at SS, tns -44841.4 ps
    hold worst slack -56.9 ps at FF, tns -90.4 ps
    global-route congested edges 0
    router markers 1
    antenna violations 0

On the extracted wires the patch is far from the -8.3 ps of its estimated wires. The worst
path (``reports/9_route_timing.rpt``) runs from ``u_data.read_group_q`` to
``u_data.raw_syndrome[28]`` through the start's ``_17967_`` (AO21x1, at (116.8, 112.3) um),
which the plan rewired to drive ``_17285_``: its loads are the new multiplexer
``eco_eco_netmux_156`` beside it, ``_18016_`` at (116.7, 98.0) um and ``_19998_`` at
(122.1, 66.2) um, 46 um down the channel, and the routed net carries 62.4 fF, with 1,003 ps
of slew and 380 ps of delay at the AO21x1. The timing ECO stage then repaired on the
routed wires (its log, ``logs/eco.log``)::

    eco: the routed database has 1 router markers and 0 antenna violations
    hold   iteration 0  WNS -56.928  ->  final -1.761 (13 hold buffers)
    setup  final WNS -26.431, 1 violating endpoint (u_data.raw_syndrome[28]);
           537 resized (110 up, 427 threshold voltage), 9 buffers, 5 clones
    eco: 32 cells added, 413 resized, 0 moved
    eco: 1109 nets to route again

and its route of those nets was running when this record was written, so the stage's
figures on its own extracted wires, and whether the long nets come from the route's
detours or from the plan's reuse of far gates, are not known yet.

On the bank of the throughput change
------------------------------------

The start guard passed on the bank signed off at 02b5ffe (``BANK_ECO_START_FINGERPRINT``),
and ``make final-slc_bank_eco`` (flow of 18b3fa3, 4 threads) ran synthesis of the patched
RTL (41 s, 26,589 cells) and the plan, which stopped after 6,200 s
(``logs/plan.log``)::

    cones: 20574 endpoints in both netlists: 18514 proved equal, 2060 changed, 0 undecided; 24 new
    cones: rectify: ... 2 endpoints fixed, 1623 left (5800 tried, 5716 s)
    cones: multiplex: 687 endpoints take a multiplexer in front of their old net, 936 changed endpoints left
    cones: promote: 521 endpoint multiplexers take every load of their old net, 166 stay at their endpoint
    cones: rectify after multiplexers: round 51: the best candidate mends one endpoint, 836 changed endpoints left
    cones: 2080 database pins move to new sources; 8497 database gates fall dead
    cones: round 0: 7799 gates: {'reuse': 3782, 'spare': 78, 'new': 3939}, 4715 removed
    cones: FAIL: patched netlist: combinational loop through eco_eco_netmux_512_y

On the bank before the throughput change the same plan took 149 s and built 3,519 gates
(1,842 new, 135 removed). The new bank's four fill buffer lines give 2,060 changed
endpoints, and after the first two fixes each round of rectification mended two of them
(one ``fill_write_line`` or ``fill_write_check`` net a round, about 28 s each) until its
bound of 200 rounds. The build's 4,715 removed gates alone are more than the 3% of the
bank's 34,424 cells that the goal of 97% unmoved allows (1,032), so this plan would miss
the goal even without the loop. The loop was not looked into further: the promoted
multiplexer's output is a net that the boundary walk may also take as an alias of a net
in the multiplexer's own fan-in, which is the first thing to check. Nothing of the late
change on this bank is placed, routed or signed off.
