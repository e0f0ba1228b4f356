route_r3 and signoff_r1: first routed design through sign-off
=============================================================

The flow of commit d9a1980 (RTL of commit 3139f16, netlist synth_r2) was run from the floorplan
to the GDS and the hand-off views at eight threads, and ``signoff run signoff/abg_tile.toml``
ran on the result (signoff_r1, 79 minutes at ``-j 10``, with ``--record``).

Placement to global route
-------------------------

With ``scan_en`` free in the flow, ``repair_design`` gave the enable a buffer tree, and every
switching port got a ``BUFx2`` (251 inputs, 237 outputs).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - place_r4
     - resize
     - 0.0 (-270.8 before)
     - +30.1
     - 1,447 buffers in 322 nets from ``repair_design``
   * - cts_r7
     - clock tree
     -
     -
     - insertion 521.3 ps, skew 60.9 ps (placement parasitics)
   * - repair_r3
     - repair at SS and FF
     - +5.2 (-56.0 before)
     - +12.6 (-50.4 before)
     - 5,627 hold buffers
   * - grt_r3
     - global route
     - +2.3 (-58.6 before)
     - +14.1
     - overflow 0; 399 hold buffers

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             1501645        547173           36.44%             0 /  0 /  0
   M3             1527719        483979           31.68%             0 /  0 /  0
   M4             1304028         98554            7.56%             0 /  0 /  0
   M5             1274598         77001            6.04%             0 /  0 /  0
   M6             1025158         64212            6.26%             0 /  0 /  0
   M7              971125          3910            0.40%             0 /  0 /  0

Detailed route and ECO
----------------------

route_r3 settled in its tenth iteration with no marker, in 43 minutes at 14.3 GB: 60,617,
13,529, 11,447, 770, 101, 18, 8, 8, 2, 1 and 0 markers. It left 746,845 um of signal wire and
1,505,173 vias, and ``check_antennas`` found nothing (ASAP7 states no antenna rule). The buffered
scan enable removed the markers that had stalled route_r1 and route_r2. The ECO stage (eco_r1)
timed the extracted route at setup +14.4 ps and hold +5.2 ps, so it made no repair.

Sign-off (signoff_r1)
---------------------

24 checks passed and four failed: routing, ir, drc and lvs. Function (bench, coverage, mutants,
gatesim), logic (size, equiv, rtl, structure, crossings), timing (slack, clocks, electrical,
sdc, constrained, exceptions, corners, parasitics) and placement, macros, grid and power passed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +14.4
     - +16.5
   * - func
     - TT
     - +220.4
     - +13.5
   * - func
     - FF
     - +285.5
     - +5.2
   * - shift
     - SS
     - +4,511.2
     - +16.5
   * - shift
     - TT
     - +4,652.6
     - +13.5
   * - shift
     - FF
     - +4,720.1
     - +5.2

.. code-block:: text

   setup/func/SS pass 0.014402 ns, g_lane[3].lane_group/half_pipe[2]$_DFF_P_/QN to
                                   g_lane[3].lane_group/g_lane[2].multiplier/product[15]$_SDFF_PP0_/D
   hold/func/FF  pass 0.005197 ns, prob/exponent_unit/s2_high[22]$_DFF_P_/QN to
                                   reducer/buffer[1][42]$_DFFE_PP_/SI
   setup/shift/SS pass 4.5112 ns, db_ready to reducer/db_data[42]$_DFFE_PP_/D
   hold/shift/FF pass 0.005197 ns, prob/exponent_unit/s2_high[22]$_DFF_P_/QN to
                                   reducer/buffer[1][42]$_DFFE_PP_/SI

The antenna check had nothing to judge (the kit states no antenna rule), and the flow's
``check_antennas`` found no violation.

Power on the sustained workload was 147.0 mW (101.5 mW of it in the macros, 8.6 mW clock,
6.6 mW leakage at TT).

Failures and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~

- routing: 19,621 ``Min_Area`` markers on M2 (879 on M3, 445 on M4, 52 on M5, 11 on M6) and
  209 corner-spacing markers (M2 to M5). The ECO stage ran ``extract_parasitics`` and then saved
  its database, which drops the router's patches, so every later view lost its min-area fills.
  The stage now extracts in a separate session and saves the database that it read. The
  corner-spacing markers are not in the technology LEF's rules that the router works to.
- lvs and routing: one VDD to VSS short on M6 at (7.160, 2.417). The M6 straps lie with both edges
  on rails (pdngen takes the offset as the centre line of the first, VSS, strap), so the M1 to M7
  stack of the VDD rail on the strap's edge puts its M6 pad across the VSS strap.
- drc, on 126 of 630 windows: M6.AUX.3 (2,352, M6 bends) and V6.S.1-2-3 (17) come from the same
  stacks, whose M6 pads stick out of the straps; V1.M2.EN.2 (38,085) and V1.S.3 (112) are V1
  cuts stacked under V2 with no M2 wire, where the kit's VIA12 pad gives exactly the 5 nm end cap
  that the deck does not count; M5.W.3 (12) is the macro grid's 1 x 5 V4 arrays (M5 pads 14 times
  the minimum width); M2.S.6 (20) and M3.S.6 (24) are corner spacing of routed wires.
- drc and lvs: 11 wires or vias of the database are missing from the GDS (M2). KLayout's DEF
  reader warned that it joined short-edged M2 path segments; the cause was not traced further.
- ir: 27.5% on VDD and 62.2% on VSS against 3%, at the macros' supply pins (392 mV at the K
  macro of lane group 1, half 0), with 20 to 60 mV in many standard-cell tiles as well. The
  macros draw 101.5 mW, two thirds of the tile's power, and the drop peaks at their supply pins,
  so the connection of their M4 pins to the straps is the first suspect. The rails reach M7 only
  at the M7 straps, through stacks as narrow as the 18 nm M1 rail, with no M2 rail beside them.
  The grid was sized by a first-order estimate (7 mV outside the macros) that this analysis
  does not bear out. Read from the check's node voltages, the macro supply pin is the step: the
  6,363 cell pins within 20 um of the worst macro sit at 15 to 26 mV on VSS while its pin sits
  at 392 mV. It differs by macro and net (VSS: the four macros of the west column, 220 to 392
  mV, and the bias macros; VDD: the bias macros, 173 and 140 mV, and 30 to 70 mV on several
  lane macros; the rest under 30 mV), so the connection of a macro's M4 pins to the straps of
  one net is the weak part; it was not traced to its vias in this run.
  Apart from the macros, 9% of the cell pins on VDD and 7% on VSS exceed 18.9 mV (worst 102
  and 157 mV).

Worst static drop (mV) in 30 um tiles, north row first, west column first:

.. code-block:: text

   VDD                                          VSS
    13  67  70  14 173   8  10  11  10  21     392  28  40  59 166   8   8   7  13  15
    29  34  37  31  11  10  10  27  27  42     361  29  28  26  17  12   7  14  19  19
    22  20  22 102 140  20  11   8  48  59     306  25  26  98 133  22  11  10  19  22
    14  30  31  93  93  24   9  17  55  63     220  35  25  87  87  15  11   6  28  33
    16  25  20  31  31  19  13  47  44  50     157  28  19  25  17  12  11  43  22  21
    12  10  11  14  14  12  11  28  28  30      47  12  12   9  13  12  12  20  13  12
     5   8   8   8  11   9  10  13  11  14      15  14   9  11   8   8  10   8  10  10

Routing, DRC and LVS again (signoff_r2)
---------------------------------------

With the ECO stage fixed (commit b7b8392), the database and the GDS keep the router's patches,
and ``signoff run --only routing,drc,lvs`` (21 minutes at ``-j 6``) left:

.. code-block:: text

   FAIL  routing   6 of 7 items passed: shorts: 1 shorts: VDD to VSS on M6 at 7.160 2.417 um
   FAIL  lvs       6 of 7 items passed: shorts: 1 shorts: VDD to VSS
   FAIL  drc       3 of 7 items passed, on 126 of the die's 630 windows
         rule/M5.W.3: 12, rule/M6.AUX.3: 2342, rule/V1.S.3: 111, rule/V6.S.1-2-3: 17
         140017 markers lie in 17 rules that stock blocks break too, and are not judged

The min-area and corner-spacing markers of the routing check, V1.M2.EN.2, M2.S.6 and M3.S.6 of
the deck and the 11 shapes missing from the GDS were all the lost patches. What is left is the
grid (the short, M6.AUX.3, V6.S.1-2-3 and M5.W.3) and V1.S.3.

The project's own checks on the same views: scan shift PASS (8 chains, 9,936 flops, 1,447 shift
cycles, 0 mismatches on ``6_final.v``), four-state reset simulation PASS (322 checks), SLVT
34.1% of 143,605 cells, grid track share M6 17.9% and M7 17.7%, floorplan and chain check PASS,
no shape on M8, M9 or their vias in the GDS, and insertion delay 467.1 ps with skew 57.4 ps
from the final SPEF (limit 350 ps, missed).
