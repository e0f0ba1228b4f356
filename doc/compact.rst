Compact outline
===============

The compact outline is a derivative of release 1.3 with the same RTL, ports, function, clocks,
modes and limits. Its netlist (synth_r10, ``runs/synth_r3.rst``) holds 83,883 cells and
10,533 um2 of standard cells, against 133,653 cells and 15,609 um2 for release 1.3, and its die
is 17.4% smaller. The floorplan keeps release 1.3's regions, each placed from the core's corners
by the same scripts, so this document gives what the smaller outline changes and the figures
that the plan was checked with before the first full run. Release 1.3 builds from its tag
(``v1.3``).

Outline
-------

The netlist comes from four changes to synthesis, each read from release 1.3's netlist
(``runs/synth_r3.rst``): Brent-Kung carries in place of the Kogge-Stone map that ORFS adds,
Booth multipliers, constants across module boundaries, and one area mapping in ABC without the
speed script's restructuring, buffering and sizing. It holds 9,725 flops, against 9,940 in
release 1.3, where the lane adders now drop registers of product bits that are always zero. The
core holds the standard cells and the macros (12,954.7 um2) at 48%, inset by 2.16 um, with a
height that is a multiple of 2.16 um (Physical design, Outline).

.. list-table::
   :header-rows: 1

   * - 
     - release 1.3 (synth_r2)
     - compact (synth_r10)
   * - standard cells at synthesis
     - 15,607.1 um2
     - 10,533.3 um2
   * - core
     - 289.872 x 205.200 um
     - 263.520 x 185.760 um
   * - die
     - 294.192 x 209.520 um
     - 267.840 x 190.080 um
   * - die area
     - 61,639 um2
     - 50,911 um2
   * - aspect ratio
     - 1.404
     - 1.409

The outline is fixed with this netlist. The placed and repaired netlist (place_r7) takes
12,128 um2 of standard cells, 51% of the core with the macros, because scan flops, port buffers
and the buffers of repair are added after the outline is drawn.

The mapping takes LVT for every gate (the first library named), and repair moves cells to SLVT
only where a path needs it. On the clock-tree database of place_r7, ``make vt-share`` counts
1,804 SLVT cells of 89,037 (2.0%, limit 35%), 1,396 RVT and the rest LVT, where release 1.3
ended at 34.0%. Placed timing at SS after repair is -7.4 ps (TNS -69.4 ps).

Floorplan
---------

Region A (the Q and K columns of the four lane clusters), the bias column (region C), the bank
columns (region E) and the LSE/D register file (region S) keep their places relative to the
core's corners. Region A and the bias column hang from the north edge and start at the west
edge, so they are the same as in release 1.3. The bank columns and the register file follow the
east edge. What shrinks is the logic around them. Coordinates in the table are the die's.

.. list-table::
   :header-rows: 1

   * - 
     - release 1.3
     - compact
   * - lowest macro edge (y)
     - 80.016 um
     - 60.576 um
   * - south band under the macros
     - 289.9 x 77.9 um
     - 263.5 x 58.4 um
   * - middle field, bias column to register file
     - 92.5 um wide
     - 66.1 um wide
   * - bank columns (west edge of the west column)
     - x = 234.592 um
     - x = 208.240 um
   * - register file
     - 226.232, 52.000 um
     - 199.880, 32.544 um

Q and K columns
~~~~~~~~~~~~~~~

A lane cluster reads one 64-bit Q word and one 64-bit K word a cycle, 512 bits for the four
clusters. Each cluster's two columns face their pins into the 24 um lane channel between them,
the west column mirrored (MY) and the east column not (R0), so the read data, addresses and
enables of a cluster stay inside its channel. A K macro has its pins along 42 um of its west
edge and a Q macro along 21.6 um, on M4. The cluster height (63.696 um), the channel and the
macros are those of release 1.3, whose global and detailed route had no overflow there, so the
shorter core does not change the pin congestion at the macros. The congestion risk moves to the
south band: it holds the lane clusters' adder trees below region A, the dot tree, the probability
and gradient units and the loader in 58.4 um of height instead of 77.9 um, at the same 48%
start. The placed design is judged by its global route congestion estimate (place_r7).

Accumulator banks
~~~~~~~~~~~~~~~~~

The four banks stand in two columns with the 24 um reducer channel between them, pins facing the
channel, and the reducer's adder, input register and write-back are placed in and around the
channel. The accumulate loop of 6 cycles (read, FP32 add in two stages, write back, and the
forwarding registers of the specification) has its longest wire from a bank's pins across the
channel and along at most one bank's height (42 um), as in release 1.3, since region E only
moves west by 26.4 um and down by 19.4 um.

Power grid and bumps
--------------------

The grid has release 1.3's parts (Physical design, Power grid). Its bands and tie sets are now
placed from the macros that the grid stage finds:

- M7 bands: 2 um a net over the west macro column and 4 um over the rest of region A and the bias
  column (unchanged, from the west edge), 2.8 um over the gradient unit and the register file,
  placed 31.272 um west of the register file as in release 1.3 so that three straps of each net
  cross it, then 5 um to the east edge. The middle band between the bias column and the 2.8 um
  band takes whole pairs of about 5 um (7 pairs of 4.776 um).
- M6 tie sets, offsets from the core's lower edge: the second starts on the VSS rail 2 um above
  the lowest macros (60.48 um, that is, y = 62.64 um on the die), the first 1.62 um below it in
  its 4.86 um period (0.54 um), so that every SRAM meets the tie straps in the same phase of its
  0.768 um supply stripes as in release 1.3. The third starts on the last rail of its phase
  (40.5 um above the second, in whole periods) below the north clusters, at 120.42 um, 1.7 um
  below their lower edge, so that it covers them as in release 1.3 while M6 stays within its
  track limit.

.. list-table::
   :header-rows: 1

   * - 
     - release 1.3 (grid_r2)
     - compact (place_r7)
   * - M7 straps
     - 162
     - 148
   * - M7 track share
     - 39.7%
     - 39.8%
   * - M6 track share
     - 39.7%
     - 39.7%
   * - fewest supply stacks at an SRAM, per net
     - 4
     - 4
   * - bump sites
     - 35 (18 VDD, 17 VSS)
     - 35 (18 VDD, 17 VSS)

The bump sites stay at 35, since the last column (x = 260 um) and row (y = 180 um) of the
40 um checkerboard still lie inside the smaller die. Inside the die each bump of a net serves
3,200 um2 as before. The edges come closer: the north row lies 10.1 um below the die's top edge
(29.5 um in release 1.3) and the east column 7.8 um from the east edge (34.2 um), so the bumps at
those edges serve less area than before.

- Current, an estimate. Release 1.3 drew 148.1 mW at sign-off (signoff_r8), 101.5 mW in the macros and
  46.6 mW in the cells and the clock. The macros are unchanged, and the cells' share scales with
  the placed cell area (12,128 against 17,711 um2 at release 1.3's routing, 0.68), so the
  estimate is 133 mW, 211 mA a rail, against 235 mA. Flops and the clock tree do not shrink with
  the logic, so this is low; sign-off's power on the sustained workload is the figure of record
  (design review DR-63).
- Spreading from a bump. The macros draw the same current over the same area, and the cells'
  current per area falls by about 13% (31.5 mW over the 37,956 um2 outside the macros, against
  46.6 mW over 48,684 um2), so the drop from a landing square out to the edge of its share,
  I Rs (ln(32 / 7.5) - 0.5) / (2 pi), is at most release 1.3's: 9 mV over region A at the 4 um
  pitch, less over the cells.
- Local drop. The M1 rails and the SRAM stacks keep release 1.3's geometry, so their drops
  (Physical design, Derivation) stay. The register file's does not: its VDD strap no longer lies
  in a bump's landing square (below).

``make ir-estimate`` on the clock-tree database of place_r7 (4_1_cts, 133 mW, each rail fed at its
M7 pins, so the spreading from the bumps is left out) gives:

.. code-block:: text

   ir_estimate: VDD worst 18.12 mV, 2.88% of 0.63 V, over 89060 powered instances
   ir_estimate:    18.12 mV (2.88%) g_lane[2].lane_group/_1043_ (77.706, 80.730)
   ir_estimate: VSS worst 14.04 mV, 2.23% of 0.63 V, over 89060 powered instances
   ir_estimate:    14.04 mV (2.23%) g_lane[3].lane_group/group_adder/_2843_ (137.106, 92.880)

The same estimate read 18.2 mV (2.89%) on VDD for release 1.1's clock-tree database (ir_r1),
where sign-off read 2.76% on that tree once routed (signoff_r5). The estimate leaves the bumps
out, and feeding the same currents from the bump squares alone can only add to it, so VDD has
0.78 mV of margin on this estimate and is judged only by sign-off's IR solver with the bumps on
the routed design (design review DR-62). The worst VDD spot is a row end in
the lane channel of the east stack of region A, beside the top of a Q macro, the kind of cell
that Physical design, Derivation names as the grid's weak point. The same estimate on the placed
design before the tree is not usable: each unit clock gate then drives its whole branch and
reads up to 163 mV.

The north-west K macro, release 1.3's worst VSS spot at 63 to 78 um from the nearest VSS bump,
now lies 5.9 um above the VSS bump at (20, 140) um. The register file no longer lies inside a
bump's landing square, which release 1.3's VDD strap at x = 227.16 um used; the nearest VDD bump
site is (220, 60) um, whose landing square begins 4.3 um east of the macro. Release 1.3's
9.9 mV on VDD at the file therefore no longer holds, and no figure for the compact outline
exists before sign-off's IR solver runs (design review DR-64).

Pins
----

The pins keep their edges, layers and order (Physical design, Pins). The spans follow the
macros, so the west and east spans below the macros shrink with the south band.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span, compact (um)
     - closest pitch, release 1.3 (um)
     - closest pitch, compact (um)
   * - west (``clk``, ``ld_*``)
     - 133
     - 1.0 to 59.3
     - 0.576
     - 0.384
   * - east (``db_*``)
     - 130
     - 3.2 to 59.3
     - 0.576
     - 0.432
   * - north (``dp_*``, ``ds_*``)
     - 132
     - 119.4 to 205.9
     - 0.816
     - 0.624
   * - south (resets, scan, register port)
     - 95
     - 62.4 to 205.5
     - 1.776
     - 1.488

Every pin is on its own M4 or M5 track (0.048 um pitch), so the closest pitch leaves 7 free
tracks between west pins and 8 between east pins, against the 0.096 um that the pin stage
allows.

Clock
-----

``clk`` enters at the south-west corner (west edge, 0.5 to 1.5 um). The farthest clock pin of a
macro is the north bank of the east column, whose pins face west at x = 248.960 um between
y = 102.6 and 144.7 um, about 370 um from the pin along the axes against about 415 um in release
1.3. The tree's structure is release 1.3's. On the clock-tree database with placement
parasitics the clock report reads:

.. code-block:: text

   clock_report: insertion delay 346.7 ps from the pin (limit 350), skew 46.3 ps (limit 80)

against 373.3 ps and 44.9 ps for release 1.3's clock-tree database, whose routed design read
319.1 ps and 45.0 ps. At the same ratio the compact design's routed insertion delay would be
about 296 ps, but the limit is judged on routed parasitics only, since the ratio rests on the
clock nets being routed first (design review DR-66). Hold at FF is repaired on the shorter wires with the same margins. Shorter wires
give less delay between neighbouring registers, so hold buffers may rise where release 1.3
relied on wire delay.

Outcome
-------

The first full runs are recorded in ``runs/release_1_4.rst``: route_r15 and the release build
route_r16 routed with 0 markers and read 291.4 ps of insertion delay from the pin and 42.2 ps of
skew at SS on the final SPEF, against the 296 ps projected above. Sign-off's IR solver with the
bumps read VDD 2.79% at the register file and VSS 2.33% (design review DR-62, DR-64), and the
power on the sustained workload is 135.1 mW against the estimate of 133 mW (DR-63).
