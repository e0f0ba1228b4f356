abg_tile design review
======================

The plan was reviewed against the requirements before design work by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix that the
specification (abg_tile specification) and the interface specification (abg_tile interface) now
carry, and the test or run that covers it. DR-1 to DR-12 come from the first review and DR-13 to
DR-16 from a second review of the plan.

Testbench runs are named by their plusargs (``+test`` and ``+case``). The table names coverage
only. Results are in the bench log of sign-off and in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-1
     - In a 2-pass run, positions (0, 0) and (16, 0) both write accumulator word 0 of bank 0
       without a read. The macros have no write mask, so the sums of rows 0 to 15 are lost.
     - high
     - In the first pass rows 0 to 15 write {0, dS} without a read, and rows 16 to 31 read the
       word and write {dS, low half as read}. The pass flags travel with each group.
     - ``+test=basic`` with ``+case=single,two`` and ``+case=three,single`` (all 2,048 dB
       values of the 2-pass and 3-pass runs against the model)
   * - DR-2
     - A ``ld_ready`` that depends on ``ld_kind`` needs 555 + 555 + 33 ps, more than the period.
       A registered in-order port stalls on Q0 Q1 Q2 K0, and a bias beat needed two writes to one
       macro.
     - high
     - In-order port, registered ``ld_ready``, one-beat holding register and a legal load order.
       Bias word w goes to macro w mod 2.
     - ``+test=stress`` runs (random legal orders with ``ld_valid`` gaps, watchdog),
       ``+test=workload`` (bias and two passes of Q and K checked at one beat a cycle), and the
       sign-off timing of ``ld_ready``
   * - DR-3
     - ``reg_rst_n`` in row 11 of a pass clears full and start while the core still reads the
       LSE/D half. ``rst_n`` alone restarts the core on stale full levels, and a core reset of 1
       to 3 cycles can fall between ``reg_clk`` edges.
     - high
     - Each domain reports its reset as a level held until acknowledged, and either reset aborts
       the run on both sides.
     - ``+test=reset_reg`` and ``+test=reset_core`` (row 11 of pass 1 and around the rise of
       consumed, each checking dS and dB and that the next run completes)
   * - DR-4
     - ``rst_n`` pulses while the loader holds 300 of 512 K beats and ``ld_valid`` is low. The
       closed clock gate keeps the count, and the next K half is marked full after 212 beats.
       The P queue fails the same way.
     - high
     - Every clock gate opens while its domain is in reset or abort.
     - ``+test=reset_core`` (``rst_n`` in a load gap after 300 K beats, and with the P queue
       full), and the four-state reset simulation (``scripts/reset_xcheck.sh``)
   * - DR-5
     - With one FP32 multiplier a group leaves 10 cycles after its first dP beat, at the bound.
     - medium
     - Two subtracters and two multipliers, 8 cycles.
     - ``+test=latency``, and the latency monitor of every run (at most 10 cycles from the
       second dP beat)
   * - DR-6
     - Issue to release of a P queue entry takes about 45 cycles, so 8 entries give about 11,500
       cycles a pass.
     - medium
     - Issue against a free entry of a 16-entry queue.
     - ``+test=workload`` (``FIGURE pass_cycles`` must be 8,192)
   * - DR-7
     - A scale write in pass 0 of a 3-pass run is held until done, the LSE/D writes of pass 2
       queue behind it, and pass 2 never starts.
     - medium
     - Configuration writes are acknowledged at once and copied at the accepted start. A start
       during a run is ignored and sets ``start_ignored``.
     - ``+test=regs``
   * - DR-8
     - ``ld_ready``, ``dp_ready`` and ``reg_ack`` are still high at the first edge after the
       synchronized reset asserts, so a beat is taken and never written.
     - medium
     - Each ready and ``reg_ack`` is ANDed with the synchronized reset after its flop.
     - ``+test=reset_reg`` and ``+test=reset_edge`` (resets 0.1, 0.5 and 1.0 ns after an edge,
       beats delivered against beats written)
   * - DR-9
     - The macro output (218 ps typical) is about 327 ps at SS, and a 10% derate times macro
       paths about 87 ps optimistic.
     - medium
     - Macro arcs derated late by 50%, macro outputs registered, figures marked as estimates.
     - the SRAM derate of the constraints (``constraints/abg_tile.func.sdc``) and the timing
       report of the routed design
   * - DR-10
     - A resistive estimate gives 16 to 20 mV against 18.9 mV with M6 straps at 20% a net, and
       the M6 pads of the via stacks take at least 24% of the M6 tracks, which were not counted.
     - medium
     - Via pads count in the track share, bump sites are fixed, and strap widths are derived for
       the worse rail.
     - ``scripts/grid_share.py``, and the static IR analysis of sign-off
   * - DR-11
     - exp(-88) flushes to zero (relative error 1), and a bias of minus infinity gives NaN in a
       plain range reduction.
     - low
     - P is +0 below the range and for minus infinity, plus infinity above it, and the canonical
       NaN for a NaN. The error bound holds within the range only.
     - the unit bench ``tests/unit/fp32_exp_tb.sv`` (``make unit``), the model's check
       (``make model``), and the runs with ``+case=special``
   * - DR-12
     - Regions C and S overlapped, and the cluster stacks left a 10 um gap between macros where
       rows get no taps.
     - low
     - Region C lies above region S, the LSE/D register file sits in the north-east corner of
       S, the inner stack columns abut, and space beside a macro is zero or at least 15 um.
     - ``scripts/check_floorplan.py`` in CI
   * - DR-13
     - Bias sent after the Q and K of passes 0 to 2 is legal, so pass 0 runs on the previous
       run's bias, and a wait for the bias deadlocks behind the first pass 2 beat.
     - high
     - All bias beats of a run come before its first Q or K beat, a full bias buffer is a
       condition for pass 0, and the buffer is released after the last bias read of the run.
     - ``+test=basic`` runs (the second run has a different bias, so a stale bias shows in dS
       and dB)
   * - DR-14
     - A 4-cycle ``rst_n`` while the start request is high lets the core accept the old request
       before the register side sees the report. The run then waits for LSE/D writes that are
       held.
     - high
     - The core stays in abort until the register side has acknowledged its report, and the
       register side clears the request on seeing it.
     - ``+test=reset_core`` (4-cycle ``rst_n`` 1, 3 and 6 cycles after the start write, then a
       run that must complete)
   * - DR-15
     - After a pause, eight dP beats back to back are all taken, and the fourth group's dS
       leaves 14 cycles after its first beat.
     - high
     - A group's first dP beat needs its four P values, 4 cycles since the previous first beat,
       and a free dS slot and drain slot.
     - ``+test=latency`` (the engine pauses 160 cycles every 48 groups, then offers 8 beats back
       to back), ``+test=stress`` runs (``ds_ready`` and ``db_ready`` stalls)
   * - DR-16
     - An LSE/D write to a full half either hangs the port ahead of the start or changes the
       values of a pass that has not run.
     - medium
     - The write is acknowledged, changes nothing and sets ``lsed_overwrite``.
       ``lsed_writable`` shows when a half may be written.
     - ``+test=regs``

Accumulator update bound
------------------------

The requirement that an accumulator update take at most 6 cycles from bank read to write-back is
not visible at the ports. The reducer (``rtl/abg_reducer.sv``) meets it by a fixed schedule. A
free-running slot counter launches a group in slot 3, the bank read is issued in slot 0, and the
write-back is issued in slot 1 of the next turn, 5 cycles after the read. The reducer's unit
bench (``tests/unit/reducer_tb.sv``, run by ``make unit``) watches the bank wrappers' pins and fails
on any write-back that does not come exactly 5 cycles after its group's read slot, or later than 6.
The top-level bench cannot see it.

Physical design review
----------------------

The routed design of route_r3 and its sign-off (signoff_r1, signoff_r2) were read against the
requirements, and the grid and clock tree were then redesigned. Each finding was checked before
it was acted on. DR-17 to DR-23 are the findings of that reading. The redesigned grid and clock
distribution (the power grid and clock sections of the physical design, with their derivations)
were then reviewed alone against the requirements, with worked cases; DR-24 to DR-31 are its
findings. DR-32 comes from the sign-off of release 1.0, and DR-33 to DR-35 from route_r5 and its
sign-off (signoff_r4), the first run of the redesigned grid and tree together. The fixes of DR-33
and DR-34 were signed off in signoff_r5, the sign-off of one ``make signoff`` from a clean
checkout (route_r7). DR-36 to DR-38 come from reading route_r7's extraction and from the fourth
clock structure built on it (route_r8). DR-39 to DR-44 come from reading route_r8, the clock report
and the insertion delay budget, and DR-45 to DR-48 from a review of the fifth structure's plan
alone against the requirements, with worked cases (``runs/cts_r29.rst``). DR-49 comes from
sign-off's drc on further windows of release 1.1 (``runs/drc_r2.rst``). DR-50 and DR-51 come from
reading route_r10's global-route guides and the global-route stage's repair (``runs/route_r11.rst``),
and are signed off in release 1.2 (route_r12, signoff_r6). DR-52 to DR-57 come from a review of
the V1 ECO's plan alone against the requirements, DR-49 and the deck's V1 rules, with worked cases
(a pair against a cell's cut and against a rail stack, a rerouted clock net, the frozen table, the
timing after the route, the DEF round trip and the pair script's geometry), and from its first
run. DR-58 to DR-69 come from a review of the compact outline's plan (Compact outline) alone
against the requirements and release 1.3's physical design, with worked cases (macro stacks in
the shorter core, the drop with the bump lattice, the SLVT share, pins per edge, the clock's
farthest leaf, hold at FF), after place_r7 and before the first full run. DR-70 comes from the
sign-off of the compact outline's first full run (route_r15, signoff_r9). DR-71 to DR-87 come
from a review of the 1 GHz speed grade's plan (1 GHz speed grade) alone against the
requirements and the speed grade's limits, with worked cases (the port paths at 1 ns, the
accumulate loop and each changed unit against the fixed latencies, a macro read path with its
derate, the drop with the scaled powers, the SLVT share, the clock's farthest leaf, hold at FF).
The review was held after cts_r31 and while route_r17, a routing trial of release 1.4's netlist
at 1.0 ns, ran, and before the speed grade's full run (route_r18). route_r18's sign-off (signoff_r12)
passed slack, ir, rtl, clocks, sdc and goals and failed electrical on the slew of one tie net, so
the speed grade is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-17
     - The M6 straps' offset was read by pdngen as the first strap's centre line, so each strap
       had both edges on rails: one VDD to VSS short on M6, 2,342 M6 bends and 17 V6 spacing
       errors on 126 of 630 windows (signoff_r2).
     - high
     - Tie straps centred on VSS rails (offsets 0.54 and 2.16 um), none on the core's top rail,
       and V6 arrays of two rows clear of the stack of the rail under each strap.
     - grid-only deck runs in ``runs/grid_r1.rst`` (M6.AUX.3 and V6.S.1-2-3 at 0), and the routing,
       DRC and LVS checks of the routed design
   * - DR-18
     - The worst macros dropped 392 mV (VSS) and 173 mV (VDD). The finding that they reach a net
       through few cuts was checked and does not hold: every SRAM had 392 to 1,100 cuts a net.
       The macro grid took M6 off the macros, so over region A only two M7 straps a net crossed
       each column, and a column whose bumps of one net land beside it carried its current along
       them for up to 100 um.
     - high
     - Tie straps over the SRAMs, joined to their stripes by M4 to M6 stacks; M7 straps every
       2 um. The grid stage fails when a macro has fewer stacks on a net than planned.
     - ``runs/grid_r1.rst`` (C against G1: 389 to 29 mV at the worst macro), the stack check of
       the grid stage, sign-off's ir check
   * - DR-19
     - The first-order grid derivation put the cell region at about 7 mV, but 7 to 9% of the cell
       pins exceeded 18.9 mV in signoff_r1, since the M7 pitch of 8 um per net gave 5.9 ohm a
       square and the macros' current crossed the cell rows beside region A.
     - high
     - Derivation redone from the extraction rules' resistances and the workload's current map;
       M7 every 2 um and two sets of tie straps give about 3 ohm a square.
     - ``runs/grid_r1.rst`` (cells over 18.9 mV: 0.0% on VDD, 0.2% on VSS for G1), sign-off's
       ir check
   * - DR-20
     - The clock trunk and the tree builder took 467.1 ps of insertion delay on the final SPEF,
       against 350 ps: four trunk stages (188 ps), five tree levels with delay buffers on the
       latest branch (204 ps) and 89 ps from a gate to its registers.
     - high
     - Clock gates copied to register clusters, an H-tree with branches of equal length and no
       padding, a two-stage trunk, SLVT trunk and tree buffers.
     - ``runs/cts_r1.rst`` (cts_r9 to cts_r17), the clock report on the final SPEF
   * - DR-21
     - SLVT clock buffers take the share of SLVT cells, which stood at 34.1% against 35%.
     - medium
     - Gate copies and leaf buffers stay LVT; after repair, SLVT cells with 100 ps of setup slack
       go back to LVT until the share is 34%, and the share is printed after each repair.
     - ``make vt-share`` on the final database, the repair stage's log
   * - DR-22
     - The kit's VIA12 ends its M2 pad exactly 5 nm past the cut, which the deck does not count
       as an end cap, so signal V1 cuts a corner apart break V1.S.3 (111 on 126 windows).
     - medium
     - The stack's VIA12 takes a 6 nm end cap (``flow/make_stack.py``). The 16 markers left in
       signoff_r3 were rail stack cuts, built from the ``M2_M1`` rule, beside scan flop cuts; that
       rule now encloses by 6 nm as well.
     - sign-off's drc check of the placed database and of a routed database with the pads
       widened (drc_r1); not yet routed with the new stack
   * - DR-23
     - The ECO stage's repair round stopped with DRT-1231 on a pin of an untouched net.
     - medium
     - The stage destroys the wires of the named pins' nets and routes again, up to three times.
     - the ECO stage of each full run (exercised only when a repair round runs)
   * - DR-24
     - The grid misses 3% and the plan has no step that closes it: 4.2% on VDD and 4.6% on VSS
       with sign-off's currents, 3.2% on VDD with the specification's macro power.
     - high
     - The banded grid of grid_r2: denser over region A and sparser elsewhere within the same
       40%. signoff_r4 read 2.54% on VSS (passes) and 3.11% on VDD, at one tree buffer (DR-34);
       with that buffer moved, signoff_r5 reads 2.76% on VDD and 2.54% on VSS.
     - sign-off's ir check (signoff_r4, signoff_r5)
   * - DR-25
     - VSS is the weak net at every die corner: the four corner bumps are VDD. The derivation
       had no case per net.
     - medium
     - The derivation now gives the corner case per net.
     - sign-off's ir check (worst VSS at the north-west K macro)
   * - DR-26
     - The register file, the worst VDD point, has its own straps, which take the tie straps
       off it, and two M7 straps of each net carry its 6.5 mA for up to 28 um (about 8 mV).
     - medium
     - Added to the derivation. Open: place it beside a VDD landing square, or tie it by the
       tie straps once pdngen accepts its M4 to M6 stacks (it removes them, PDN-0195).
     - sign-off's ir check
   * - DR-27
     - The derivation left out the run along the tie strap from a stack to the nearest M7 strap
       and the V6 array (about 1.6 ohm a stack, 4 mV on a 256x64).
     - medium
     - Added to the derivation.
     - ``runs/grid_r1.rst``
   * - DR-28
     - A 128x64 macro meets a net at only two places for about a third of the possible y
       positions, and the grid stage plans three.
     - medium
     - The grid stage's stack check fails the run in that case; the macro rows of the floorplan
       give three or more on both nets (grid_r1 and the flow's grid database). A floorplan rule
       that keeps it so is open.
     - the stack check of the grid stage
   * - DR-29
     - The track share text counted the 0.032 um spacing, not the 0.072 um wide-metal spacing
       that the script uses, and M6 stands at 39.0% of 40%.
     - medium
     - Text corrected; the one point of margin is stated.
     - ``make grid-share``
   * - DR-30
     - 350 ps of insertion delay is not shown to close: the estimate with M7 wire (360 ps) rests
       on every long net routing on M6 and M7, and the SDC's 5% late derate adds about 17 ps.
       SLVT ``BUFx12f`` trunk buffers would take about 10 ps off.
     - high
     - Open, listed in ``signoff/pending`` with the routed figure. The global-route stage now holds
       the trunk and every H-tree level to M6 and M7 (cts_r21, 360.0 ps at global route), but
       routed on the banded grid that tree gave 398.0 ps (route_r5), and 408.2 ps with its upper
       three levels at three times the minimum width (route_r7, needed for DR-33); see DR-35.
     - the clock report on the final SPEF (route_r5, route_r7)
   * - DR-31
     - The SLVT margin of 137 cells was quoted from a different database than the tree, and later
       repair adds SLVT cells.
     - medium
     - The repair stage swaps SLVT cells with 100 ps of setup slack back to LVT until 34%, and
       prints exact counts after each repair.
     - ``make vt-share`` on the final database
   * - DR-32
     - The ECO round repaired setup and hold only, so slew after routing stood: seven data pins
       over 0.32 ns at SS and three register clock pins over 60 ps at TT in release 1.0.
     - high
     - The round repairs slew with a 10% margin and splits a clock net at its slow sinks with a
       copy of its driver. Setup then missed by 0.7 ps at one endpoint (eco_r3), so the round now
       repairs to 8 ps of setup and runs again on a miss (eco_r4: +5.3 ps).
     - sign-off's electrical, clocks and slack checks on the ECO database (eco_r3, eco_r4) and
       on the final views of route_r5 (signoff_r4: all three pass, setup +7.7 ps)
   * - DR-33
     - The tree's double-width M6 wire (64 nm) leaves 100 nm pads at the tree buffers' pins whose
       ends are an even multiple of the 32 nm minimum width, which M6.W.3 forbids: ten markers
       on 126 of 630 windows (signoff_r4).
     - medium
     - Three times the minimum width on M6 and M7, an odd multiple (commit 3880f6d, from
       cts_r23). The first-level net then left M6 and M7 in part and the tree got about 10 ps
       slower (408.2 ps against 398.0 ps); the insertion delay misses with either width.
     - sign-off's drc check on the GDS of cts_r23 and of route_r7 (signoff_r5: PASS, no M6.W.3)
   * - DR-34
     - The grid estimate was taken on the placed design, without the tree: in signoff_r4 the
       SLVT ``BUFx24`` tree buffer ``clock_tree_69``, the first cell of its row beside a macro
       column, drops 19.6 mV (3.11%) on VDD, where its rail is fed from one side only.
     - medium
     - The clock stage puts a tree or trunk buffer that it moves beside a macro 5 um beyond the
       halo, so that a strap crossing of each net lies on either side (commit 130dbdc). Sign-off's
       IR solver on the clock-tree database with signoff_r4's powers gave 17.4 mV before routing
       (cts_r24).
     - sign-off's ir check (signoff_r5: VDD 2.76%, 17.4 mV, at a hold buffer; ``runs/route_r7.rst``)
   * - DR-35
     - The second level of the H-tree was left at minimum width: where its parts split into
       taps, a second-level net carries up to 16 taps, and in route_r5 the farthest tap of
       ``clock_tree_net_60`` saw 142.7 ps of slew. The extracted insertion delay was 398.0 ps,
       over the 360.0 ps estimate of cts_r21.
     - high
     - Tried: the second level at the upper levels' wide rule (cts_r22, cts_r23) gave 355.0 ps
       at global route but 409.6 ps routed, since the wider first-level net left M6 and M7 for
       M5 and M4. Taken into the main line for DR-33 (route_r7: 408.2 ps, skew 76.3 ps); the
       insertion delay stays open in ``signoff/pending``.
     - the clock report on the extracted route (``runs/cts_r23.rst``) and on the final SPEF of
       route_r7
   * - DR-36
     - The tree's wide rule rested on the resistance falling with the width (by the kit's RC
       table, 250 um of M7 at twice the width near 30 ps of delay). The kit's extraction rules give
       M6 and M7 one resistance table, at the minimum width, and OpenRCX applies it to any
       width: in route_r7, 101.7 um of M7 at 96 nm read 1,235 ohm (12.1 ohm per um). The wide
       rule also made ``clk_trunk_net_0`` dip to M4 25 times between the grid's via-stack pads
       (3,179 ohm on 125 um).
     - high
     - Tried on branch ``clk6``: the trunk and the tree at the minimum width (cts_r27). The trunk
       net is then one M6 wire of 121.5 um and 1,599 ohm, and the routed median clock pin moved
       from 360.9 to 322.1 ps. Not in the main line, since its ECO leaves a setup miss (DR-38).
     - the clock report on route_r8's routed extraction (``runs/cts_r25.rst``)
   * - DR-37
     - One ``BUFx24`` drove all four branches of each H-tree node, so that the root's net and
       the crowded second-level nets set the slew of the next level (105.4 and 151.0 ps in
       route_r6).
     - medium
     - Tried on branch ``clk6``: one buffer a branch (cts_r25, 223 tree buffers), 2.35 fF on the
       net above each. Together with DR-36: 383.4 ps before the ECO round and 370.0 ps
       on the final SPEF (route_r8), against 408.2 ps in route_r7; still over 350 ps.
     - the clock report on route_r8's routed and final extraction
   * - DR-38
     - The ECO round's resizer times the nets that it changes on the incremental global route:
       on route_r8 it read +9.1 ps on the endpoint that the extraction after the round read at
       -17.9 ps, and its rebuffering and sizing stop with RSZ-0074 on nets whose global route
       reaches only some of their pins.
     - high
     - Open. Catching RSZ-0074 and repairing without rebuffering (574898d), then holding the net
       and raising the next round's target (906f33b), did not close the endpoint; the stage of
       906f33b fails in its second round (eco_r9). The main line, whose ECO round met its
       margins on route_r7, is unchanged.
     - the ECO stage's log of route_r8 (``runs/route_r8.rst``)
   * - DR-39
     - The clock report counted the ``BUFx4`` that the SDC sets as the driving cell of ``clk`` in the
       tile's insertion delay. That cell stands for the last buffer of the chip's spine, and the
       chip balances its spine to the tile's pin: 20.6 ps of route_r7's 408.2 ps are the chip's.
     - medium
     - The report takes each sink's late arrival less the arrival at the ``clk`` pin, read off the
       port's line of a path report, prints both figures, and fails when ``clk`` has any other
       source.
     - route_r7 rebuilt: 408.2 ps to 387.6 ps from the pin, skew 76.3 ps before and after;
       ``make clock-report-cases`` (an SDC with two sources fails with its own message)
   * - DR-40
     - At the middles of the parts the north-west first-level node sat on a lane column and its
       branches to the middle of the die crossed the lane columns under the grid's M7 straps,
       which were the latest once routed (route_r8). Checked: their tree wire is not longer than
       the other quarters' (211 against 219 um), so the cause is the wire over the columns, not
       the distance.
     - high
     - Each node at the mean of its part's leaves: 9.5 ps earlier at global route and setup after
       that stage at -12.0 ps instead of -78.4 ps. Open: the latest branch still runs through the
       north-west node, and its second level crosses the lane column at x = 100.3 to 117.0 um.
     - grt_r14 against grt_r15 (``runs/cts_r29.rst``); route_r10, where the two branches run
       1.34 and 2.27 times their placed length around the columns and the tree reads 358.1 ps
       from the pin with 92.7 ps of skew
   * - DR-41
     - Trunk and tree nets reached 104 to 151 ps of slew at SS, and each 100 ps costs the next
       ``BUFx24`` about 10 ps.
     - medium
     - A slew budget at SS in the insertion delay budget: 120 ps at a trunk or tree buffer, 60 ps
       at the gate copies, 55 ps at the registers. The root's north-west branch read 125.0 ps at
       global route (grt_r15); with the clock routed first (DR-50) no trunk or tree buffer input
       exceeds 83.5 ps and no register clock pin 48.8 ps (grt_r17).
     - ``make clock-path`` on grt_r15 (physical design, insertion delay budget)
   * - DR-42
     - The routed tree moved from the global route's figure by -22 to +55 ps because trunk and tree
       nets leave M6 and M7 or detour. On the routed database of release 1.1's flow, 14 of 164
       trunk and tree nets have over 20 um below M6 (``clk_trunk_net_0`` 35.6 um of M4 with 48 V4
       and 56 V5 cuts, ``clock_tree_net_69`` 58.9 um on M4 and M5), and three run 1.47 to 2.97
       times their placed length.
     - high
     - ``make clock-net-table`` lists every trunk and tree net planned against routed (length by
       layer, cuts, extracted R and C). The detours are fixed at their cause by routing the clock
       first (DR-50): on route_r11 no net runs over 1.3 times its plan. Open: 12 tree nets keep
       more than 20 um on M5, and the 1 um threshold below M6 also flags pin access (78 of the
       140 flagged nets on release 1.1's route have under 5 um).
     - ``make clock-net-table-cases``; the table on release 1.1's route (``runs/cts_r29.rst``) and
       on route_r10 (``runs/route_r10.rst``: 4 nets over 1.9 times their plan)
   * - DR-43
     - On the fourth structure one lane-crossing endpoint was launched 62 ps after its capture
       clock, its data net had 204 ps of slew, the global-route stage left it at -78.4 ps and the
       ECO round's resizer read +9.1 ps where the extraction read -17.9 ps.
     - high
     - The global-route stage repairs setup to 20 ps; the ECO stage judges every round on the
       routed extraction, undoes and stops after a round that the extraction does not confirm,
       and raises the next round's target by what the resizer's estimate hid; a second RSZ-0074
       ends the round's timing repair instead of the stage. Open: the cause of RSZ-0074. A design
       limit of 150 ps of slew on data nets was not taken, since 5,123 input pins exceed it at
       global route.
     - route_r10 (``runs/route_r10.rst``): setup +17.0 ps on the routed extraction; its ECO
       round was undone for a hold miss of 1.4 ps, and the fill stage then stopped on that
       round's route report (fixed in 74d266b and b40a8cb; with b40a8cb the stage ran again on
       that database, eco_r11, and its second round met setup +17.0 ps and hold +5.2 ps)
   * - DR-44
     - One buffer a branch puts four ``BUFx24`` at each node. With the nodes at the leaves' mean,
       two buffers of a second-level node moved onto one point beside the west bank column and
       the placed estimate read 19.07 mV on VDD (3.03%).
     - high
     - Each node's point 7 um clear of the macros, its buffers 4 um apart in x and five rows
       apart in y: 15.81 mV on VDD and 16.00 mV on VSS on the same estimate.
     - ir_r2 to ir_r4 (``runs/cts_r29.rst``); sign-off's ir check has not run on this tree
   * - DR-45
     - Worked from the Liberty, the three long segments (365 um from the pin to a first-level
       node) take 209 of the 377 ps of the placement estimate, mostly in wire; at 0.3 fF/um the
       path comes to about 390 ps derated, at 0.16 fF/um (twice the spacing) about 322 ps.
     - high
     - Not taken in this flow: twice the spacing on the trunk, root and first level, and a buffer
       halfway along each root branch, need a run of their own.
     - open
   * - DR-46
     - Lanes that exchange data each cycle can hang below different first-level nodes: their
       arrivals share only the trunk and may differ by the 50 ps padding window and the routed
       shift (76.3 ps on route_r8), which costs a cross-lane path about 75 ps of setup or needs
       hold buffers.
     - high
     - Open. Proposed: each lane region below one first-level node, cuts along the macro columns
       and channels, and at most 20 ps between launch and capture of a lane-array pair on the
       routed extraction.
     - open
   * - DR-47
     - Skew padding balances on placement parasitics with clock wire at M5's values, while the
       tree routes on M6 and M7, and a ``BUFx2`` pad is 37 ps at SS but 21 ps at FF.
     - medium
     - Open. Proposed: pad on global-route parasitics and check skew and hold at FF on the routed
       extraction.
     - open
   * - DR-48
     - The tree adds 750 SLVT cells (0.5% of 141,910), and the swap back to LVT leaves 1% below the
       35% limit.
     - low
     - None needed now: the swap skips clock nets and holds 34.0% (cts_r30); the final share is
       checked by ``make vt-share`` at sign-off.
     - ``make vt-share`` on route_r10's final database: 33.9% of 143,035 cells
   * - DR-49
     - Sign-off's drc on further windows of release 1.1's routed design found a V1.S.2 pair (23 nm
       corner to corner between capped V1 cuts) at 135.75, 97.37 um, in a window the release run
       did not draw. The technology LEF gives the router no V1 corner rule.
     - high
     - The stack script gives V1 a ``LEF58_SPACINGTABLE`` (23 nm Euclidean unless the cuts are
       aligned) by default. Release 1.3 is a metal-only ECO of release 1.2 with that rule: on
       route_r12's final database ``scripts/v1_pairs.py`` finds 20 router ``VIA12`` cuts 18.0 to
       18.4 nm from a cell's own cut (10 on clock tree nets at ``ICGx8DC`` clock pins, 10 on
       multiplier and adder nets), the ECO routes those 20 nets again, and none is left on the
       whole die (v1eco_r1).
     - ``runs/drc_r2.rst``, ``runs/release_1_3.rst``; ``make v1-corner-cases`` (in CI) and ``make
       v1-pairs`` (in ``make signoff``)
   * - DR-50
     - Global routing sends tree branches that cross a macro column round the column's south end:
       over the columns M6 is the only horizontal layer, the tie straps leave about three tracks
       in each routing cell, and the signals routed together with the clock fill them first.
       ``clock_tree_net_85`` ran 46 um south and back (2.27 times its plan), and the latest pin
       came 379.3 ps from the pin at global route (grt_r16).
     - high
     - Every clock net is globally routed alone before the signals, which an incremental route
       then places around it: 331.3 ps from the pin and 39.4 ps of skew at global route
       (grt_r17), 315.4 ps and 44.8 ps on the routed extraction (route_r11), no tree net over 1.3
       times its plan; 319.1 ps and 45.2 ps on the final SPEF of a clean build (route_r12).
     - ``runs/route_r11.rst``, ``runs/route_r12.rst``; ``make clock-report`` and ``make
       clock-net-table`` on route_r12
   * - DR-51
     - The nets that the global-route stage's repair changes are routed again around all others
       and some detour: after a repair to 20 ps, setup read -66.1 ps on the rerouted design, on a
       lane-crossing net at 230 ps of slew (grt_r17).
     - high
     - The repair round repeats on the rerouted design until setup is within 5 ps of its margin,
       three rounds at most (-66.1, 6.1 and 19.6 ps in grt_r17; -66.1, 3.4 and 20.1 ps in
       route_r12, whose sign-off reads setup +10.3 ps).
     - ``runs/route_r11.rst``, ``runs/route_r12.rst``
   * - DR-52
     - The pair script measured cuts that overlap in part by their same-side corners, so a gap of
       18 nm with an offset of 15 nm read 23.4 nm, while the deck flags any facing pair under
       23 nm that is not aligned exactly. Cuts of two sizes that share one side counted as
       aligned, and grid cuts were measured only against router cuts.
     - high
     - Cuts that overlap in part are measured by their gap, only cuts with both sides in line
       count as aligned, grid cuts are measured against cell and grid cuts too, and a cut is
       indexed in every bucket that it overlaps. route_r12's database gives the same 20 pairs, all
       router cut against cell cut.
     - ``make v1-corner-cases``; ``make v1-pairs`` on route_r12's final database
   * - DR-53
     - The ECO reads the frozen design from DEF, which has no module hierarchy. OpenSTA then finds
       no net whose hierarchical name holds an escaped bracket, and the ECO's SPEF read back with
       over 1,000 nets missing (hold read -27.6 ps at FF on it). DEF also turns LOCKED cells into
       FIRM ones.
     - high
     - The frozen database's modules and module instances are copied into the design read from
       DEF (``scripts/copy_hierarchy.py``), and each cell gets its frozen placement status back.
       The SPEF then reads back with no net missing. The stage stops if a cell's name, master,
       origin, orientation or status differs from the frozen database's, before and after the
       route.
     - the ECO stage's checks; ``make wire-changes``; sign-off's frozen check
   * - DR-54
     - The ECO destroys the whole wire of each selected net, so a clock tree net that drives a
       clock gate is routed again from its driver, and every sink behind that gate can move.
     - medium
     - The clock report and sign-off's timing run on the ECO's SPEF. The ten clock nets changed
       length by -0.3 to +1.9 um. The insertion delay stayed at 319.1 ps from the pin and the skew
       went from 45.2 to 45.0 ps, and sign-off read setup +10.5 ps and hold +5.3 ps at the worst
       corners of both modes (v1eco_r1, route_r13).
     - ``make clock-report`` and sign-off on the ECO's views (``runs/release_1_3.rst``)
   * - DR-55
     - Leaving every routing layer open to the ECO in the frozen table holds only with a net-by-net
       comparison that can fail. The router also rips up and reroutes neighbours to clear its
       markers.
     - medium
     - ``scripts/wire_changes.py`` lists every net whose wire changed, and fails if a supply
       wire, a block pin or a non-default rule changed. In v1eco_r1 21 nets changed, the 20
       selected and ``clknet_0_reg_clk``, which the router moved while clearing its markers, on
       M2 to M7 and ``VIA12`` to ``VIA67``. Sign-off's frozen check holds the layers that the
       table names unchanged, and its first run on v1eco_r1 failed on each of M1 to M7 and V1 to
       V6 with these nets, so the table names no layer and keeps the cells, the fill and all below
       M1 (``base_layers``).
     - ``make wire-changes`` (in ``make signoff``); sign-off's frozen check
   * - DR-56
     - The pair script and the router's rule hold every pair to 23 nm, whatever the M2 end caps,
       so V1.S.3 (30 nm between uncapped edges) and V1.S.4 (27 nm, one capped) are not judged by
       them.
     - low
     - Not changed. The router's ``VIA12`` and the rail stacks have 6 nm end caps (``runs/drc_r1.rst``),
       so V1.S.3 cannot involve them, and V1.S.4 is a class that stock blocks break, which
       sign-off's drc does not judge. Listed as open.
     - none
   * - DR-57
     - Sign-off's drc draws 126 of the die's 630 windows a run, so the pair script is the only
       check of V1.S.2 over the whole die, and it was compared with the deck on few places.
     - medium
     - On release 1.1's database the script finds 12 pairs, two of them at the places that
       sign-off's drc and a query had found (135.756, 97.380 and 215.460, 147.060 um). The third
       known place (169.774, 106.011 um) was found on another routed database, which is no longer
       at hand. Sign-off's drc ran on further draws of the ECO's GDS (``runs/release_1_3.rst``).
     - ``runs/release_1_3.rst``
   * - DR-58
     - The compact outline differs from the outline fixed at RTL freeze, although the RTL is
       the same, so the outline target of release 1.3 cannot hold for it.
     - high
     - The derivative has its own locked limits (``signoff/abg_tile_compact.limits.toml``),
       which leave release 1.3's outline goal out, and its configuration fixes the outline at
       synth_r10's 267.840 x 190.080 um and holds the die to at most 54,000 um2. Release 1.3
       keeps its own limits and builds from its tag.
     - the goals of ``signoff/abg_tile_compact.toml`` in signoff_r10 (die 50,911 um2) and the
       lock check of the release run (``runs/release_1_4.rst``)
   * - DR-59
     - The plan gave 37% fewer cells from the same RTL without naming the changed synthesis,
       and cited the run by a record of another name.
     - medium
     - Compact outline, Outline, names the four changes (Brent-Kung carries, Booth multipliers,
       constants across module boundaries, one area mapping in ABC) and the flop count;
       ``runs/synth_r3.rst`` is the record of synth_r3 to synth_r10.
     - sign-off's equivalence check on the compact outline's final netlist (signoff_r10, 9,755
       registers proved)
   * - DR-60
     - Placed at 51.2% of the core with repair buffers, the design could fall outside the
       floorplan check's 48% +- 3 window.
     - medium
     - None needed: the check reads the placed database before repair and read 49.4% on
       place_r7. The repaired and routed figures are reported, not held to the window.
     - ``make check-floorplan`` on place_r7 (``runs/place_r7.rst``)
   * - DR-61
     - The south band under the macros keeps 75% of its height for the same buses, and the plan
       gave neither its cell area nor a congestion figure.
     - medium
     - The placement stage's congestion estimate on place_r7 wrote no overflow report, and the
       global route of grt_r20 has no overflow.
     - grt_r20 (``runs/grt_r20.rst``); route_r16, 0 router markers (``runs/release_1_4.rst``)
   * - DR-62
     - The drop estimate feeds each rail at its M7 pins, so the bumps can only add to 18.12 mV
       against 18.9 mV on VDD, and the spreading from a bump over two tie sets may reach 11 mV.
       The worst spot is 27 um from its VDD bump.
     - high
     - Sign-off's IR solver with the bumps is to be run on the compact outline before its
       release; if VDD exceeds 3%, the M7 pitch over the lane channel of the east stack of
       region A goes to 2 um, paid for by the 5 um bands. Sign-off's IR solver with the bumps
       read VDD 2.79% (17.6 mV), at the register file (DR-64), and 15.8 mV at most in the lane
       groups, so the pitch was not changed.
     - signoff_r10 (``runs/release_1_4.rst``)
   * - DR-63
     - The power estimate (133 mW) scales the cells' power by placed area, but flops and the
       clock tree do not shrink with the logic, and no workload activity exists for the new
       netlist.
     - medium
     - The estimate is marked as such in the plan. Sign-off's power on the sustained workload
       is the figure of record: 135.1 mW (release 1.3: 148.1 mW).
     - signoff_r10
   * - DR-64
     - The register file no longer lies in a bump's landing square, so release 1.3's 9.9 mV on
       VDD at the file no longer holds, and the plan gave no figure.
     - medium
     - The plan says so. The file's drop per rail is to be read from sign-off's IR solver; if
       VDD at the file exceeds release 1.3's VSS figure (15.6 mV), straps of its net are added
       between the file and the (220, 60) um square. Sign-off read 17.6 mV on VDD at the file, the
       block's worst VDD spot (2.79% against 3%). The straps were not added, since M6 is at 39.7%
       of its tracks against the 40% limit and no run has judged them. Open; the margin is listed
       in the README.
     - signoff_r10 (open)
   * - DR-65
     - Starting the third tie set at 125.28 um removed the VDD tie over the north Q macros that
       release 1.3's phase gave them.
     - medium
     - The third set starts on the last rail of its phase below the north clusters (120.42 um
       from the core's lower edge), which keeps release 1.3's phase against the north macros.
       M6 reads 39.7%, and no SRAM has fewer than four stacks on a net.
     - ``make pdn`` and ``make grid-share`` on place_r7
   * - DR-66
     - The routed insertion delay of about 296 ps is projected by one ratio from 346.7 ps on
       placement parasitics, 3.3 ps under the limit, and rests on the clock nets being routed
       first.
     - medium
     - The limit is judged on routed parasitics only. The flow's global-route stage routes
       every clock net first, as in release 1.2 and 1.3.
     - ``make clock-report`` on route_r16's final SPEF: 291.4 ps from the pin at SS, skew 42.2 ps
   * - DR-67
     - Hold at FF was given without a figure, while shorter wires may need more hold buffers in
       the crowded south band.
     - medium
     - The repair stage of grt_r20 inserted 3,242 hold buffers (5,546 in release 1.3's build) and
       the global route ends at +15.0 ps of hold. The routed extraction read -3.3 ps, and the
       ECO stage's round repaired it to +5.7 ps at FF.
     - grt_r20 (``runs/grt_r20.rst``); signoff_r10, hold +5.7 ps at FF
   * - DR-68
     - The scale multiplier lost release 1.3's 4 um band, which release 1.3 needed to keep its
       cells under 18.9 mV.
     - low
     - The middle band takes 4.776 um. Sign-off's solver read 8.1 mV on VDD and 6.1 mV on VSS at
       the scale multiplier's cells at most.
     - signoff_r10 (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of its out folder)
   * - DR-69
     - The plan gave release 1.3's west bank column at 226.232 um (the register file's x) and
       the die as 17.5% smaller, and mixed the core and die frames.
     - low
     - Corrected: 234.592 um, region E moves 26.4 um west, the die is 17.4% smaller, and the
       frame of each figure is named.
     - a reread of Compact outline
   * - DR-70
     - The compact synthesis removes registers whose D input is constant (the sign bits of P,
       the exponent unit's low product bit 13), merges the LSE subtracter's eight special-value
       exponent bits into one register and renumbers the probability queue's words without their
       sign bits. Sign-off's match of the final netlist with the RTL compares next states from
       matching start states, where a removed register of the RTL is free, and failed on 462
       registers in signoff_r9.
     - high
     - The registers are listed under ``[[retimed]]`` in ``signoff/abg_tile_compact.toml``, each
       group with its reason, so that what they feed is compared over sign-off's 64 random runs
       of 20,000 cycles from reset. The RTL and the synthesis are unchanged, and the equivalence
       of the final netlist with the synthesized one stays a full proof.
     - signoff_r10: the match passes, 10,268 of 10,865 registers proved and 0 differences in the
       random runs. The speed grade's RTL carries these values without the constant and
       duplicated bits, and only the chunk pipeline stays under ``[[retimed]]`` (1 GHz speed
       grade, Proof of the match with the RTL)
   * - DR-71
     - The ready inputs close by 5.9 ps (``db_ready``) and 9.7 ps (``ds_ready``) on cts_r30, inside the 50
       ps by which sign-off lets a port register stand off the mean arrival.
     - high
     - The drain buffer and the skid FIFO are written on every push, so that neither ready reaches their
       write enables (synth_r11 and the speed grade's RTL). On cts_r31 the port class has 6
       endpoints under 20 ps against 86, worst +9.2 ps. No port branch is tapped late, since the
       margin comes from the fan-out.
     - cts_r31; route_r18 and its sign-off (port budgets and port skew)
   * - DR-72
     - After the change each ready still loads its output register (128 data bits and valid for
       ``db_ready``, 64 and valid for ``ds_ready``).
     - medium
     - Accepted. The output register's enable is one gate level plus its buffer tree, which is within the
       445 and 500 ps budgets on cts_r31 (port endpoints at +9.2 ps and more).
     - cts_r31; route_r18
   * - DR-73
     - Writing on every push is safe only if a direct push finds the buffer empty and no push arrives while
       it is full, and the plan stated neither.
     - low
     - The direct path is taken only when the count is zero, so the written slot is free and the pointer
       does not move. Credits keep a push from a full buffer and FIFO, as before the change. The
       unit benches and the tile bench run ``ds_ready`` and ``db_ready`` with random stalls against
       the model. No formal proof of the two conditions was run.
     - ``make unit`` (reducer: 384 drain beats; grad: 300 groups), ``+test=stress`` runs, sign-off's
       mutants (open: no formal proof)
   * - DR-74
     - Every timing figure at 1.0 ns comes from release 1.4's netlist, and none from routed parasitics.
     - high
     - route_r17 took release 1.4's netlist through routing at 1.0 ns: +5.0 ps setup after detailed
       routing, and sign-off (signoff_r11) read +11.8 ps setup at SS and +3.3 ps hold at FF after
       the ECO round. The speed grade's own netlist is judged in route_r18.
     - route_r17, route_r18
   * - DR-75
     - Each bank's select copy still drives 96 multiplexers, and the plan did not state the spacing between
       two updates of one accumulator word.
     - medium
     - The copy's net is timed in the accumulate-loop class (cts_r31: +4.3 ps worst, closed by repair).
       Four consecutive positions go to the four banks, so a word is updated again at the earliest
       16 cycles later, against the 5-cycle loop. The reducer bench checks the write-back at 5
       cycles on 768 groups.
     - cts_r31; ``make unit`` (reducer)
   * - DR-76
     - The copies add 15 flops, not 16, and nothing showed that synthesis keeps them.
     - low
     - Corrected. The synthesis script stops unless the mapped netlist holds exactly 20 ``half_select``
       registers, and it was seen to stop when 21 were asked for.
     - synthesis of the speed grade (20 found); a run with 21 asserted fails
   * - DR-77
     - The dropped constant and duplicated registers are checked only against their own netlist, not
       against release 1.4's RTL.
     - medium
     - The locked tile bench, the unit benches (with new NaN and infinity cases of dP and D) and sign-off's
       mutants compare the new RTL with the model on every output. No sequential equivalence of the
       two RTL versions was run.
     - sign-off's bench, coverage and mutants; ``make unit`` (open: no RTL-to-RTL equivalence)
   * - DR-78
     - The latencies are stated, not measured.
     - low
     - Sign-off's bench figures give 8 cycles from dP to dS and 8,192 cycles a pass, and the reducer bench
       asserts the write-back 5 cycles after the read slot.
     - sign-off's bench figures (bench_ds_latency_cycles, bench_pass_cycles); ``make unit``
   * - DR-79
     - The macro views are typical only, so hold at FF and the macros' own checks rest on derates the plan
       did not give.
     - medium
     - The functional SDC derates macro arcs 50% late and 10% early at every corner, and sign-off's
       constraint check holds instances with only a typical view to 10% derates. Macro figures are
       marked as estimates in the plan.
     - sign-off's sdc and slack checks on route_r18
   * - DR-80
     - IR drop fails 3% at the plan's own estimate (20.5 mV on VDD), and no grid change was described.
     - high
     - Straps on a halo move into the rows, and the register file gets a second VDD strap beside each of
       its three. The estimate reads 2.34% on VDD and 2.52% on VSS at 152 mW, with M6 and M7 at 39.7%.
       With release 1.4's grid, sign-off read 3.06% (19.3 mV) on VDD at the register file on
       route_r17 (signoff_r11, 150.6 mW).
     - cts_r32 (estimate and grid share), signoff_r11; sign-off's ir on route_r18
   * - DR-81
     - The 152 mW figure is scaled, not measured, and the drop does not scale with the current.
     - medium
     - The figure is marked as a planning estimate. Sign-off's power on the sustained workload at 1.0 ns
       (the bench run at the clock's period) is the figure of record.
     - sign-off's power on route_r18
   * - DR-82
     - The macro power keys might not match the masters, and 1.12 mW is not 1.0 x 1,000 / 900.
     - medium
     - The keys are the masters' names (14 fakeram_256x64, 8 fakeram7_128x64, 1 fakeregfile_64x64). The
       1.12 mW is the specification's locked figure, which rounds up.
     - sign-off's ir (figures per macro)
   * - DR-83
     - The SLVT rule bounds neither the share nor its leakage.
     - medium
     - Repair swaps SLVT cells with 100 ps of slack back to LVT above 34%, and ``make vt-share`` fails
       above 35%. The share stays near 7% (cts_r30, cts_r31), and sign-off's power gives the
       leakage.
     - ``make vt-share`` on route_r18; sign-off's power
   * - DR-84
     - Insertion delay is 346.7 ps against 350 ps on placement parasitics, and the routed figure is
       inferred.
     - medium
     - The limit is judged on routed parasitics by ``make clock-report``. On route_r17 the same tree
       reads 293.2 ps from the pin and 43.0 ps of skew.
     - ``make clock-report`` on route_r17 and route_r18
   * - DR-85
     - Hold at FF is shown only placed, and repair left +10.1 ps against its 15 ps margin.
     - medium
     - The global-route and ECO stages repair hold again after setup, at FF with the slow and fast
       corners loaded. Sign-off read +3.3 ps at FF on route_r17 (signoff_r11).
     - route_r17; sign-off's hold on route_r18
   * - DR-86
     - Several figures name no run, and two sums were wrong.
     - low
     - Each figure now names its run, the flop count is corrected, and the 1.12 mW is given as the locked
       figure.
     - a reread of 1 GHz speed grade
   * - DR-87
     - The outline goes into the configuration, and the 54,000 um2 target has no source.
     - low
     - The locked limits are the specification's and are not edited by the project, so the outline is a
       goal in ``signoff/abg_tile_1ghz.toml``, as for release 1.4. The 54,000 um2 is release 1.4's
       die target, which the speed grade keeps.
     - sign-off's goals on route_r18

Resets and scan enable
----------------------

DR-88 to DR-90 come from working the reset and scan cases of the requirements (each reset alone in
mid-traffic, a capture in the shift mode) against the RTL and the constraints of route_r18. Each
is covered in the speed grade's full run route_r19.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-88
     - A sender holds a bias beat through ``rst_n`` alone, as the handshake rule requires. About 21
       edges after the release ``ld_ready`` rises and the beat is taken, before the host can read
       ``core_ready``, and it becomes bias beat 0 of the next run, so every dS and dB of that run
       is wrong and no ERROR bit is set. The same holds after ``reg_rst_n`` alone, and for a dP
       beat held by the engine.
     - high
     - An abort guard on each port, set at the first ``clk`` edge in abort and cleared at an edge
       at which the port's valid is low, keeps ``ld_ready`` and ``dp_ready`` low. The guard runs
       on the free clock. The sender and the engine withdraw a held beat when they learn of the
       abort (abg_tile interface, Resets).
     - ``make directed`` (``tests/directed/reset_beat_tb.sv``): every run fails on the RTL of
       e97053e, which has neither the guard nor the closing of DR-91, and runs 10 and 11 fail when
       the load port's guard alone is removed; the top-level bench unchanged
   * - DR-89
     - The change of ``scan_en`` at a capture is timed in no mode: the functional mode holds it at
       0, the shift mode held it at 1, and the flow made its paths false, so its fan-out of about
       9,970 pins has no bound.
     - medium
     - The shift mode leaves ``scan_en`` free with 5 ns of input delay at the 10 ns period, from
       ``clk`` and for chain 7 from ``reg_clk``. The flow bounds its setup to 5 ns and keeps its
       hold.
     - sign-off's slack in the shift mode on route_r19; ``make port-figures``
   * - DR-90
     - ``ld_ready``, ``dp_ready`` and ``reg_ack`` fall through the reset synchronizer's
       asynchronous clear when a reset pin falls, asynchronously to the neighbours' clocks, and no
       document gives the delay.
     - low
     - The integration notes give the delay from each reset pin to the three ports at SS and FF.
     - ``make port-figures`` on route_r19

DR-91 comes from working the reset case of the requirements with a sender that follows the
handshake rule and has not yet learned of the abort, against the RTL of route_r20. It is covered in
the speed grade's full run route_r21.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-91
     - ``rst_n`` alone, held 30 ns, while the sender is between beats. Three cycles after the fall
       the sender, not yet told of the abort, offers its next bias beat and holds it. The abort
       guard has already cleared, because ``ld_valid`` was low at the first edge in abort, so the
       beat is taken 20 edges after the release, before ``core_ready`` can read 1, and becomes
       bias beat 0 of the next run. Every dS and dB of that run is wrong and no ERROR bit is set.
       The same holds for a beat first offered 5 ns after the release and after ``reg_rst_n``
       alone. No condition on ``ld_valid`` alone can tell such a beat from the first beat of a new
       run.
     - high
     - The core records whether an abort came from its own reset, from the register domain's
       report or from both. After one alone, a closing flop keeps ``ld_ready`` low until the core
       accepts the next start, which the host writes after it has told the sender. After both, as
       at power-up, the port opens at the end of the abort. ``dp_ready`` already stays low until a
       started run's first group can be accepted. The interface and the integration notes state
       the host's order and what a reset of both domains means for the sender and the engine.
     - ``make directed``: three more runs with the beat first offered during or after the reset,
       each failing on the RTL without the closing flop; the top-level bench unchanged
