eco_r4: repair target above the trigger, and further rounds on a miss
====================================================================

eco_r3 left setup at -0.7 ps at SS: the round's repair stopped at +5.8 ps on placement-estimated
wires for the nets it changed, and the detailed route of those nets cost 6.5 ps.

Fix
---

``flow/5_3_eco.tcl`` now repairs to 8 ps of setup (``setup_target``) while the round is still
triggered by a miss or by less than the margins (setup 0, hold 5 ps, slew within 10% of the
limit, a clock sink over 55 ps at SS). After the round's detailed route the stage extracts and
times again; a miss starts another round (hold, slew and clock triggers then at the limit
itself), up to three rounds. The copies of split clock drivers carry the round number in their
names, so a second round can split a net again.

Run
---

The ECO stage of branch ``eco4`` (first commit after fb68a88) on a copy of release 1.0's routed
database (the input of eco_r3), outside make, 8 threads on 7 cores.

.. code-block:: text

   routed: setup -34.9 ps, hold 3.0 ps
   routed: 7 slew violations, worst slack -27.4% of the limit, 3 clock nets over 55 ps
   eco: repair round 1
   final | 0 | 7 | 0 | 1 | 2 | +0.0% | 13.464 | 0.0 | 0.0 | 0 | g_lane\[3\].lane_group/g_lane\[2\].multiplier/product\[25\]$_SDFF_PP1_/D
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 34 nets to route again
   eco: route attempt 1 stopped at prob/bias_adder/sum\[15\]$_SDFF_PP0_/SE, net net1921 routed again
   [INFO DRT-0199]   Number of violations = 95.
   after repair round 1: setup 5.3 ps, hold 3.5 ps
   after repair round 1: 0 slew violations, worst slack 14.4% of the limit, 0 clock nets over 55 ps
   5_3_eco: 2561.34 s, 21316400 kB peak

.. list-table::
   :header-rows: 1

   * - figure (stage's extraction)
     - eco_r3
     - eco_r4
   * - setup at SS (ps)
     - -0.7
     - +5.3
   * - hold, worst corner (ps)
     - +3.5
     - +3.5
   * - slew violations, clock nets over 55 ps
     - 0, 0
     - 0, 0
   * - router markers after the round
     - 99
     - 95

The repair reached +13.5 ps on its estimate and +5.3 ps after the route, so one round sufficed
and the second-round path of the script did not run. The route attempt that stopped with
DRT-1231 was taken up by the retry (the net of the pin routed again).

What failed or was not checked
------------------------------

95 router markers stay after the round, 45 of them on the enable and test-enable nets of the
copied clock gates (``gate_ena_net_22``, ``gate_se_net_22``), which are routed again in full; the
router held at 95 through its 20 iterations. The fill stage's clean-up took eco_r3's 99 markers
to none; on this database it was not run. Sign-off was not run on this result: its figure comes
from the full run that follows on the banded grid. A second and third round were not exercised.
