synth_r3 to synth_r10: area recovery for the compact outline
============================================================

Release 1.3's netlist (synth_r2) holds 133,653 cells and 15,609 um2 of standard cells, and the
outline follows from it at 48%. The runs below read where that area goes, change the synthesis
at each cause, and end in the netlist of synth_r10, from which the compact outline is fixed at
267.840 x 190.080 um (50,911 um2, against 61,639 um2 for release 1.3). The RTL is unchanged.

Reading
-------

Yosys's ``stat`` of synth_r2 (``synth_stat.txt``) by unit, standard cells only:

.. code-block:: text

   abg_fp32_add      25 instances   8339.0 um2   3026 cells and 333.692 um2 each, 125 DFFHQNx1
   abg_fp32_mul       3             1530.2
   abg_bf16_mul      16             1504.0
   abg_exp            1             1096.9
   abg_reducer        1              910.4
   everything else                  2228.6

The 25 FP32 adders are 53% of the cell area. Inside one adder the cells are mostly AO21, AND2,
OA21 and XNOR2 at their smallest size, in the pattern of a parallel prefix carry network:
``synth.tcl`` of ORFS adds ``lcu_kogge_stone.v`` as an extra map unless
``SYNTH_OPERATIONS_ARGS`` is set, and ``SYNTH_ARGS = -noabc`` only drops the generic ``abc``
pass inside ``synth``. The mapping that follows is ``abc_speed.script``: five rounds of
``&syn2; &if -g -K 6; &synch2; &nf``, then ``buffer -c``, ``upsize -c`` and ``dnsize -c`` at
1,111 ps. The design holds 9,940 buffers (870 um2). Cells above their smallest size take a few
hundred um2 only, so sizing is not the cause.

Each part of the adder was measured by synthesizing the adder alone with the flow's steps and
Liberty (Booth, Brent-Kung carries, the speed script) and taking one part out at a time. These
probes are not functional; they only split the area.

.. list-table::
   :header-rows: 1

   * - adder alone
     - area (um2)
   * - as written (Brent-Kung carries)
     - 268.5
   * - the same with the Kogge-Stone map
     - 292.1
   * - without the two exact differences of the close path
     - 232.6
   * - without the alignment shifter
     - 236.6
   * - without the normalization shifter
     - 253.0
   * - without the second rounding adder
     - 265.3
   * - its 125 flops
     - 36.5

The close path, the alignment shifter and the normalization shifter are the adder's function,
and the second rounding adder costs 3 um2 once ABC shares its logic, so the RTL has no logic that
the function does not need. What stands out is the mapping. On the same adder, ABC's own lines:

.. code-block:: text

   speed script        Gates = 2271  Area = 240.93  Delay =  897.07 ps
   one round           Gates = 2060  Area = 220.04  Delay =  900.79 ps
   one area mapping    Gates = 1751  Area = 181.23  Delay = 1261.99 ps

(``Area`` is ABC's combinational area.) One round of restructuring gives the same delay as five
for 7% less area, so the last four rounds buy nothing. A single ``&dch; &nf`` mapping without
restructuring, buffering and sizing gives 203.8 um2 with the flops (24% less) and a longer
unplaced path, which placement then has to repair. The FP32 multiplier behaves alike: 462.9,
430.7 and 312.7 um2.

Runs
----

Each run is a whole synthesis at the WC corner with LVT, RVT and SLVT. synth_r3 to synth_r8 use
the ORFS script with variables; synth_r9 and synth_r10 use the project's own script
(``flow/synth.tcl``), which runs the same steps with ``-hieropt -booth`` and the project's ABC
script (``flow/abc.script``). Areas are Yosys's, buffers included.

.. list-table::
   :header-rows: 1

   * - run
     - change against synth_r2
     - cells
     - cell area (um2)
   * - synth_r2
     - release 1.3
     - 133,653
     - 15,609
   * - synth_r3
     - Brent-Kung carries (Kogge-Stone map dropped)
     - 118,411
     - 13,945
   * - synth_r4
     - synth_r3 with Booth multipliers
     - 117,849
     - 13,868
   * - synth_r5
     - ``ABC_AREA = 1`` (``map -B 0.9``), Kogge-Stone
     - 
     - 16,078
   * - synth_r6
     - synth_r4 with ``ABC_AREA = 1``
     - 
     - 14,637
   * - synth_r7
     - synth_r6 with constants across module boundaries (``-hieropt``)
     - 
     - 14,119
   * - synth_r8
     - synth_r4 with ``-hieropt``
     - 112,968
     - 13,329
   * - synth_r9
     - synth_r8 with one round of restructuring in ABC
     - 103,857
     - 12,464
   * - synth_r10
     - synth_r8 with one area mapping in ABC (``&dch; &nf``), no buffering or sizing
     - 83,883
     - 10,531

The ABC area script (synth_r5, synth_r6) made the adders smaller but the multipliers and the
exponent unit larger (FP32 multipliers 1,530 to 2,248 um2), so it was dropped. ``-hieropt`` lets
the eight adders of the lane clusters drop the logic of the eight low product bits that the BF16
multipliers tie to zero (lane clusters 494 to 472 um2 of own logic, adders 6,765 to 6,231 um2).

synth_r10 keeps 174 buffers, those that Yosys puts on ports and pass-through wires. The trials
place_r5 and place_r6 removed every buffer in the floorplan stage. That also removed the
buffers in front of the eight scan outputs, which the RTL ties low until the chains are
stitched, so that all eight ports hung on one tie net and the placed-design check found every
chain broken at its end. With no mapping buffers left to remove, the floorplan stage keeps
them, and counts synth_r10 as:

.. code-block:: text

   cells 83883
   cell_area_um2 10533.3
   macro_area_um2 12954.7
   lvt_pct 100.0
   die_um 267.840 x 190.080
   core_um 263.520 x 185.760
   utilization_pct 47.98

By unit, synth_r2 against synth_r10 (um2): FP32 adders 8,339 to 4,830, FP32 multipliers 1,530
to 956, BF16 multipliers 1,504 to 989, exponent unit 1,097 to 866, reducer 910 to 860, the rest
2,229 to 2,009.

Placed timing
-------------

synth_r9 and synth_r10 were placed and repaired with the flow's placement and repair stages
(scan flops, clock gates, the SDC's derates and uncertainty, SS, placement parasitics), on trial
copies of the flow whose grid stage only warned about release 1.3's grid on the new outline
(place_r5 and place_r6). synth_r10 with the committed flow is place_r7 (``runs/place_r7.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - WNS before repair (ps)
     - after repair (ps)
     - TNS after (ps)
     - design area after repair (um2)
   * - place_r5
     - synth_r9
     - -7374.2
     - -2.6
     - -10.5
     - 26,507
   * - place_r6
     - synth_r10
     - -6584.0
     - -4.1
     - -25.4
     - 25,068

The WNS before repair is that of the nets whose buffers the trials' floorplan stage removed. After
repair both are within 5 ps of the period, against the 55.5 ps (5%) that the outline allows.
synth_r10 maps every gate to LVT, the first library of the list, and repair moved 1,152 cells to
another threshold voltage, so its SLVT share starts near zero rather than at 33 to 36%.

synth_r10 is the netlist of the compact outline. Hold, the clock tree and routing have not been
run on it yet. The Kogge-Stone map is nowhere needed at this placed slack, so no unit keeps it.
