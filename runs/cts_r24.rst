cts_r24: tree and trunk buffers kept off the row ends beside the macros
=========================================================================

signoff_r4 (route_r5) read a static drop of 3.11% on VDD against 3% (19.6 mV against 18.9 mV),
at one spot: the SLVT ``BUFx24`` tree buffer ``clock_tree_69`` at (77.6, 156.3) um, the first
cell of its row east of the ``g_lane[3].lane_group/g_half[0].q_ram`` macro. The rest of the
design stayed under 17.9 mV. This record finds the cause, moves the buffers, and checks the
move with sign-off's own IR solver before any routing.

Cause
-----

Read from route_r5's final database (``6_final.odb``, by ``dbBlock`` query):

.. code-block:: text

   clock_tree_69 BUFx24_ASAP7_75t_SL 77598 156060 79218 156330   (dbu, 1000 a um)
   macro g_lane[3].lane_group/g_half[0].q_ram/ram 59600 143712 76320 165312
   VDD M1 77436 99198 y 156321 156339                             (the buffer's rail)
   VDD M7 76888 77432 ...  VDD M7 80888 81432 ...                 (straps of the 4 um band)

The row's VDD rail starts at the macro's halo (77.44 um), 4 nm east of the VDD strap at
76.89 to 77.43 um, which therefore does not cross it. The rail's first VDD crossing is the strap
at 80.89 um, and the buffer (77.60 to 79.22 um) lies wholly west of it, so its current runs
2 to 3.5 um along a 18 nm M1 rail from one side. The clock stage put it there: a tree buffer
whose H-tree point falls inside a macro's box moves to the nearest point 1 um beyond the halo.
The second spot, ``clock_tree_149`` (17.8 mV), is the same case at the east end of a row.

Fix
---

``flow/4_1_cts.tcl`` (commit 130dbdc): a tree or trunk buffer moved east or west of a macro
lands 5 um beyond the halo (``tree_side_margin``), one strap pitch of the widest M7 band, so
that its centre has a strap crossing of each net on either side. Gate copies and leaf buffers
beside the macros' clock pins keep 1 um. The branch ``clk4`` (the tree's upper three levels at
three times the minimum width on M6 and M7, cts_r23) was merged into the main line in the same
change, since its drc check passes without M6.W.3 and its setup margin is 34 ps.

Check before routing
--------------------

Sign-off's IR script of signoff_r4 (``VDD.tcl`` and ``VSS.tcl`` of its ir folder: the
extraction rules' resistances, the bump sources and signoff_r4's instance powers, 146 mW) was
run again by OpenROAD's ``analyze_power_grid`` on two clock-tree databases, with only the
database path changed. The copies of the script ran in the build folder and are not part of the
repository. Instances added after the clock stage (hold buffers, ECO cells) have no power in
these runs.

.. list-table::
   :header-rows: 1

   * - database
     - VDD worst
     - where
     - VSS worst
   * - route_r5's clock tree (``4_1_cts.odb``, buffers at 1 um)
     - 20.1 mV (3.18%)
     - ``clock_tree_69``; then ``clock_tree_149`` 17.9 mV
     - not run
   * - cts_r24's clock tree (buffers at 5 um)
     - 17.4 mV (2.76%)
     - ``reducer/_08813_`` at (272.4, 143.4) um; ``clock_tree_150`` 17.3 mV
     - 16.0 mV (2.54%)
   * - sign-off on route_r5 (signoff_r4), for comparison
     - 19.6 mV (3.11%)
     - ``clock_tree_69``
     - 16.0 mV (2.54%)

On the old placement the estimate reads 0.5 mV over sign-off at the same cell, so it is a fair
guide to the routed figure. Sign-off's ir check on cts_r23's final views (the tree of clk4 with
the buffers at 1 um, ``signoff run --only ir``) read 3.20% (20.1 mV) on VDD at the same cell
and 2.54% on VSS, so the wider tree nets do not change the spot.

The clock stage itself (``4_1_cts``, 110.5 s, 2.1 GB): the tree builder's estimate of the
latest leaf below clk is 375.2 ps, against 371.3 ps for cts_r23; the moved buffers cost about
4 ps of wire.

Routed and signed off
---------------------

The tree was routed and signed off in route_r7, one ``make signoff`` from a clean checkout of
commit 130dbdc (``runs/route_r7.rst``). Sign-off's ir check (signoff_r5) reads 2.76% (17.4 mV)
on VDD at a hold buffer beside the east bank column, as the estimate above gave, and 2.54% on
VSS; ``clock_tree_69`` is no longer among the worst pins. Its drc check passes with no M6.W.3
marker. The clock report on the final SPEF reads 408.2 ps of insertion delay and 76.3 ps of
skew (cts_r23: 409.5 ps and 86.8 ps).
