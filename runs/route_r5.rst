route_r5: the banded grid, the tree on M6 and M7 and the ECO repair round, routed together
=========================================================================================

route_r5 is the first run that routes together the changes made after release 1.0: the rail
stacks' 6 nm M2 end cap (drc_r1), the banded grid (grid_r2), the tree held to M6 and M7 with
double-width upper nets (cts_r20, cts_r21) and the ECO round that repairs slew, splits slow clock
nets and repairs setup to 8 ps (eco_r3, eco_r4). The flow is that of commit bf1af0b, run by make
at 8 threads into the main build folder: ``make route`` (clock tree to detailed route), then
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"``. The stages up to the resized placement
were taken from grt_r7's build folder, whose input hashes they match (same RTL, stack, grid and
placement scripts); release 1.0 showed that the flow repeats a run exactly. Its sign-off is
signoff_r4. This was not a run from a clean checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock tree (4_1_cts)
     - as cts_r21
     - 2.6 min
   * - repair (4_2_repair)
     - setup +5.0 ps, hold +14.6 ps; SLVT 34.51% to 34.00% (722 cells swapped to LVT)
     - 10.1 min
   * - global route (5_1_grt), grt_r8
     - overflow 0 (M2 37.5%, M3 32.3%, M4 to M7 under 9%); setup -305.0 ps before repair, +5.0
       after it, -55.7 after hold repair (351 buffers) and legalization; hold +14.8 ps; clock
       403.3 ps, skew 102.2 ps with global-route parasitics
     - 24.6 min
   * - detailed route (5_2_route)
     - 0 markers after 18 iterations; 785,132 um of wire (M6 33,430 um, M7 7,132 um),
       1,540,172 vias
     - 44.8 min, 15.9 GB
   * - ECO (5_3_eco), eco_r5
     - extracted setup -3.7 ps, hold +2.8 ps, no slew miss, six clock pins over 55 ps on three
       nets; one round: 2 cells resized and 2 hold buffers, three clock nets split, 24 nets
       routed again, DRT-1231 on ``prob/bias_adder/s1_difference[18]$_DFF_P_/SE`` taken up by
       the retry; 0 markers after 6 iterations; setup +7.7 ps, hold +3.5 ps, no slew miss, no
       clock pin over 55 ps; SLVT 33.91%
     - 33.7 min, 20.7 GB
   * - routing clean-up and fill (5_4_fill)
     - no marker to clean
     - 2.1 min
   * - final (6_final)
     - setup +7.7 ps, hold +3.5 ps (extracted, SS and FF)
     - 6.7 min

.. code-block:: text

   routed: setup -3.7 ps, hold 2.8 ps
   routed: 0 slew violations, worst slack 17.9% of the limit, 3 clock nets over 55 ps
   eco: repair round 1
   eco: 4 sinks of gated_clock_net_280 moved to a copy of reducer_gate/icg_leaf_280
   eco: 24 nets to route again
   eco: route attempt 1 stopped at prob/bias_adder/s1_difference\[18\]$_DFF_P_/SE, net prob/net1881 routed again
   after repair round 1: setup 7.7 ps, hold 3.5 ps
   after repair round 1: 0 slew violations, worst slack 17.6% of the limit, 0 clock nets over 55 ps

Sign-off (signoff_r4)
---------------------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 938 s
           fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (92.24, 157.84) in abg_tile, (92.34, 157.84) in abg_tile, (91.28, 156.18) in abg_tile and 7 more; stock blocks have none
   FAIL  slack        42 of 43 items passed, 2824 s
           fail pending/setup/func/SS: nothing fails under the pending row abg_tile:slack:setup/func/SS: remove the row
   FAIL  ir           1 of 3 items passed, 3762 s
           fail pending/drop/VSS: nothing fails under the pending row abg_tile:ir:drop/VSS: remove the row
           fail drop/VDD: 3.1051 % (at most 3), 19.6 mV at wire989 (78.138, 156.33) [open: ...]
   PASS  clocks       16 of 16 items passed, 4412 s
   PASS  routing      7 of 7 items passed, 4835 s
   SIGNOFF FAIL abg_tile (not signed off): 25 passed; failed: ir, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final views:

.. code-block:: text

   clock_report: insertion delay 398.0 ps (limit 350), skew 82.6 ps (limit 80)
   clock_report: FAIL
   vt_share: 141706 cells: LVT 20737, RVT 72911, SLVT 48058 (33.9%, limit 35%)
   grid_share M6 39.7% of track length (2966 of 3206 tracks touched), limit 40%: ok
   grid_share M7 39.7% of track length (1796 of 4529 tracks touched), limit 40%: ok
   scan_shift: PASS: 8 chains, 9936 flops, 1447 shift cycles
   reset_xcheck: PASS: 322 checks of ld_ready, dp_ready, ds_valid, db_valid and reg_ack
   check_floorplan: 0 failed
   gds_layers: PASS: build/flow/results/asap7/abg_tile/base/6_final.gds (abg_tile) has no shape on V7, M8, V8, M9, V9

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route_r4, signoff_r3)
     - route_r5, signoff_r4
   * - static IR drop, VDD
     - 4.22% (26.6 mV)
     - 3.11% (19.6 mV), one spot
   * - static IR drop, VSS
     - 4.63% (29.2 mV)
     - 2.54% (16.0 mV), passes
   * - DRC classes beyond a stock block's
     - V1.S.3 (16)
     - M6.W.3 (10); V1.S.3 none
   * - setup at SS, func
     - +6.0 ps
     - +7.7 ps (sign-off figure 7.659 ps)
   * - hold, worst corner
     - +5.1 ps
     - +3.5 ps
   * - data pins over the slew limit, clock pins over 60 ps
     - 7, 3
     - 0, 0
   * - clock insertion delay, skew (SS, final SPEF)
     - 382.6 ps, 74.6 ps
     - 398.0 ps, 82.6 ps
   * - SLVT share
     - 33.9%
     - 33.9%
   * - grid share M6, M7
     - 38.9%, 35.2%
     - 39.7%, 39.7%
   * - power (sustained workload)
     - 146.1 mW
     - 146.3 mW

Causes
------

IR drop, VDD. Five pins exceed 18.9 mV, all at one spot: the SLVT ``BUFx24`` tree buffer
``clock_tree_69`` at (77.6, 156.3) um and the cells beside it. It is the first cell of its row to
the east of a macro column, where the M1 rail ends and is fed from one side only, and it switches
the 180 um first-level net of the tree every cycle. The next two spots are also tree buffers at
row ends (``clock_tree_149`` at the east edge, 17.8 mV) or hold buffers there (17.4 mV). The
grid estimate of grid_r2 (2.58%) was taken on the placed design, before the tree existed. VSS
passes at 2.54% against the estimate of 2.70%.

DRC, M6.W.3. The ten markers are five pairs of 64 nm edges: the router's 100 nm long M6 pads of
the tree's double-width nets (trunk, root and first level) where they drop to a tree buffer's
pin, for example at (126.7, 3.3) um by ``clk_trunk_1`` and at (92.2, 157.8) um by the first-level
net of ``clock_tree_69``. The rule forbids an M6 width at an even multiple of 32 nm, and the pad
shows the wire's 64 nm width at both ends. Long wires end in a via's enclosure and do not show it.
The sampled windows hold a fifth of the die, so about 50 pads are expected in all.

Clock insertion delay and skew. The extracted tree gives 411.4 ps before the ECO round and 398.0
after it, worse than release 1.0's tree (382.6 ps) and than its own global-route estimate on the
previous grid (360.0 ps, cts_r21). The latest branches pass through second-level nets at minimum
width: ``clock_tree_net_60`` drives ten tap buffers over 230 um of wire, and its farthest tap sees
142.7 ps of slew and 46.7 ps of wire delay, after which that tap adds 58.4 ps. Its sibling
``clock_tree_net_112`` carries 85 um of its 219 um on M5. The bulk of the sinks lie at 320 to
380 ps.

What failed or was not checked
------------------------------

Sign-off fails on the VDD drop (3.11%) and on M6.W.3; the slack and VSS failures are pending rows
that no longer fail and are removed. The own clock report fails on insertion delay and skew. The
whole die was not run through DRC (126 of 630 windows). The stages up to placement came from
another build folder, not from a clean checkout. The wider tree of cts_r23 ran to GDS in a build of
its own and only through sign-off's drc check (``runs/cts_r23.rst``).
