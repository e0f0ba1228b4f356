route_r8: the tree of cts_r27 routed, and its ECO rounds (eco_r8, eco_r9)
=========================================================================

route_r8 carries the clock tree of cts_r27 (one buffer a branch, the trunk and the tree at the
minimum width, SLVT gate copies and leaf buffers; ``runs/cts_r25.rst``) through detailed routing
and the ECO stage, on branch ``clk6`` in a build folder of its own at 8 threads. Its stages up to
the resized placement are route_r7's (the same by content hash); the tree, repair and global
route are cts_r27 and grt_r12. It was not taken to sign-off: its ECO rounds leave one setup miss.

Detailed route
--------------

0 markers, 2,315 s and 15.2 GB (route_r7: 2,176 s). On the routed extraction (SS) the clock
report gave 383.4 ps of insertion delay and 90.3 ps of skew, against 409.6 ps for the same stage
of cts_r23's tree (route_r6); the median clock pin moved from 360.9 ps (route_r7, final) to 322.1
ps (``runs/cts_r25.rst``).

ECO (eco_r8, commit 574898d on ``clk6``)
----------------------------------------

.. code-block:: text

   routed: setup -18.2 ps, hold -4.8 ps
   routed: 2 slew violations, worst slack -5.8% of the limit, 2 clock nets over 55 ps
   eco: repair round 1
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[3\].lane_group/half_pipe\[2\]$_DFF_P_/QN'
     and net 'g_lane\[3\].lane_group/_0309_' at grid (87495, 156465): found route to 1 pins, expected 2
   eco: repair_timing stopped with RSZ-0074; again without rebuffering
   eco: 49 nets to route again
   after repair round 1: setup -17.9 ps, hold 4.1 ps
   after repair round 2: setup -18.3 ps, hold 5.2 ps
   eco: 3 repair rounds run, the last leaves a miss

The first ECO of this database (commit da221d7) stopped with that RSZ-0074 in ``repair_timing``,
since the stage did not catch it; commit 574898d repairs again without rebuffering. One endpoint
misses setup, ``g_lane[3].lane_group/g_lane[2].multiplier/product[15]``: at global route its path
launched at 362.7 ps and captured at 301.0 ps, so the tree's skew takes 62 ps from it, and its
data path crosses from one lane to the next on a net with 204 ps of slew. The next endpoint has
+14.1 ps (on cts_r28's routed database, which misses on the same endpoint by 22.0 ps). Each round's
resizer read +9.1 to +10.8 ps on that endpoint, by sizing and pin swaps alone, and the extraction
after the round's route read -17.9 and -18.3 ps: the resizer times the nets that it changes on
the incremental global route.

ECO (eco_r9, commit 906f33b on ``clk6``)
----------------------------------------

The round held the net of an RSZ-0074 (dont_touch) and repaired again, and raised the next
round's setup target by the resizer's hidden miss, repairing the worst endpoint only:

.. code-block:: text

   eco: repair_timing stopped with RSZ-0074 on net g_lane\[3\].lane_group/_0309_, which is left as it is; again
   after repair round 1: setup -17.9 ps, hold 4.1 ps
   eco: the resizer read 9.1 ps where the extraction reads -17.9 ps; setup target 35.0 ps, worst endpoint only
   eco: repair round 2
   [ERROR RSZ-0074] ... net 'g_lane\[3\].lane_group/g_lane\[2\].multiplier/_0549_' ...: found route to 1 pins, expected 4
   eco: repair_timing stopped with RSZ-0074; again without rebuffering
   Error: 5_3_eco.tcl, 275 RSZ-0074

Holding the net did not stop the error: the resizer builds the same tree again for the net's
driver, so the second try stopped on the same net, and in round 2 the repair without rebuffering
stopped on it as well. The stage failed; its database is the one saved after round 1.

Final database of round 1
-------------------------

The fill and final stages ran on the database saved after eco_r9's first round (the same
changes as eco_r8's first round), and the project's clock report and SLVT share on its final
views:

.. code-block:: text

   6_final: worst slack max -17.9, worst slack min 4.1
   clock_report: clk at SS with spef parasitics, 9702 clock pins (23 on macros)
   clock_report: earliest 293.7 ps at grad/skid[1][52]$_DFFE_PP_/CLK
   clock_report: latest   370.0 ps at g_lane[3].lane_group/low_adder/s1_aligned[19]$_SDFF_PP0_/CLK
   clock_report: insertion delay 370.0 ps (limit 350), skew 76.3 ps (limit 80)
   vt_share: 142773 cells: LVT 20527, RVT 73825, SLVT 48421 (33.9%, limit 35%)

The insertion delay is 38.2 ps under route_r7's 408.2 ps and 20.0 ps over the target; skew
passes at 76.3 ps. Hold at 4.1 ps is under the stage's 5 ps margin (sign-off asks for 0).

What failed or was not checked
------------------------------

- Setup misses at one endpoint by 17.9 ps at SS after the ECO round; the ECO stage of commit
  906f33b fails on RSZ-0074 in its second round. The cause of the broken incremental global
  routes (a route that reaches 1 of 2 or 4 pins of a net that the previous round resized) was
  not found.
- The design was not signed off: no drc, LVS, IR drop or timing check of sign-off ran on it.
  The tree's effect on the static IR drop (four buffers at each node) is not known.
- The main line keeps the flow of 130dbdc (route_r7, release 1.1); this tree stays on branch
  ``clk6``.
