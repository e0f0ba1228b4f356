route_r14: the compact outline detailed-routed
==============================================

The detailed-route stage of the flow of commit af5bf84 on grt_r20's database, in the same build
folder (8 threads, 2,123 s, 10.9 GB peak).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29736.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4855.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 markers on 0 signal nets
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 484941 um.

Release 1.3's route stage (route_r13) started from 49,465 and 8,705 violations in its first two
iterations and took 2,778 s. The compact outline's wire is 484,941 um against 783,452 um. The
router has V1's corner rule from the start, and ``make v1-pairs`` on the routed database finds no
pair without any ECO:

.. code-block:: text

   v1_pairs: 306361 router, 154543 cell and 72300 grid V1 cuts in build/flow/results/asap7/abg_tile/base/5_2_route.odb
   v1_pairs: 0 pairs under 23 nm (router-cell 0, router-grid 0, router-router 0, grid-cell 0, grid-grid 0) on 0 routed nets
   v1_pairs: PASS

The timing ECO stage, fill, the final stage, the views and sign-off have not run on it.
