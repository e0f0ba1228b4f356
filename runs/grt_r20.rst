grt_r20: the compact outline through global route
=================================================

The flow of commit af5bf84 from the grid stage on, in place_r7's build folder (8 threads), through
the tree's repair stage and the global-route stage. The stages up to the clock tree repeat
place_r7's figures (placed WNS -7.4 ps after repair).

.. code-block:: text

   4_2_repair   worst slack max 4.8   worst slack min 10.1
                [INFO RSZ-0032] Inserted 3242 hold buffers.
   5_1_grt      grt: the first pass routes 739 clock nets, 95825 nets held back
                grt: after repair round 1: setup 17.7 ps, hold 15.0 ps
                Design area 26053 um^2 53% utilization.
   clock_report: insertion delay 316.1 ps from the pin (limit 350), skew 46.6 ps (limit 80)
   vt_share: 95765 cells: LVT 84579, RVT 7172, SLVT 4014 (4.2%, limit 35%)

The global route wrote no congestion report, which the stage writes only on overflow and then
stops on, so the south band under the macros routes globally (design review DR-61). The repair
stage inserted 3,242 hold buffers against 5,546 in release 1.3's build (route_r13), so the
shorter wires did not raise the hold repair (DR-67, before routing). The clock report uses the
global route's parasitics; release 1.3's routed design read 319.1 ps and 45.0 ps. One repair
round reached the stage's setup margin, where release 1.3 needed three.

Detailed routing, the final stage and sign-off have not run. The drop with the bumps, the power
and the register file's drop (DR-62 to DR-64) wait for them.
