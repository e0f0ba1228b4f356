route_r21: the load port closed after a reset of one domain alone
==================================================================

route_r21 is the speed grade's full run with the closing of the load port (design review DR-91),
and signoff_r15 its sign-off. The design, constraints and flow are those of route_r20 apart from
the RTL of the core control, the loader and the top level.

Cause and fix
-------------

The abort guard of ``ld_ready`` was cleared at the first ``clk`` edge in abort at which
``ld_valid`` was low. A sender between beats has ``ld_valid`` low whether or not it knows of the
abort, so a beat that it offered during or after a reset of one domain, before the host could
tell it, was taken about 20 edges after the release and became bias beat 0 of the next run. No
condition on ``ld_valid`` can tell that beat from the first beat of a new run.

The core control now records whether an abort began with the core's own reset and whether the
register domain's report arrived during it. When the abort ends after one of the two alone, a
closing flop holds ``ld_ready`` low until the core accepts the next start, which the host writes
after it has told the sender and the engine of the abort. After both, as at power-up, the flop
stays clear and the port opens at the end of the abort, as the top-level bench needs. At a reset
of both domains the register domain's report is held until the core acknowledges it after its own
release, so the core always sees it. ``dp_ready`` already stays low until a started run's first
group can be accepted and needed no change.

Directed test
-------------

``make directed`` has eleven runs (``tests/directed/reset_beat_tb.sv``). Runs 6 to 9 hold one reset
for 30 ns while the sender is idle and have it offer its next beat before it learns of the abort.
Runs 10 and 11 reset both domains, 4 ns apart and held together for 30 ns, with a beat held
through them, and check that the port opens without a start. Every single-domain run fails if a
load beat of the next run is taken before its start is written.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs that fail
     - first error of a failing run
   * - e97053e (neither the guard nor the closing)
     - 1 to 11
     -
   * - 7b0126e (the guard, route_r20)
     - 1 to 9
     - run 6: held bias beat 100 of run A taken at cycle 2971, 20 cycles after the release,
       before core_ready read 1 (then 512 dS and 512 dB beats mismatched)
   * - 8919971 with the load port's guard removed
     - 10 and 11
     - run 10: held bias beat 101 of run A taken at cycle 2986, 27 cycles after the release,
       before core_ready read 1
   * - 8919971 with the closing flop never set
     - 1 to 9
     - run 1: first load beat of run B taken at cycle 2987, before the start write at cycle 4404
   * - 8919971 with the closing flop set after every abort
     - 10 and 11
     - run 10: no load beat of run B taken before the start write at cycle 4574
   * - 8919971
     - none
     -

On 7b0126e the beat of runs 6, 7 and 9 is taken 18 cycles before ``core_ready`` reads 1, and that
of run 8 27 cycles before. Runs 1 to 5 fail there only on the new check that no beat of the next
run is taken before its start. The top-level bench passes unchanged on 8919971.

Full run
--------

A fresh clone of commit 8919971 ran into an empty build folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="-j 7"

Synthesis (synth_r14) gave 84,021 cells and 10,593.2 um2, 460 cells and 65 um2 more than
synth_r13. The core control gained 13 cells and the loader 3, while the BF16 multipliers (400),
the exponent unit (37) and the sequencer (6) were mapped differently although their RTL is
unchanged. The floorplan's outline rule (48% of the core, aspect 1.4, core width on a 0.432 um
step) then gave a core one step wider, and a die of 268.272 x 190.080 um (50,993 um2) in place
of 267.840 x 190.080 um. The grid's M7 straps east of the lane columns move with the core, so the
committed bump feed points no longer lay on them. Commit 4233e39 regenerated them (``make
bumps``), and commit ba66b41 moved the configuration's outline goal to the new die. Both were
pulled into the run's checkout while the flow ran. Neither touches an input of a flow stage, whose
hashes cover the RTL, the constraints and the flow scripts.

The flow reached the views 3 h 58 min after the start, on 8 threads beside other runs:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - setup after the stage (SS)
   * - synth
     - 255
     -
   * - 3_place, 3_resized
     - 154, 583
     - -37.6 ps (ideal clock)
   * - 4_1_cts, 4_2_repair
     - 125, 2,132
     - -18.5 ps, SLVT 6.55%
   * - 5_1_grt
     - 4,765
     - -28.7, -21.9 and -21.5 ps after three repair rounds, hold +15.0 ps
   * - 5_2_route
     - 3,081
     - +1.6 ps, hold -11.3 ps, 0 router markers
   * - 5_3_eco
     - 1,903
     - one round, 13 hold buffers and 3 cells swapped to a faster Vt, 46 nets routed again:
       +2.8 ps, hold +4.1 ps, no slew violation
   * - 5_4_fill, 6_final, gds
     - 130, 364, 29
     -
   * - views (Liberty at SS, TT, FF, SDC of each mode)
     - 102, 98, 99, 156, 158
     -

After placement the run had 4.6 ps more setup margin than route_r20, and from the repair stage on
12 to 18 ps less. The worst path stayed the one of route_r19 and route_r20, a gradient
subtracter's sum into a gradient multiplier's product. At global route its launch clock arrived
335.3 ps after the edge and its capture clock 282.6 ps, with 29.7 ps of common path pessimism
taken back. The routed worst hold path ran from ``scan_in[5]`` into the first flop of its chain, and
the ECO stage's hold buffers took it to +4.1 ps.

When the views were written, ``make signoff`` was stopped as it started the sign-off command and
started again with ``SIGNOFF_ARGS="--record -j 7"``, so that the sign-off figures of the wider
outline are recorded in ``runs/signoff.csv``. The second make found every stage up to date and
rebuilt nothing (every result file predates the restart).

Sign-off (signoff_r15) took 43 minutes at 7 jobs and gave

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1134 s
   PASS  rtl          7 of 7 items passed, 1424 s
         note: not a full proof: 604 of 32317 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2594 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS abg_tile_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +2.8 ps at SS (the gradient subtracter into the gradient multiplier) and hold +4.1 ps at
FF (the loader's write data into a Q macro, a path that rests on the macro's typical view). The
output with the least setup slack is now ``ld_ready``, from the closing flop, with 58.0 ps at SS.
The worst data slew is 239.3 ps against 320 ps and the worst clock pin slew 35.5 ps at TT. IR drop
is VDD 2.76% (17.4 mV at the Q macro of lane group 3, half 1) and VSS 2.59% (16.3 mV at a Q macro
of lane group 2), at the points of route_r19. The same two control mutants as in route_r19
survive sign-off's mutant run, bias macro 1 read on every bias read and the load port's abort
guard stuck at 0. ``make directed`` kills the second in runs 10 and 11.

The project checks of ``make signoff`` then passed on route_r21's own final files, and the target
ended with ``signoff: PASS`` 5 h 2 min after the first start: the directed reset test (11 runs),
scan shift (8 chains, 9,743 flops, 1,419 shift cycles), the reset check (322 checks), the clock
report (316.9 ps from the pin at SS, skew 49.1 ps), the SLVT share (9.2% of 96,946 cells), the
floorplan check, the grid share (M6 39.7%, M7 39.5%), the GDS layers, every view read-back and the
V1 pair check (0 pairs under 23 nm).

``make port-figures`` on the final database and SPEF:

.. code-block:: text

   port_figures: reset rst_n ld_ready SS max from_pin 361.2 ps
   port_figures: reset rst_n dp_ready SS max from_pin 432.2 ps
   port_figures: reset reg_rst_n reg_ack SS max from_pin 248.0 ps
   port_figures: scan_enable scan_en shift endpoints 10242 scan_flop 9743 clock_gate 453 macro_enable 46 other 0
   port_figures: scan_enable scan_en shift latest SS from_pin 2098.0 ps
   port_figures: scan_enable scan_en shift hold FF worst_slack 23.3 ps
   port_figures: scan_enable scan_en shift earliest FF from_pin 39.2 ps

``rst_n`` now reaches ``ld_ready`` 88 ps later at SS than in route_r20. The path runs from the
synchronizer's clear through the synchronized reset's buffers into the AND gate of ``ld_ready``,
and it was not compared stage by stage with route_r20's.

Clock trunk
-----------

The insertion delay at SS rose from 284.6 ps (route_r20) to 316.9 ps and the skew from 38.8 to 49.1
ps. ``make clock-path`` on both final databases follows the branch to ``reducer/bank_wdata[127]``,
the latest pin of route_r21, through trunk and tree buffers at the same places. The first three stages are
slower in route_r21, by 3.3, 11.9 and 10.8 ps, with a slew of 88.3 ps after the second trunk
buffer against 58.3 ps. ``make clock-net-table`` shows why: the second trunk net,
``clk_trunk_net_1``, runs 88.0 um on M5 and 5.1 um on M7 in route_r21, against 92.2 um on M7 in
route_r20, and its extracted resistance is 2,698 ohm against 1,856. The tree stage's own estimate
was the same in both runs (323.0 and 320.6 ps at the latest sink), so the difference comes from
the router's layer choice for that net. Both figures stay within the limits of 350 and 80 ps, and
no run was made to pin the net to M7.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_r20, signoff_r14 (commit f418115)
     - route_r21, signoff_r15
   * - cells at synthesis, standard-cell area
     - 83,561, 10,186 um2
     - 84,021, 10,251 um2
   * - die
     - 267.840 x 190.080 um, 50,911 um2
     - 268.272 x 190.080 um, 50,993 um2
   * - cells placed, cell area
     - 96,574, 13,040 um2
     - 96,946, 13,100 um2
   * - routed wire length
     - 486,948 um
     - 490,573 um
   * - setup WNS (func, SS)
     - +19.3 ps
     - +2.8 ps
   * - hold WNS (FF)
     - +5.9 ps
     - +4.1 ps
   * - clock insertion at SS from the pin, skew
     - 284.6 ps, 38.8 ps
     - 316.9 ps, 49.1 ps
   * - sign-off's port skew, clock skew
     - 18.8 ps, 34.6 ps
     - 23.3 ps, 43.5 ps
   * - IR drop VDD, VSS
     - 2.76%, 2.58%
     - 2.76%, 2.59%
   * - power on the sustained workload (SS)
     - 150.2 mW
     - 150.4 mW
   * - energy a pass of 8,192 cycles
     - 1.230 uJ
     - 1.232 uJ
   * - compare points resting on random cycles
     - 610 of 32,308
     - 604 of 32,317
   * - ``rst_n`` to ``ld_ready`` (SS, FF)
     - 273.4 ps, 128.2 ps
     - 361.2 ps, 163.3 ps
   * - ``make directed``
     - 5 runs (all pass), 11 runs of the new test: 9 fail
     - 11 runs, all pass

What was not checked
--------------------

The release bars (``signoff run --release``) were not run on route_r21's views, and no drc seed
beyond sign-off's own was drawn (108 of 540 windows). The directed test covers one reset point
per run, with ``ds_ready`` and ``db_ready`` high. A multi-pass run B loaded before its PASSES write
after resets of both domains is not covered, and the check that no beat of the next run is taken
before its start compares with the start write, not with the core's acceptance. No directed run
offers a new dP beat during a reset; the dP port relies on ``dp_ready`` staying low until a
started run's first group can be accepted. When the second of two resets falls after the first
has been released but before the core has left abort, the outcome at the load port is not
tested. The FIFO conditions have no formal proof (DR-73), and no RTL-to-RTL equivalence with
release 1.4 was run (DR-77).
