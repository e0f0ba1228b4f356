cts_r1 to cts_r6: clock tree, insertion delay and skew
======================================================

Each run builds the trunk and the tree on the resized database and is measured by
``scripts/clock_report.tcl`` at SS with the SDC's 5% OCV, placement parasitics and clock wires
at M5's resistance (``make clock-report``). The tree has 9,702 clock pins of ``clk``, 23 of them
on macros, behind eight unit clock gates.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - trunk (ps)
     - insertion (ps)
     - skew (ps)
   * - cts_r1
     - synth_r1
     - seven ``BUFx16f`` every 45 um, ``BUFx12`` tree, a leaf buffer of its own beside each macro
     - 231.7
     - 586.7
     - 74.8
   * - cts_r2
     - synth_r1
     - four trunk buffers (110 um), ``BUFx12`` and ``BUFx16f`` tree, macros on the nearest leaf
     - 187.9
     - 520.6
     - 80.6
   * - cts_r3
     - synth_r1
     - as cts_r2 with SLVT trunk and tree buffers
     -
     - 468.1
     - 85.1
   * - cts_r4
     - synth_r2
     - as cts_r2; macros on a copy of the nearest leaf buffer
     -
     - 529.2
     - 111.8
   * - cts_r5
     - synth_r2
     - as cts_r4 with early leaves delayed (60 ps window, four rounds)
     -
     - 529.2
     - 68.8
   * - cts_r6
     - synth_r2
     - as cts_r5 with a 50 ps window, each clock against its own latest leaf
     -
     - 525.3
     - 54.2
   * - cts_r7
     - synth_r2
     - as cts_r6, on the placement with the scan enable tree and port buffers (place_r4)
     -
     - 521.3
     - 60.9
   * - cts_r8
     - synth_r2
     - each unit clock gate copied once per cluster of at most 24 of its registers (486 ``ICGx5``),
       copies clustered eight at a time as the tree builder's sinks, last trunk buffer dropped
       (not kept)
     -
     - 487.5
     - 59.9

.. code-block:: text

   clock_report: clk, 9702 clock pins (23 on macros)
   clock_report: earliest 471.2 ps at lsed_file/ram/rclk
   clock_report: latest   525.3 ps at g_lane[3].lane_group/g_half[0].k_ram/ram/clk
   clock_report: insertion delay 525.3 ps (limit 350), skew 54.2 ps (limit 80)
   clock_report: FAIL

Diagnosis
---------

The clock path of cts_r1 to the latest macro shows where the time goes:

.. code-block:: text

   18.89  574.39 v clk (in)
   32.75  607.14 v clk_trunk_0/Y (BUFx16f_ASAP7_75t_L)
   ...                                       (six more trunk stages of 32 ps)
   29.34  831.09 v clkbuf_0_clk_trunk_6/Y (BUFx16f_ASAP7_75t_L)
   38.35  869.44 v clkbuf_1_1_0_clk_trunk_6/Y (BUFx12_ASAP7_75t_L)
   30.48  899.92 v delaybuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   31.95  931.87 v delaybuf_1_clk/Y (BUFx16f_ASAP7_75t_L)
   40.89  972.76 v g_lane_gate[3].lane_gate/icg/GCLK (ICGx2_ASAP7_75t_L)
   28.28 1001.04 v clkbuf_0_lane_clk[3]/Y (BUFx16f_ASAP7_75t_L)
   37.38 1038.42 v clkbuf_2_1_0_lane_clk[3]/Y (BUFx12_ASAP7_75t_L)
   38.89 1077.32 v clkbuf_3_2_0_lane_clk[3]/Y (BUFx12_ASAP7_75t_L)
  101.85 1179.16 v macro_clock_leaf_12/Y (BUFx12_ASAP7_75t_L)

The trunk from the corner to the centre of the 294 x 210 um die takes 188 ps with four stages,
against the plan's 120 ps for a 241 x 172 um die. Below it the gated branches set the insertion
delay: the clock gates' inputs arrive between 301 ps (``score_gate``) and 430 ps
(``loader_gate``, whose unit lies at the south-west corner, far from the root at the centre),
and the tree builder pads every other branch with delay buffers to the slowest one, before the
gate (41 ps) and three or four levels below it. A leaf buffer of its own for each macro added
up to 100 ps on the wire to it (cts_r1), so the macros were moved to the nearest leaf of their
unit's tree (cts_r2), and from cts_r4 on each is driven by a copy of that leaf buffer, placed
beside it on the same input net, so that the leaf's own load is unchanged.

Fixes and what is open
----------------------

The gated branches are balanced only coarsely, so a leaf clocked more than 50 ps before the
latest sink of its clock now gets a ``BUFx2`` in front of its leaf buffer, round by round (594
buffers in three rounds). That took the skew from 111.8 to 54.2 ps without moving the latest
arrival (cts_r6). In cts_r5 the ``reg_clk`` leaves were measured against the latest ``clk``
sink and were delayed in every round; each clock is now measured on its own.

The figures of cts_r1 to cts_r6 come from a session in which the flow's clock report reads
the stack's ``setRC.tcl``: ``scripts/clock_report.tcl`` reads the kit's, which sets a
resistance for V7, and stops on the seven-layer database (``EST-0205: via V7 not found``).

The insertion delay misses the limit of 350 ps by about 180 ps. SLVT buffers take 50 ps off
(cts_r3) and were not kept, because the plan asks for LVT clock buffers and the tile is over
its SLVT share. The remaining causes are the die (2.2 times the planned cell area, so the trunk
and the tree are longer than budgeted) and the clock gates, whose branches are padded to the
slowest. Two changes would attack them: clock gates cloned down to the leaf clusters, so that
the gate delay sits on every branch alike and no branch needs padding, and a smaller die from a
smaller netlist (synth_r1).

Clock gates at the leaves (cts_r8)
----------------------------------

cts_r8 copies each unit clock gate once per cluster of its registers (clusters halved by
position until each holds at most 24 registers), with the gate's enable and test enable
buffered once per 16 copies, so that no branch carries the gate and its root buffer and no
branch is padded to the slowest gate. It took 34 ps off (487.5 ps), and after the repair at SS
and FF it gave setup +5.6 ps, hold +14.8 ps and 5,312 hold buffers, against +5.2 ps, +12.6 ps
and 5,627 with the tree of cts_r7. Its latest path is 194 ps to the root buffer at the centre
(all clock wire counted at M5's resistance in this measure, so the double-width trunk's gain is
not seen), 204 ps through the tree builder's five levels to a gate copy, and 89 ps through the
copy to its 24 registers. Even a trunk of the planned 120 ps would leave this structure near 410
ps, so it was not taken into the flow: the gain does not reach the limit and the 486 gate copies
were not yet through sign-off's equivalence and clock-gating checks. The next step is a
hand-built H-tree from the centre down to the gate copies in place of the tree builder's levels.

