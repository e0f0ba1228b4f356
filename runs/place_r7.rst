place_r7: the compact outline placed
====================================

The netlist of synth_r10 with the committed flow, from synthesis through the clock-tree stage,
in a build folder that started empty (8 threads), with the flow of commit af5bf84. The grid
script's comment on its M7 bands was reflowed after the run; no command changed. The floorplan stage derived the compact
outline from the netlist, the macro, pin and tap stages placed everything from the core's
corners as in release 1.3, and the grid stage placed its M7 bands and M6 tie sets from the
macros it found (``doc/compact.rst``).

.. image:: place_r7.png

Cells by unit, one colour a unit, macros grey.

Outline and grid
----------------

.. code-block:: text

   cells 83883
   cell_area_um2 10533.3
   die_um 267.840 x 190.080
   core_um 263.520 x 185.760
   m7 bands: 1.0 2.0 14 29.0 4.0 26 133.0 4.776 7 166.448 2.8 18 218.648 5.0 {}
   m6 sets: 0.54 60.48 120.42
   grid_share M6 39.7% of track length (2688 of 2903 tracks touched), limit 40%: ok
   grid_share M7 39.8% of track length (1641 of 4118 tracks touched), limit 40%: ok

Every SRAM has at least four supply stacks on each net (three planned), and every bump landing
square holds a strap of its net. The first form of the grid for this outline failed twice before
it was committed. With release 1.3's fixed tie-set offsets, the Q macros got one or two stacks on
a net, because the lowest macros now stand 19.4 um lower. With the third tie set 55.08 um above
the second, M6 read 40.1%, because the second set covers more of a shorter core. The tie sets
now follow the lowest macros. A third set at 125.28 um (M6 39.2%) dropped the VDD tie over the
north Q macros that release 1.3's phase gives them (design review DR-65), so the third set starts
on the last rail of its phase below the north clusters, at 120.42 um (M6 39.7%). The placed
timing, clock tree, SLVT share and VDD estimate below are the same with either.

The first placement of this build also failed the placed-design check, with every scan chain
broken at its end: the floorplan stage removed all buffers, those in front of the eight
scan outputs among them, so all eight ports hung on one tie net. The stage keeps the buffers now
(``runs/synth_r3.rst``).

Placement and repair
--------------------

.. code-block:: text

   before repair  wns max -6601.2
   3_resized      wns max -7.4   tns max -69.4   worst slack min 24.9
   Design area 25083 um^2 51% utilization.
   [INFO RSZ-0038] Inserted 3275 buffers in 726 nets.
   [INFO RSZ-0051] Resized 1624 instances: 470 up, 0 up match, 0 down, 1154 VT

Placed timing at SS is 7.4 ps short of the period, against the 55.5 ps (5%) that the outline
allows. The congestion estimate at the end of the stage wrote no congestion report, which it
writes only on overflow. ``make check-floorplan`` passed every item (region A, C, E and S, macro
spacing, keep-out, pins, eight scan chains with all 9,721 scan flops). ``signoff run
signoff/abg_tile_compact.toml --early`` on the placed database gave SIGNOFF PARTIAL with
placement, constrained, exceptions and sdc passing.

Clock tree
----------

.. code-block:: text

   clock_report: insertion delay 346.7 ps from the pin (limit 350), skew 46.3 ps (limit 80)
   vt_share: 89037 cells: LVT 85837, RVT 1396, SLVT 1804 (2.0%, limit 35%)
   ir_estimate: VDD worst 18.12 mV, 2.88% of 0.63 V, over 89060 powered instances
   ir_estimate: VSS worst 14.04 mV, 2.23% of 0.63 V, over 89060 powered instances

These are placement parasitics. Release 1.3's clock-tree database read 373.3 ps and 44.9 ps on
the same report, and 319.1 ps and 45.0 ps once routed. The drop estimate takes 133 mW and feeds
each rail at its M7 pins (``doc/compact.rst``, Power grid and bumps).

Not run
-------

Hold repair, global and detailed routing, the final stage and sign-off have not run on this
outline in this record.
