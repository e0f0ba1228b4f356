release_1_1: release 1.1 from a clean checkout
==============================================

Release 1.1 is the flow of commit 130dbdc. Its rebuild is route_r7 and its sign-off signoff_r5:
a fresh clone of the repository at 130dbdc into an empty ``build/``, and one command on cores 0
to 14:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"

It ran from 22:49 to 01:54 UTC (11,052 s) with a peak of 20.5 GB (the ECO stage). No stage was
taken from another build folder. The stages, the tool's lines and the comparison with route_r5
are in ``runs/route_r7.rst``; ``--record`` wrote the figures of ``runs/signoff.csv``. The tag
``v1.1`` names the commit that adds this record, whose flow, constraints, RTL and sign-off
configuration are those of 130dbdc (``git diff 130dbdc v1.1 -- flow constraints rtl signoff/abg_tile.toml mk``
is empty).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak (GB)
   * - synthesis
     - 339
     - 0.7
   * - floorplan to grid
     - 78
     - 1.0
   * - scan swap, placement and resizing
     - 336
     - 3.0
   * - clock tree and repair
     - 522
     - 3.9
   * - global route
     - 1,034
     - 5.2
   * - detailed route
     - 2,176
     - 15.1
   * - ECO round
     - 1,329
     - 20.5
   * - fill
     - 114
     - 4.1
   * - final database, GDS, Liberty and SDC views
     - 984
     - 8.1
   * - sign-off (``-j 14``) and the project's own checks
     - about 4,200
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS abg_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of sign-off passed: function, equivalence, LVS, DRC, the routing check, the clock
and electrical checks, static IR drop (VDD 2.76%, VSS 2.54%) and timing in both modes at SS, TT
and FF (setup +10.4 ps at SS, hold +5.3 ps at FF). ``signoff/pending`` held no row of sign-off's.

The project's own checks on the same views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (``make clock-report``)
     - FAIL: insertion delay 408.2 ps (limit 350), skew 76.3 ps (limit 80), row ``clock_insertion_delay``
   * - SLVT share
     - PASS: 48,108 of 141,774 cells (33.9%)
   * - grid track share
     - PASS: M6 39.7%, M7 39.7%
   * - floorplan and scan targets
     - PASS
   * - scan shift
     - PASS: 8 chains, 9,936 flops, 1,447 shift cycles, 0 mismatches
   * - four-state reset
     - PASS: 322 checks
   * - no shapes on V7 to V9, M8 and M9
     - PASS
   * - hand-off views read back
     - PASS: LEF, Liberty at SS, TT and FF, GDS, netlist with each SPEF and SDC

``make signoff`` ended with ``signoff: FAIL: clock-report``. Every figure of the README's table
at this commit is one of this run's. Since the clock insertion delay misses its target,
``signoff run --release`` was not run, and release 1.1 is not signed off against every target.
Its one open row is ``clock_insertion_delay`` in ``signoff/pending``: 408.2 ps at SS on the
final SPEF, limited by seven stages below the port's driving cell at 32 to 60 ps each and by the
wire of the upper tree levels.

What was not checked
--------------------

The DRC deck ran on 126 of the die's 630 windows, as every sign-off run of the block does. The
SRAM timing views are typical only, so the macro paths are estimates.
