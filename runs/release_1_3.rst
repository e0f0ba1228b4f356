release_1_3: the V1 ECO on release 1.2, from a clean checkout
=============================================================

Release 1.3 is release 1.2's routed design with the metal-only ECO that gives V1 the deck's
corner rule (``runs/v1eco_r1.rst``). Its rebuild is route_r13 and its sign-off signoff_r8. A fresh
clone of the repository into an empty build folder ran the frozen stages at commit b63f7d0, whose
flow, constraints and RTL are those of release 1.2 (commit 504f58e), and the same clone, moved to
commit 98a59ab, then ran the rest:

.. code-block:: text

   make final THREADS=8                                     # at b63f7d0, 9,936 s
   make signoff THREADS=8 SIGNOFF_ARGS="--record -j 7"      # at 98a59ab, 7,470 s

At 98a59ab the stack ran again, since its script had changed, and wrote release 1.2's technology
LEF, platform settings, tracks and resistances unchanged. Every frozen stage's input hash then
matched and no frozen stage ran again, so the ECO read the database that ``make final`` had
built. That database is release 1.2's byte for byte: ``6_final.odb``, ``6_final.def`` and
``6_final.v`` of route_r13 and route_r12 have the same SHA-256, and their SPEF files differ only in
the date line. Of the stage input hashes, two differ from route_r12's: the synthesis netlist
carries the checkout's path in its source attributes, and the global-route database differs in
its bytes while the routed database that follows it is identical.

The ECO then ran as in v1eco_r1, and its database, DEF, netlist, abstract and SPEF are v1eco_r1's
byte for byte (the GDS differs in its time stamp). ``make signoff`` ended with ``signoff: PASS``: sign-off gave

.. code-block:: text

   SIGNOFF PASS abg_tile_v1eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and every project check passed, among them the V1 pair check (0 pairs on the whole die) and the
wire comparison (21 nets changed, supply wires, block pins and non-default rules unchanged). Its
figures equal v1eco_r1's sign-off (signoff_r7) in every value but the RTL simulation's run time,
and the rows that ``--record`` wrote into ``runs/signoff.csv`` equal the committed ones.

The release bars were applied to the same views, from a checkout of commit 1e22ebe inside the
project's folder, so that the lock check could compare the locked files. The record check compares
with ``runs/signoff.csv``, whose rows for this configuration v1eco_r1's sign-off had written:

.. code-block:: text

   signoff run signoff/abg_tile_v1eco.toml --release --out build/signoff/release -j 7

It ran beside route_r13's sign-off and took 4,691 s:

.. code-block:: text

   SIGNOFF PASS abg_tile_v1eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (route_r12, signoff_r6)
     - release 1.3 (route_r13, signoff_r8)
   * - V1 pairs under 23 nm on the whole die
     - 20 (router cut against cell cut)
     - 0
   * - nets whose wires changed
     -
     - 21 (20 selected, 1 moved by the router); 22 by sign-off's count
   * - cells added, removed, resized or moved
     -
     - 0
   * - router markers
     - 0
     - 0
   * - routed wire length
     - 783,448 um
     - 783,452 um
   * - setup WNS (func, SS)
     - +10.3 ps
     - +10.5 ps
   * - hold WNS (FF)
     - +5.2 ps
     - +5.3 ps
   * - clock insertion delay at SS from the ``clk`` pin (limit 350)
     - 319.1 ps
     - 319.1 ps
   * - clock skew at SS (limit 80)
     - 45.2 ps
     - 45.0 ps
   * - IR drop VDD, VSS (limit 3%)
     - 2.58%, 2.55%
     - 2.58%, 2.55%
   * - SLVT share (limit 35%)
     - 34.0%
     - 34.0%
   * - grid track share M6, M7 (limit 40%)
     - 39.7%, 39.7%
     - 39.7%, 39.7%
   * - power
     - 148.1 mW
     - 148.1 mW

Drawn windows
-------------

Sign-off's drc draws 126 of the die's 630 windows a run. Besides the default draw of signoff_r8
and the release run, it ran on further draws of route_r13's GDS (``--only drc --seed N``, each with
its own ``--out``). ``scripts/drawn_windows.py`` placed each window that a run clipped on the die's
grid of 30 by 21 windows by the box of its vias.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - drawn in all
     - result
   * - default (signoff_r8 and the release run)
     - 126
     - 126
     - 126
     - pass, no marker outside the stock classes
   * - seed 1
     - 126
     - 86
     - 212
     - pass
   * - seed 2
     - 126
     - 67
     - 279
     - pass
   * - seed 3
     - 126
     - 45
     - 324
     - pass
   * - seed 4
     - 126
     - 36
     - 360
     - pass
   * - seed 18
     - 126
     - 31
     - 391
     - pass
   * - seed 9
     - 126
     - 21
     - 412
     - pass
   * - seed 17
     - 126
     - 18
     - 430
     - pass
   * - seed 16
     - 126
     - 15
     - 445
     - pass
   * - seed 21
     - 126
     - 11
     - 456
     - pass
   * - seed 20
     - 126
     - 8
     - 464
     - pass
   * - seed 25
     - 126
     - 7
     - 471
     - pass
   * - seed 24
     - 126
     - 6
     - 477
     - pass
   * - seed 10
     - 126
     - 5
     - 482
     - pass
   * - seed 7
     - 126
     - 4
     - 486
     - pass
   * - seed 15
     - 126
     - 4
     - 490
     - pass
   * - seed 8
     - 126
     - 3
     - 493
     - pass
   * - seed 14
     - 126
     - 3
     - 496
     - pass
   * - seed 23
     - 126
     - 3
     - 499
     - pass

The nineteen draws covered 499 of the 630 windows and found no marker outside the stock classes.
Each seed run took 1,111 to 1,705 s at 3 threads, two at a time.

To choose further seeds, seeds 5 to 29 were started and stopped once sign-off had clipped their
windows, before its deck ran; no result of theirs is counted. The draw of a seed is the same on
every run: the windows of seeds 7, 8, 9, 10, 14, 15, 16, 17, 18, 20, 21, 23, 24 and 25 in their full runs
equal those clipped when they were first started. These fourteen seeds were then run in full, in
the order of the new windows they add. Seeds 27, 22, 5, 12 and 28 would add the last 8 windows
that the 30 draws reach and were not run in full. The default draw and seeds 1 to 29 together take only 507 windows.
The other 123 windows are in none of these 30 draws, where a uniform draw of 126 windows would
miss about one. 89 of them lie more than half over a macro, and most of the rest lie along the
south edge and in the north-east corner, but 66 windows more than half over a macro are drawn.
How sign-off's drc chooses its windows is not documented in its help, so these 123 windows
cannot be reached by further seeds as far as 30 draws show, and stay undrawn.

Left over
---------

The ECO adds no cell, so the second-level buffer that drives one tap 24 um back east is as in
release 1.2. ``make clock-net-table`` on the frozen and the ECO's final databases counts the same
twelve tree nets with more than 20 um below M6, nearly all of it on M5; the ECO rerouted one of
them, ``clock_tree_net_127``, whose length below M6 grew from 28.8 to 30.4 um. No trunk or tree
net runs over 1.3 times its planned length on either database (at most 1.24 times).

What was not checked
--------------------

131 of the 630 windows were not drawn by sign-off's drc, 123 of them in none of 30 draws. The pair script holds every V1 pair to 23 nm whatever its end caps and was compared with
the deck at two places (design review DR-56, DR-57). The frozen design's own configuration
``signoff/abg_tile.toml`` was not run in this release. The SRAM timing views are typical only, so
the macro paths and the macro power are estimates.
