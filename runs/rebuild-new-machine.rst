Rebuild on a new machine
========================

The build folder does not survive a change of machine, so every level was built again
from the committed files with ``make final-slc_bank abstract-slc_bank``,
``make final-slc_hub abstract-slc_hub`` and ``make synth-slc_slice``, side by side
(flow of commit e361fa8, the same flow as the earlier builds of the partitions; stage threads
4, detailed routing and ECO 8). Times are from each build's ``reports/runtime.txt``.

Bank
----

Every figure of the flow's summaries equals the earlier build's::

    slc_bank 8_groute   setup worst slack 3.5 ps at SS, hold 7.3 ps at FF, cells 26369, overflow 0
    slc_bank 9_route    setup worst slack 9.2 ps at SS, hold -11.7 ps at FF, router markers 0
    slc_bank 9_eco      setup worst slack 9.6 ps at SS, hold -0.1 ps at FF, cells 26571
                        cells added 202, resized 0, moved 0, nets rerouted 404, router markers 0

Stage times: synthesis 45 s, placement stages 131 s, clock tree 134 s, global route 384 s,
detailed route 2,785 s, ECO 2,416 s, swaps 31 s, final 46 s, GDS 6 s, each timing view
17 to 19 s.

``signoff run signoff/slc_bank.toml -j 4 --out build/signoff/slc_bank`` on this database::

    SIGNOFF PASS slc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.009589 hold_slack_ns=0.003669 ... synth_cells=19973

The database's bytes differ from the earlier build's: its md5 is
6adbe2a4911a3032109b3ff50897c909, against c645df30ceb755be160c338c10ea6a58 that the late
change's start guard (``BANK_ECO_START_MD5`` in the late change's make file) names. The
guard therefore refuses this signed-off database; it should name a property that a
rebuild keeps. This is open.

Hub
---

Global route and the bounded detailed route repeat the earlier figures exactly::

    slc_hub 8_groute    setup worst slack -12.4 ps at SS, hold 3.6 ps at FF, cells 49417, overflow 0
    slc_hub 9_route     setup worst slack -38.6 ps at SS, hold -9.0 ps at FF, router markers 45

Stage times: synthesis 84 s, placement stages 209 s, clock tree 449 s, global route 1,014 s,
detailed route (iterations 0 to 7) 7,853 s. Its ECO stage was running when this record was
written; its final views and sign-off have not run on this machine.

Top, on the partitions' global-route views
------------------------------------------

So that the top's route could start before the partitions were final, the top was built
into a folder of its own (``build/slc_slice_exp``) with the partitions' views of the
global route (``make tree-views-slc_bank tree-views-slc_hub``, one session a corner),
overriding the ``SLICE_BLOCK_*`` views on make's command line::

    place-slc_slice     slack setup -0.7 ps, hold 19.6 ps; placed cells 20185
    slc_slice 4_cts     setup worst slack -50.9 ps at SS, hold -2.0 ps at FF, cells 24648 (hold 2805)
    slc_slice 5_groute  setup worst slack 5.6 ps at SS, hold 7.6 ps at FF, cells 25657 (hold 2886), overflow 0

This is the first global route of the flow with the east margin closed on these views. Its
detailed route (8 threads) left 16,507 markers after iteration 0, against 14,884 and
15,507 for the earlier builds; iteration 0 does not tell whether the east margin's
markers are gone, and the run did not reach iteration 1 before the session's end. These views are not the sign-off views, so none of its figures stands
for the top.

Late change on the rebuilt bank
-------------------------------

``make final-slc_bank_eco`` (start guard given the rebuilt database's md5 on the command
line) synthesized the patched RTL and planned the patch, and the patch stage stopped::

    rectified nets 3, gates built 6203, cells reused 1090, spares used 68,
    cells added 5048, cells removed 954, pins moved 1038
    register _32470_ renamed _35904_
    Error: eco.tcl, 194 patch: no instance _32470_

The plan both renames register ``_32470_`` and lists it among the gates to remove, and
the patch removes after renaming. Apart from that fault, the plan adds far more cells than
the earlier pass (926): rebuilding the SECDED trees with the new netlist's structure
accounts for most of them. By the goal's own formula, 5,048 added and 954 removed give
at most 96.4% of the cells unmoved, under the 97% goal, before any cell is moved. The
plan's version at this commit is therefore not the way to the goal; the earlier pass's
approach (reuse the existing trees, 97.92% unmoved) missed setup by 650 ps instead. Both
are open.

A second new machine
--------------------

The next machine started from an empty build folder again (flow of 584d1ae, then of
c847d18 for the late change). Stage times with the top, the hub and the late change's plan
running beside each other:

- Bank: synthesis to global route in about 11 minutes, global route +3.5 ps setup,
  detailed route 0 markers, timing ECO +9.6 ps setup, -0.1 ps hold in its summary, 26,571
  cells; ``final.odb`` has md5 c645df30ceb755be160c338c10ea6a58, the bytes of the build
  that was signed off (the first new machine's build had 6adbe2a4...). The bank was not
  signed off again.
- Hub: rebuilt to global route, then its detailed route was stopped after about 40
  minutes (at 19.7 GB it left too little memory for the top's route beside the bank's).
- Top on the partitions' global-route views: placement, clock tree and global route gave
  the same figures as on the first new machine (global route +5.6 ps setup, +7.6 ps hold,
  overflow 0, 25,657 cells), and the router's first iteration again left 16,507 markers,
  after 2 h 40 min (the router used about 4 of its 8 threads for most of the iteration).
  The second iteration had not finished when this record was written.

The same machine, a later session
---------------------------------

With the build folder kept, the hub's route and the top's route on the partitions'
global-route views ran again side by side at 8 threads each, beside the late change's
runs (4 threads):

- Hub: the bounded detailed route (iterations 0 to 7) repeated the earlier builds'
  figures exactly, in 17,574 s against 7,853 s on the first new machine::

      [INFO DRT-0199]   Number of violations = 35368 / 8329 / 6807 / 637 / 195 / 131 / 69 / 45
      slc_hub 9_route   setup worst slack -38.6 ps at SS, hold -9.0 ps at FF, router markers 45

  Its ECO stage was running when this record was written; its final views and sign-off
  have not run on this machine.
- Top: the router's first iteration left 16,507 markers again (2 h 39 min), the same count
  as on both machines before. The second iteration stood at 5,445 markers at 80% of its
  work after 2 h 31 min, and had not ended when this record was written, so the top
  still has no routed database of its present flow.

A third new machine
-------------------

This session started again from an empty build folder (flow of c169441, then of f046da8 and
later for the late change). Bank, hub and the top on the partitions' global-route views
ran side by side; stage times are from each build's ``reports/runtime.txt``:

- Bank: synthesis 49 s, placement stages 149 s, clock tree 168 s, global route 441 s,
  detailed route 5,055 s, timing ECO 2,625 s (both beside the hub's and the top's runs),
  final 38 s. The summaries repeat the earlier figures (global route +3.5 ps setup,
  detailed route 0 markers, final +9.6 ps setup, -0.1 ps hold, 26,571 cells). The final
  database's md5 is 6adbe2a4911a3032109b3ff50897c909, the bytes of the first new machine's
  build, and its DEF fingerprint equals the signed-off one, so the late change's start
  guard took it.
- Hub: synthesis to global route as before (-12.4 ps setup, +3.6 ps hold, 49,417 cells,
  overflow 0; global route 1,526 s). Its detailed route was killed by the kernel's
  out-of-memory killer after 71 minutes, in the router's second iteration, at 21.5 GB::

      Out of memory: Killed process 11988 (openroad.bin) total-vm:22401844kB, anon-rss:21484972kB

  The bank's timing ECO (17.4 GB) and a diagnostic detailed route of the bank (14.5 GB, see
  Bank late change, ECO) ran beside it on the 47 GB machine. The hub's route was not
  started again in this session: its 21 GB and the late change's route (about 15 GB) do
  not fit beside the top's route (12 to 13 GB), and the hub's route alone takes over two
  hours. Three detailed routes of these sizes at once do not fit this machine.
- Top on the partitions' global-route views (``build/slc_slice_exp``): global route +5.2 ps
  setup, +7.5 ps hold, 25,672 cells, overflow 0 (against +5.6 ps, +7.6 ps and 25,657 on
  the earlier machines); the router left after each iteration::

      16773 1280 733 246 195 188 182 175 172 158 152 147 147 147 136

  and was still running when this record was written; the last marker lists put most of the
  remaining markers at the hub (58 of the sources named in the latest list). These views are
  not the sign-off views, so none of its figures stands for the top.

The same machine, the session after
-----------------------------------

The build folder survived. The hub went on from its global-route database with the flow of
d6158a9 (``make final-slc_hub``, eight threads for the detailed route and the ECO, the late
change's plan, patch and route beside it)::

    route-slc_hub: 8137 s
    slc_hub 9_route
    setup worst slack -38.6 ps at SS, tns -2490.3 ps
    hold worst slack -9.0 ps at FF, tns -10.3 ps
    router markers 45
    eco-slc_hub: 6490 s
    slc_hub 9_eco
    setup worst slack 0.5 ps at SS, tns 0.0 ps
    hold worst slack -4.8 ps at FF, tns -7.5 ps
    cells added 0, resized 0, moved 0, flavour swaps 152
    nets rerouted 13843
    router markers 0
    slc_hub 9_swaps
    setup worst slack 0.5 ps at SS, tns 0.0 ps
    hold worst slack 0.7 ps at FF, tns 0.0 ps
    clock buffer flavour swaps for hold 6, for setup 1
    slc_hub final
    setup worst slack 0.5 ps at SS, tns 0.0 ps
    hold worst slack 0.7 ps at FF, tns 0.0 ps

The route ended with the same 45 markers and -38.6 ps as the route that was signed off
(09fa315); the ECO's router went 23,556, 1,975, 1,130, 59, 4, 3, 3 and 0 markers. The
whole make took 4 h 07 min with a peak of 25.7 GB (``/usr/bin/time``). The final database's
md5 is af2f03b3337c842dfdd9662246c2f63e. The flow's own summary reads +0.5 ps setup where
sign-off's timing reads +2.2 ps (below), as for the hub signed off at 09fa315.

Sign-off of this database (``signoff run signoff/slc_hub.toml -j 4 --out
build/signoff/slc_hub``, flow of ac0c367, 36 min 45 s)::

    SIGNOFF PASS slc_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.002239 hold_slack_ns=0.00071 ... power_mw=17.31
    ir_drop_pct 0.376, placed_cells 49417, utilisation_pct 69.66
    PASS  drc   3 of 3 items passed
          note: the deck ran on 36 of the die's 156 windows; --seed draws others
          note: 19536 markers lie in 14 rules that stock blocks break too, and are not judged

The same figures as the hub signed off at 09fa315 (+2.2 ps setup at SS, +0.7 ps hold at FF,
0.376% IR drop).

A fourth new machine
--------------------

The session after commit f71a4ae started on a new machine with an empty build folder
(15 cores, 47 GB). The bank and the hub were rebuilt side by side (``make final-slc_bank
abstract-slc_bank`` and ``make final-slc_hub abstract-slc_hub``, detailed routes at 8
threads each). Bank stage times from the make log::

    synth 44 s, floorplan 7 s, pdn 29 s, scan 7 s, gpl 51 s, place 18 s, cts 106 s,
    groute 367 s, route 3039 s, eco 2156 s, swaps 31 s, final 41 s, gds 5 s,
    abstracts 51 s; 1 h 39 min in all, peak 18.3 GB (/usr/bin/time)

    slc_bank final
    setup worst slack 9.6 ps at SS, tns 0.0 ps
    hold worst slack -0.1 ps at FF, tns -0.1 ps
    cells 26571 (RVT 24305, LVT 2184, SLVT 82)

The final database's md5 is c645df30ceb755be160c338c10ea6a58, the bytes of the build that
was signed off, so the late change's start guard took it. The bank was not signed off
again on this machine.

The hub beside it (stage times from the make log)::

    synth 77 s, floorplan 7 s, pdn 25 s, scan 9 s, gpl 89 s, place 38 s, cts 426 s,
    groute 1041 s, route 7604 s, eco 5682 s, swaps 128 s, final 143 s, gds 13 s,
    abstracts 264 s; 4 h 19 min in all, peak 25.8 GB (/usr/bin/time)

    slc_hub 9_route   setup -38.6 ps at SS, hold -9.0 ps at FF (router markers 45)
    slc_hub 9_eco     setup 0.5 ps, hold -4.8 ps, flavour swaps 152, nets rerouted 13843,
                      router markers 0
    slc_hub final     setup 0.5 ps at SS, hold 0.7 ps at FF, 49,417 cells

the same figures as the hub signed off at ac0c367. Its ``final.odb`` has md5
eb55d6e34d1c974bfb37f09ac77dff14 (af2f03b3... on the earlier machine); the hub was not
signed off again on this machine.

Sign-off of the hub's rebuilt database (``signoff run signoff/slc_hub.toml -j 4 --out
build/signoff/slc_hub``, flow of a0832d2, 42 min beside the late change's route and the
top's global route)::

    SIGNOFF PASS slc_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=17.31 period_ns=1 setup_slack_ns=0.002239 hold_slack_ns=0.00071 ...

the figures of the hub signed off at ac0c367 and 09fa315 (+2.2 ps setup, +0.7 ps hold).
