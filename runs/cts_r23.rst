cts_r22 and cts_r23: the tree's second level at the wide rule, and the rule at three times the width
==================================================================================================

route_r5 left two findings on the clock tree. Its latest branches cross second-level H-tree
nets at minimum width (``clock_tree_net_60``: ten taps on 230 um, 142.7 ps of slew and 46.7 ps of
wire at the farthest tap), and the double-width M6 wire of the upper nets leaves 100 nm pads whose
64 nm ends break M6.W.3 (ten markers in signoff_r4). Both runs change only the clock tree stage
(``flow/4_1_cts.tcl``) on branch ``clk4`` and start from route_r5's resized placement, in a build
folder of their own at 8 threads.

Changes
-------

- cts_r22 (commit 41141e5 on ``clk4``): the second level's nets take the wide rule of the
  trunk, the root and the first level (twice the width and spacing on M6 and M7).
- cts_r23 (commit 6530b17 on ``clk4``): the rule takes three times the minimum width on M6 and
  M7, an odd multiple as M6.W.3 and M7.W.3 require, with twice the spacing.

Runs
----

cts_r22 reached global route with setup -31.2 ps and hold +14.8 ps (route_r5: -55.7 ps and
+14.8 ps); its detailed route was stopped when signoff_r4 showed that its rule breaks M6.W.3.

cts_r23, global route (grt_r9) and detailed route (route_r6):

.. code-block:: text

   5_1_grt: worst slack max -3.3, worst slack min 14.8 (after repair and legalization)
   clock_report: clk at SS with global_route parasitics, 9702 clock pins (23 on macros)
   clock_report: insertion delay 355.0 ps (limit 350), skew 64.6 ps (limit 80)
   5_2_route: 2823.10 s, 16301872 kB peak   (0 markers after the 18th iteration)
   clock_report: clk at SS with spef parasitics, 9702 clock pins (23 on macros)   (5_2_route, extracted)
   clock_report: latest   409.6 ps at g_lane[3].lane_group/low_adder/s1_sign$_DFF_P_/CLK
   clock_report: insertion delay 409.6 ps (limit 350), skew 86.8 ps (limit 80)

The latest branch of both trees, from the port to ``g_lane[3].lane_group/low_adder`` (falling
edge at SS, routed and extracted, before the ECO round; each stage is the cell and the wire to
the next pin, in ps):

.. list-table::
   :header-rows: 1

   * - stage
     - route_r5 (cts_r21)
     - route_r6 (cts_r23)
   * - port and ``clk_trunk_0``, wire to ``clk_trunk_1``
     - 18.5 + 32.0 + 25.8
     - 18.5 + 32.1 + 21.6
   * - ``clk_trunk_1``, wire to the root
     - 41.7 + 13.6
     - 39.1 + 13.4
   * - root ``clock_tree_160``, first-level net to ``clock_tree_69``
     - 37.8 + 21.5 (slew 73.8)
     - 36.1 + 33.1 (slew 105.4)
   * - ``clock_tree_69``, wire to ``clock_tree_60``
     - 43.4 + 9.6
     - 48.7 + 10.5
   * - ``clock_tree_60``, second-level net to ``clock_tree_59``
     - 37.7 + 46.7 (slew 142.7)
     - 38.1 + 49.6 (slew 151.0)
   * - tap ``clock_tree_59``, gate copy, register
     - 58.4 + 7.0 + 32.6 + 3.1
     - 59.7 + 7.1 + 32.8 + 3.1
   * - total
     - 429.3
     - 443.4

Result
------

The global route promised 48 ps (403.3 to 355.0 ps) and the routed tree gave none of it. At three
times the width the first-level net ``clock_tree_net_69`` no longer fits between the banded grid's
M6 and M7 straps over the west column: it took 82.4 um of M5 and 24.5 um of M4 at minimum width
(41.8 and 7.1 um in route_r5), and its wire to the next level went from 21.5 to 33.1 ps. The
second-level net ``clock_tree_net_60`` got the wide rule but kept its delay (46.7 to 49.6 ps, slew
142.7 to 151.0 ps), although 144 um of its 230 um lie on M7. The router drew the rule's width on
every M6 and M7 segment: read from cts_r23's final database (``6_final.odb``, by the wire path
shapes of each net), all M6 and M7 wire of ``clock_tree_net_60``, ``clock_tree_net_69`` and the
root's net ``clock_tree_net_160`` is 96 nm wide, and their M4 and M5 wire (17.6 and 9.2 um, 24.7 and
82.5 um, 25.3 and 9.0 um) is at the minimum width of 24 nm. The trunk gained 7 ps. The tree of
cts_r23 was therefore not taken into the main line at first; it was merged later (commit 3880f6d),
since its drc check passes and its setup margin is 34 ps, and its insertion delay misses as
cts_r21's does (``runs/cts_r24.rst``). The global route's estimate of the tree on M6 and M7 is not a
guide to the routed figure on this grid: it read 355.0 ps where the route gave 409.6 ps, and 403.3
ps for route_r5's tree where the route gave 411.4 ps.

The rest of the flow ran on the same build (ECO, fill, final, GDS), and sign-off's drc check ran
alone on its GDS (``signoff run --only drc`` with its own ``--out``):

.. code-block:: text

   routed: setup 33.1 ps, hold -14.5 ps
   eco: 77 nets to route again
   after repair round 1: setup 33.8 ps, hold 2.8 ps
   routing clean-up: 68 markers on 56 signal nets
   routing clean-up: 0 markers left
   6_final: worst slack max 34.0, worst slack min 2.0
   clock_report: insertion delay 409.5 ps (limit 350), skew 86.8 ps (limit 80)
   PASS  drc          3 of 3 items passed, 402 s
   SIGNOFF PARTIAL abg_tile (not signed off): 1 passed; not run: ...

At three times the width the tree leaves no M6.W.3 or M7.W.3 marker in the 126 sampled windows,
and no other class beyond a stock block's. Setup at SS has 34 ps of margin on this tree, against
7.7 ps in route_r5.

What failed or was not checked
------------------------------

The insertion delay and skew miss with cts_r23 (409.5 ps, 86.8 ps on the final SPEF) as with
cts_r21 (398.0 ps, 82.6 ps). Only the drc check of sign-off ran on this design; IR drop, timing
sign-off and the rest did not. The router's layer choice for wide nets was not examined. A later
``signoff run --only ir`` on its final views read 3.20% (20.1 mV) on VDD at ``clock_tree_69``
and 2.54% on VSS (``runs/cts_r24.rst``).
