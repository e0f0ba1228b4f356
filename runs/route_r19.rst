route_r19: the 1 GHz speed grade, from a clean checkout
=======================================================

The speed grade is release 1.4's compact tile closed at a core clock period of 1.000 ns
(``doc/speed_grade.rst``), with the abort guards of ``ld_ready`` and ``dp_ready`` and the shift
mode's timing of ``scan_en``. Its netlist is synth_r13, its outline release 1.4's die of 267.840
x 190.080 um, its full run route_r19 with the sign-off signoff_r13, followed by a run of the
release bars on the same views. The speed grade's first full run, route_r18, failed sign-off on
the slew of one tie net (``runs/route_r18.rst``). The speed grade is not released: the drc draws
beyond sign-off's own and the release record were not made.

Full run (route_r19)
--------------------

A fresh clone of commit 3ae5bde into an empty build folder ran

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="--record -j 7"

Against route_r18 the commit takes constants across the kept modules again after the fine
synthesis (``opt -hier``), which gives the lane adders back the logic that release 1.4's
synthesis removed (83,561 cells against 86,687, and release 1.4's outline), adds the abort guards
and leaves ``scan_en`` free in the shift mode. The flow reached the views in 2 h 33 min on 8
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - setup after the stage (SS)
   * - synth
     - 195
     -
   * - 3_place, 3_resized
     - 113, 425
     - -42.2 ps (ideal clock)
   * - 4_1_cts, 4_2_repair
     - 100, 1,042
     - -6.0 ps, SLVT 6.30%
   * - 5_1_grt
     - 2,595
     - -18.1, -16.6 and -9.4 ps after three repair rounds, hold +15.0 ps
   * - 5_2_route
     - 1,947
     - +19.3 ps, hold +2.9 ps, 0 router markers
   * - 5_3_eco
     - 1,734
     - one round, 2 hold buffers: +19.3 ps, hold +5.9 ps, no slew violation
   * - 5_4_fill, 6_final, gds
     - 89, 282, 23
     -
   * - views (Liberty at SS, TT, FF, SDC of each mode)
     - 262, 279
     -

Sign-off (signoff_r13) took 32 minutes at 7 jobs and gave

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1083 s
   PASS  electrical   13 of 13 items passed, 1073 s
   PASS  rtl          7 of 7 items passed, 1280 s
         note: not a full proof: 610 of 32308 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1946 s
   SIGNOFF PASS abg_tile_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +19.3 ps at SS (a gradient subtracter into a gradient multiplier) and hold +5.9 ps at
FF (the sequencer's Q address into a Q macro). In the shift mode ``scan_en`` now has 2.43 ns of
setup slack at SS, from ``reg_clk`` into a reducer bank's adder. The slew worst case is 272.4 ps
against 320 ps. IR drop is VDD 2.76% (17.4 mV at the Q macro of lane group 3, half 1) and VSS
2.58% (16.3 mV at a Q macro of lane group 2). Two control mutants survive sign-off's mutant run:
bias macro 1 read on every bias read (as in release 1.4), and the load port's abort guard stuck
at 0, which the top-level bench cannot see because its agents drop valid in a reset.
``make directed`` fails four of its five runs on that mutant.

The project checks of ``make signoff`` passed on route_r19: the directed reset test (5 runs),
scan shift (8 chains, 9,740 flops, 1,419 shift cycles), the reset check (322 checks), the clock
report (284.6 ps from the pin at SS, skew 38.8 ps), the SLVT share (8.9%), the GDS layers, every
view read-back and the V1 pair check (0 pairs under 23 nm). Two did not run on route_r19's own
databases. While sign-off ran, ``make routed-picture THREADS=2`` was started in the same build
folder. The thread count is part of each stage's input hash, so it rebuilt 3_resized, 4_1_cts
and 4_2_repair at 2 threads, and ``make signoff``'s own floorplan check then rebuilt 2_1_floorplan
to 3_place at 8 threads before it passed, and its grid share began to rebuild 3_resized. Both
rebuilds were stopped at 20:42, before either reached a routing stage. The final database, the
GDS and the views predate them, and the release run below read the same final files as
signoff_r13 (the same SHA-256 in both reports). ``make signoff`` ended with ``signoff: FAIL:
grid-share``. ``scripts/grid_share.py`` run by hand on the final database read M6 39.7% and M7
39.7%. The floorplan check's pass is that of a placement rebuilt from route_r19's netlist and
inputs, which was not compared with route_r19's own placement. The databases of 2_1_floorplan to
4_2_repair and ``scan_chains.txt`` in that build folder are not route_r19's.

``make port-figures`` on the final database and SPEF:

.. code-block:: text

   port_figures: reset rst_n ld_ready SS max from_pin 273.4 ps
   port_figures: reset rst_n dp_ready SS max from_pin 447.3 ps
   port_figures: reset reg_rst_n reg_ack SS max from_pin 236.4 ps
   port_figures: scan_enable scan_en shift endpoints 10239 scan_flop 9740 clock_gate 453 macro_enable 46 other 0
   port_figures: scan_enable scan_en shift latest SS from_pin 2318.3 ps
   port_figures: scan_enable scan_en shift hold FF worst_slack 32.5 ps
   port_figures: scan_enable scan_en shift earliest FF from_pin 71.2 ps

Rebuild on another machine (route_r20)
--------------------------------------

The build folder of route_r19 was lost with its machine. A fresh clone of commit f418115, whose
design, constraint and flow files are those of 3ae5bde, ran into an empty build folder on another
machine of the same kind:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="-j 7"

Every stage gave route_r19's figure: 83,561 cells at synthesis, -42.2 ps after 3_resized, -6.0 ps
and SLVT 6.30% after repair, -18.1, -16.6 and -9.4 ps after the three global-route repair rounds,
+19.3 ps and hold +2.9 ps routed with 0 markers, and one ECO round of 2 hold buffers to +19.3 and
+5.9 ps. The stages took 15,617 s and the views were written 4 h 35 min after the start, against
2 h 33 min for route_r19: this machine ran the single-threaded repair of 4_2_repair in 2,248 s
against 1,042 s, and 5_1_grt in 4,285 s against 2,595 s.

The project checks of ``make signoff`` were run with the same targets, arguments and thread count
beside the sign-off command, on route_r20's own final files, and all passed: the directed reset
test (5 runs), scan shift (8 chains, 9,740 flops, 1,419 shift cycles), the reset check (322
checks), the clock report (284.6 ps from the pin at SS, skew 38.8 ps), the SLVT share (8.9% of
96,574 cells), the floorplan check, the grid share (M6 39.7%, M7 39.7%), the GDS layers, every
view read-back and the V1 pair check (0 pairs under 23 nm). ``make port-figures`` gave the figures
of route_r19 above to 0.1 ps. The sign-off command on route_r20's views gave SIGNOFF PASS (signoff_r14, 28 passed, the record check against signoff_r13's rows included) in 2,894 s at 7 jobs, with every figure of signoff_r13: setup +19.3 ps, hold +5.9 ps, IR VDD 2.764% and VSS 2.581%, power 150.2 mW, 610 of 32,308 compare points on random cycles.

Release run
-----------

The release bars were applied to the same views from a checkout of commit 01b0952 inside the
project's folder, with the rows that route_r19's ``--record`` wrote into ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/abg_tile_1ghz.toml --release --out build/signoff/release -j 7

It ran beside two drc draws and took 1,676 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS abg_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff_r13's.

Drawn windows
-------------

Sign-off's drc drew 108 of the die's 540 windows and found no marker outside the stock classes.
No further seed was drawn on this GDS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (route_r16, signoff_r10), 1.111 ns
     - speed grade (route_r19, signoff_r13), 1.000 ns
   * - cells at synthesis
     - 83,883 (synth_r10)
     - 83,561 (synth_r13)
   * - standard-cell area at synthesis
     - 10,533 um2
     - 10,186 um2
   * - cells placed, cell area (sign-off)
     - 95,768, 12,925 um2
     - 96,574, 13,040 um2
   * - die
     - 267.840 x 190.080 um, 50,911 um2
     - the same (target at most 54,000)
   * - routed wire length
     - 484,944 um
     - 486,948 um
   * - setup WNS (func, SS)
     - +37.0 ps
     - +19.3 ps
   * - hold WNS (FF)
     - +5.7 ps
     - +5.9 ps
   * - clock insertion delay at SS from the ``clk`` pin (limit 350)
     - 291.4 ps
     - 284.6 ps
   * - clock skew at SS (limit 80; ``make clock-report``)
     - 42.2 ps
     - 38.8 ps
   * - sign-off's ``clock_skew_ns``
     - 36.2 ps
     - 34.6 ps
   * - IR drop VDD (limit 3%)
     - 2.79% (17.6 mV, at the LSE/D register file)
     - 2.76% (17.4 mV, at a Q macro of lane group 3)
   * - IR drop VSS
     - 2.33% (14.7 mV)
     - 2.58% (16.3 mV, at a Q macro of lane group 2)
   * - SLVT share (limit 35%)
     - 4.2%
     - 8.9%
   * - grid track share M6, M7 (limit 40%)
     - 39.7%, 39.8%
     - 39.7%, 39.7%
   * - power on the sustained workload (SS)
     - 135.1 mW
     - 150.2 mW
   * - macros
     - 101.5 mW
     - 112.3 mW
   * - clock network
     - 9.2 mW
     - 10.2 mW
   * - combinational, sequential
     - 14.7, 9.8 mW
     - 16.9, 10.8 mW
   * - leakage (inside the groups above)
     - 4.5 mW
     - 4.7 mW
   * - energy a pass of 8,192 cycles
     - 1.230 uJ
     - 1.230 uJ
   * - compare points resting on random cycles (sign-off's rtl)
     - 597 of 32,796
     - 610 of 32,308

The macro figures are the stated powers, scaled to 1 GHz in the speed grade's limits, so the
macros draw 11% more. The logic draws 12% more, about the frequency's share. Energy a pass is
power times 8,192 periods, and is the same in both designs to 0.1%. The setup margin falls
from 37.0 to 19.3 ps as the period falls by 111 ps, with twice the SLVT share. The worst VDD
point leaves the register file, whose doubled VDD straps take it off the top of the list.

What was not checked
--------------------

432 of the 540 windows were not drawn (Drawn windows). The match with the RTL rests on random runs for
610 of 32,308 compare points and for what the chunk pipeline under ``[[retimed]]`` feeds. The
FIFO conditions have no formal proof (design review DR-73), and no RTL-to-RTL equivalence with
release 1.4 was run (DR-77). On route_r19 the floorplan check and the grid share ran on a rebuilt
placement and by hand (Full run); on route_r20 both ran on its own databases. Sign-off's mutant run keeps two control survivors, one of which only ``make
directed`` kills. The SRAM timing views are typical only, so the macro paths and the macro power
are estimates. The abort guards are exercised by the directed test's five runs at one reset point
each, with ``ds_ready`` and ``db_ready`` high and no Q or K beat held through a reset.
