route_r7 and signoff_r5: one make signoff from a clean checkout of commit 130dbdc
====================================================================================

route_r7 is the flow of commit 130dbdc (the tree of cts_r23 with its buffers moved off the row
ends, cts_r24), rebuilt from a fresh clone of the repository into an empty ``build/`` by one
command, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"``, on cores 0 to 14. No stage was
taken from another build folder. It ran from 22:49 to 01:54 UTC (11,052 s, 3 h 4 min, against
4 h 43 min for release 1.0). Its sign-off is signoff_r5. A second build folder (cts_r24's) ran
the same flow from the clock tree on and was stopped in detailed route: its clock-tree and
global-route databases were the same byte for byte as route_r7's (same MD5 of ``4_1_cts.odb``,
same stage hash of ``5_1_grt``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to resized placement
     - as route_r5 (same RTL, stack, grid and placement scripts)
     - 12.5 min
   * - clock tree (4_1_cts), cts_r24
     - 161 tree buffers, root at (146.4, 105.5) um, 140 taps of 1 to 12 leaves; tree builder's
       latest leaf below clk 375.2 ps
     - 1.9 min
   * - repair (4_2_repair)
     - setup +5.0 ps, hold +14.6 ps; SLVT 34.49% to 34.00% (690 cells swapped to LVT)
     - 6.8 min
   * - global route (5_1_grt), grt_r10
     - overflow 0 (M2 37.6%, M3 32.2%, M4 to M7 under 8%); setup -379.5 ps before repair,
       -9.9 ps after repair, hold repair (316 buffers) and legalization; hold +14.8 ps
     - 17.2 min
   * - detailed route (5_2_route)
     - 0 markers after the fourth optimization iteration; 783,002 um of wire (M6 33,648 um,
       M7 6,878 um), 1,539,246 vias
     - 36.3 min, 15.1 GB
   * - ECO (5_3_eco), eco_r7
     - extracted setup +10.4 ps, hold -4.4 ps, no slew miss, three clock nets over 55 ps; one
       round: 18 hold buffers, three clock nets split (gate copies of ``icg_leaf_316`` and
       ``icg_leaf_280``, a copy of ``clkbuf_1_0__f_reg_clk``), 49 nets routed again, 0 markers;
       setup +10.4 ps, hold +5.3 ps, no slew miss, no clock net over 55 ps; SLVT 33.93%
     - 22.2 min, 20.5 GB
   * - routing clean-up and fill (5_4_fill)
     - no marker to clean
     - 1.9 min
   * - final (6_final) and views
     - setup +10.4 ps, hold +5.3 ps (extracted, SS and FF); GDS, LEF, Liberty of three corners,
       SDC of both modes
     - 6.0 min and 10.4 min

.. code-block:: text

   routed: setup 10.4 ps, hold -4.4 ps
   routed: 0 slew violations, worst slack 10.6% of the limit, 3 clock nets over 55 ps
   eco: repair round 1
   eco: 31 sinks of gated_clock_net_316 moved to a copy of reducer_gate/icg_leaf_316
   eco: 2 sinks of gated_clock_net_280 moved to a copy of reducer_gate/icg_leaf_280
   eco: 1 sinks of clknet_1_0__leaf_reg_clk moved to a copy of clkbuf_1_0__f_reg_clk
   eco: 49 nets to route again
   after repair round 1: setup 10.4 ps, hold 5.3 ps
   after repair round 1: 0 slew violations, worst slack 10.1% of the limit, 0 clock nets over 55 ps
   routing clean-up: 0 markers on 0 signal nets

Sign-off (signoff_r5)
---------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 784 s
   PASS  lvs          7 of 7 items passed, 1309 s
   PASS  power        4 of 4 items passed, 1728 s
   PASS  grid         7 of 7 items passed, 1757 s
   PASS  electrical   13 of 13 items passed, 2168 s
   PASS  slack        42 of 42 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 3003 s
   PASS  routing      7 of 7 items passed, 3548 s
   SIGNOFF PASS abg_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   drop/VDD pass 2.759 % (at most 3), 17.4 mV at reducer/g_bank[2].bank/hold3119 (273.969, 143.37)
   drop/VSS pass 2.5417 % (at most 3), 16 mV at g_lane[1].lane_group/g_half[0].k_ram/ram (10.52, 186.144)
   setup/func/SS pass 0.010384 ns (at least 0), reducer/half_hold$_DFFE_PP_/QN to reducer/g_bank[3].add/s1_difference[23]$_DFF_P_/D
   hold/func/FF pass 0.005303 ns (at least 0), sequencer/current_q[1]$_DFFE_PP_/QN to lsed_file/ram/raddr_in[1]
   slew/func/TT pass 40.783 ps (at most 60), g_lane[1].lane_group/group_adder/s1_aligned[23]$_SDFF_PP0_/CLK; 0 of 9940 pins over

Every check that applies passed; no pending row was needed (the rows of the IR drop on VDD and of
M6.W.3 were taken out in commit 130dbdc). The figures went to ``runs/signoff.csv``.

The project's own checks on the final views, run by the same ``make signoff``:

.. code-block:: text

   clock_report: earliest 331.9 ps at core_reset_sync/rst_n_out$_DFF_PN0_/CLK
   clock_report: latest   408.2 ps at g_lane[3].lane_group/low_adder/s1_sign$_DFF_P_/CLK
   clock_report: insertion delay 408.2 ps (limit 350), skew 76.3 ps (limit 80)
   clock_report: FAIL
   vt_share: 141774 cells: LVT 20706, RVT 72960, SLVT 48108 (33.9%, limit 35%)
   grid_share M6 39.7% of track length (2966 of 3206 tracks touched), limit 40%: ok
   grid_share M7 39.7% of track length (1796 of 4529 tracks touched), limit 40%: ok
   scan_shift: PASS: 8 chains, 9936 flops, 1447 shift cycles
   reset_xcheck: PASS: 322 checks of ld_ready, dp_ready, ds_valid, db_valid and reg_ack
   check_floorplan: 0 failed
   gds_layers: PASS: build/flow/results/asap7/abg_tile/base/6_final.gds (abg_tile) has no shape on V7, M8, V8, M9, V9
   netlist_check: PASS (slow, typical and fast views)
   signoff: FAIL: clock-report

.. list-table::
   :header-rows: 1

   * - figure
     - route_r5, signoff_r4
     - route_r7, signoff_r5
   * - static IR drop, VDD
     - 3.11% (19.6 mV at ``clock_tree_69``)
     - 2.76% (17.4 mV at a hold buffer beside the east bank column)
   * - static IR drop, VSS
     - 2.54% (16.0 mV)
     - 2.54% (16.0 mV)
   * - DRC classes beyond a stock block's
     - M6.W.3 (10)
     - none
   * - setup at SS, func
     - +7.7 ps
     - +10.4 ps
   * - hold, worst corner
     - +3.5 ps
     - +5.3 ps
   * - clock insertion delay, skew (SS, final SPEF, own report)
     - 398.0 ps, 82.6 ps
     - 408.2 ps, 76.3 ps
   * - sign-off's recorded ``clock_skew_ns``
     - 80.3 ps
     - 85.3 ps
   * - SLVT share
     - 33.9%
     - 33.9%
   * - grid share M6, M7
     - 39.7%, 39.7%
     - 39.7%, 39.7%
   * - power (sustained workload)
     - 146.3 mW
     - 146.3 mW

Result
------

The IR drop and M6.W.3 are fixed at their causes, each shown by sign-off: VDD drops 17.4 mV (2.76%)
where the estimate of cts_r24 read 17.4 mV, and the tree's wide rule at three times the minimum
width leaves no M6.W.3 marker. The clock insertion delay misses the 350 ps target by 58.2 ps (408.2
ps at the same latest pin as cts_r23, whose final SPEF read 409.5 ps). Skew now passes the project's
report at 76.3 ps. Read from the final database by the wire path shapes of each net, every M6 and M7
segment of the three nets read (the root's ``clock_tree_net_160``, the first-level
``clock_tree_net_69`` and the second-level ``clock_tree_net_60``) is 96 nm wide;
``clock_tree_net_69`` has 92.0 um of M6 and 26.2 um of M7 and still 29.6 um of M4 and 28.9 um of M5
at minimum width (cts_r23, final database: 24.7 um of M4 and 82.5 um of M5), and
``clock_tree_net_60`` has 133.0 um of M7 and 61.1 um of M6.

What failed or was not checked
------------------------------

- The clock insertion delay misses (408.2 ps against 350 ps); it stays in ``signoff/pending``
  after the three structures of the closure work.
- Sign-off records a figure ``clock_skew_ns`` of 85.3 ps (80.3 ps in signoff_r4), which it holds
  to no limit. The project's clock report, which is the check of the 80 ps target, reads 76.3 ps
  (82.6 ps in route_r5). The command's help does not define the figure, and the cause of the
  difference was not found.
- The latest branch was not broken down stage by stage on this run's SPEF.
