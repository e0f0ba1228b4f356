cts_r25 to cts_r28: one buffer a branch, and the tree at the minimum width
==========================================================================

route_r7 gives 408.2 ps of clock insertion delay on its final SPEF (limit 350 ps). Read on that
SPEF (``6_final.spef`` of the clean checkout of 130dbdc) with the clock report's setting, the
arrivals at the 9,702 clock pins of ``clk`` are 331.9 ps at the earliest, 360.9 ps at the median,
399.3 ps at the 99th percentile and 408.2 ps at the latest, so the whole distribution, not only
its latest branch, lies above the limit. Four changes to the clock tree stage
(``flow/4_1_cts.tcl``) were tried, each from route_r7's resized placement (``3_resized.odb``, the
same by content hash) in a build folder of its own at 8 threads.

Findings on route_r7
--------------------

- Each node of the H-tree had one ``BUFx24`` for its four branches. On the latest branch of
  route_r6 (the same tree) the root took 36.1 ps and its net 33.1 ps with 105.4 ps of slew at
  the next level, and the second-level net ``clock_tree_net_60`` carried ten taps on 230 um (49.6
  ps of wire, 151.0 ps of slew, and 59.7 ps in the tap that it drives). The input pin of a
  ``BUFx24`` is 2.35 fF in the SLVT Liberty at SS, so a buffer for each branch costs the net
  above it little.
- The tree's wide rule buys no resistance in the extraction. The kit's extraction rules give
  each of M6 and M7 one resistance table, at the minimum width (11.9 and 12.5 ohm per um), and
  OpenRCX applies it to a wire of any width: in route_r7's SPEF, ``clk_trunk_net_1`` has one
  resistor of 1,235 ohm over its 101.7 um of M7 at 96 nm, 12.1 ohm per um. The wide rule also
  kept the trunk off the M6 tracks between the grid's via-stack pads under the M7 straps:
  ``clk_trunk_net_0`` dipped to M4 25 times on its 125 um (88.8 um of M6 at 96 nm, 36.2 um of
  M4 and 52 M5 shapes) and read 3,179 ohm and 12.6 fF. The global route's estimate, which does
  scale the resistance with the rule's width, is therefore optimistic for the wide nets: 355.0 ps
  at global route against 409.6 ps routed for cts_r23 (``runs/cts_r23.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change (commit)
     - tree stage
     - global route
     - result
   * - cts_r25
     - one ``BUFx24`` for each branch of the root and of the first and second levels, beside its
       node (7aa0061); 223 tree buffers, 4 at the root
     - latest leaf 355.3 ps by the stage's own estimate (375.2 ps in route_r7); clock report
       with placement parasitics 404.3 ps, median 389.8 ps (425.2 and 399.8 ps)
     - grt_r11: setup +4.8 ps, hold +14.8 ps; clock report 346.4 ps, skew 79.8 ps (cts_r23:
       355.0 and 64.6 ps)
     - not routed: its wide nets are those that the route misjudges
   * - cts_r26
     - the second level's buffers drive the leaves directly, a third of the way to their parts
       (not committed); 160 tree buffers
     - latest leaf 377.7 ps; 162 of 560 leaves delayed in the first skew round; clock report
       427.7 ps with 112.0 ps of skew
     - not run
     - rejected: each first-level branch then carried up to 16 taps (47 ps of wire, 148 ps of
       slew at the far tap on the placement estimate)
   * - cts_r27
     - cts_r25 with the trunk and the tree at the minimum width and spacing, and the gate copies
       and leaf buffers in SLVT (da221d7)
     - latest leaf 349.5 ps; repair swapped 1,045 SLVT cells to LVT (34.00%), setup +5.5 ps,
       hold +14.8 ps with 5,370 hold buffers (4,653 in route_r7)
     - grt_r12: setup -78.4 ps, hold +14.4 ps, no overflow; clock report 405.8 ps (one gate
       copy, ``icg_leaf_280``, at 128 ps of slew), median 344.9 ps, 99th percentile 380.8 ps
     - routed as route_r8
   * - cts_r28
     - cts_r27 with a branch buffer whose node lies on a macro moved to the side of its child,
       and each tap at the mean of its leaves (c5551d1 on branch ``clk8``)
     - latest leaf 349.9 ps
     - grt_r13: setup -38.3 ps, hold +14.6 ps; clock report 404.5 ps, median 344.9 ps, 99th
       percentile 385.6 ps
     - no better than cts_r27: the late taps (``clock_tree_83``, ``_81``, ``_84``) stay late.
       Routed (route_r9, 0 markers): 379.5 ps and 86.6 ps of skew on the routed extraction, and
       setup -22.0 ps at the endpoint that misses in route_r8; not taken further

The setup miss of grt_r12 is a clock skew: the path from ``g_lane[3].lane_group/half_pipe[2]``
to ``g_lane[2].multiplier/product[15]`` launches at 362.7 ps and captures at 301.0 ps.

Routed (route_r8, before the ECO round)
---------------------------------------

cts_r27 routed with 0 markers in 39 minutes. On the extraction of its routed database (SS, the
clock report's setting):

.. code-block:: text

   clock_report: earliest 293.1 ps at grad/skid[1][52]$_DFFE_PP_/CLK
   clock_report: latest   383.4 ps at reducer/ds_hold[61]$_DFFE_PP_/CLK
   clock_report: insertion delay 383.4 ps (limit 350), skew 90.3 ps (limit 80)

.. list-table::
   :header-rows: 1

   * - arrival at the clock pins of ``clk`` (ps)
     - route_r7, final SPEF
     - route_r8, routed
   * - earliest
     - 331.9
     - 293.1
   * - 5th percentile
     - 340 to 350 (10 ps bins)
     - 306.9
   * - median
     - 360.9
     - 322.1
   * - 95th percentile
     - 383.9
     - 339.5
   * - 99th percentile
     - 399.3
     - 357.8
   * - latest
     - 408.2
     - 383.4

At the minimum width ``clk_trunk_net_0`` is one straight M6 wire of 121.5 um, 1,599 ohm and 13.1
fF (3,179 ohm and 12.6 fF at three times the width). The median arrival moved 38.8 ps earlier. On the final SPEF after the ECO
round's first pass the insertion delay is 370.0 ps with 76.3 ps of skew (``runs/route_r8.rst``).
The latest pins are the two registers behind ``reducer_gate/icg_leaf_280`` (108 ps of slew),
which the ECO round moves to a copy of the gate, and then the gate copies below the taps
``clock_tree_83``, ``clock_tree_81`` and ``clock_tree_84`` (357 to 369 ps). Those taps lie near
the die's centre but belong to the north-west quarter: their path runs from the root 112 um to
the quarter's first-level node over the macro columns (41 ps of wire and 127 ps of slew at the
global route), back to a second-level buffer moved west of a macro, and 46 to 62 um east to the
taps (104 to 106 ps of slew).

What failed or was not checked
------------------------------

- cts_r26's change was rejected at the tree stage and is not in the repository.
- cts_r25 was not taken past global route, and cts_r28 not past detailed route.
- The wide rule's extra capacitance, not its resistance, is what OpenRCX charges to a wide
  wire; a physically wider wire has less resistance than the extraction gives it. The
  insertion delay is judged on the extraction as it is.
